#!/usr/bin/env python3
# ============================================================================
# start_utilization.py : synthesized area over the floorplan's core
# ============================================================================

import argparse

import common

# Specification: 53% starting utilization, held within one point
TARGET_PCT = 53.0
TOLERANCE_PCT = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    common.run("start_utilization", lambda check: measure(check, arguments))


def footprint(macros, master, path):
    if master not in macros:
        raise common.CannotRun(f"{path}: cell {master} is in no LEF")
    width, height, _ = macros[master]
    return width * height


def measure(check, arguments):
    lefs = common.lef_files(common.require(arguments.tech))
    macros = common.lef_macros(lefs)
    sites = common.lef_sites(lefs)

    # ---------------------------------------------------------------- synthesized netlist
    text = common.read_text(common.require(arguments.netlist))
    body = common.netlist_module(text, arguments.top, arguments.netlist)
    instances, _ = common.netlist_instances(body, arguments.netlist)
    if not instances:
        raise common.CannotRun(f"{arguments.netlist} has no instances")
    cell_area = 0.0
    macro_area = 0.0
    for master, _, _ in instances:
        area = footprint(macros, master, arguments.netlist)
        if macros[master][2].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area

    # ---------------------------------------------------------------- floorplan
    floorplan = common.read_text(common.require(arguments.floorplan))
    x0, y0, x1, y1 = common.def_core_box(floorplan, arguments.floorplan, sites)
    core_area = (x1 - x0) * (y1 - y0)
    components = common.def_components(floorplan, arguments.floorplan)
    placed_area = sum(footprint(macros, master, arguments.floorplan) for master in components.values())

    start = 100.0 * (cell_area + macro_area) / core_area
    placed = 100.0 * placed_area / core_area
    check.figure("start_utilization_pct", f"{start:.2f}",
                 f"({cell_area:.1f} um2 of cells + {macro_area:.1f} um2 of macros, "
                 f"{len(instances)} synthesized instances) over the core of {x1 - x0:.3f} x {y1 - y0:.3f} um "
                 f"= {core_area:.1f} um2",
                 [arguments.netlist, arguments.floorplan, arguments.tech])
    check.figure("floorplan_utilization_pct", f"{placed:.2f}",
                 f"{placed_area:.1f} um2 of {len(components)} floorplan instances (taps and scan flops "
                 f"included) over the same core; for information, not judged",
                 [arguments.floorplan, arguments.tech])
    if abs(start - TARGET_PCT) > TOLERANCE_PCT + 1e-9:
        check.miss(f"starting utilization {start:.2f}%, outside {TARGET_PCT:g}% +/- {TOLERANCE_PCT:g}")


if __name__ == "__main__":
    main()
