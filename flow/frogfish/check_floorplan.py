#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin and scan rules on a placed DEF
# ============================================================================
"""Usage: check_floorplan.py --def PLACED.def --netlist SYNTH.v --tech TECH.tcl
                          --setup SETUP.tcl [--rtl TOP.sv --package PKG.sv]
                          [--clock CLOCK.tcl]

The top module and its package default to pin_order_sources of SETUP.tcl.
The outline, pin edges, pin layers, macro arrangement (row or columns) and
macro masters by role (macro_roles) come from SETUP.tcl, the clock cells from
TECH.tcl and from the clock.tcl beside SETUP.tcl, or --clock.

Prints PASS or FAIL for each check and exits 1 on any FAIL, 2 when an input
cannot be read.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import common  # noqa: E402


class InputError(Exception):
    pass


SITES = {}
EDGES = common.PIN_EDGES
# Bands of logic in the columns arrangement, in um: the prediction logic
# between the table groups and the queue columns, the port logic east of them
PREDICTION_BAND = 20.0
PORT_BAND = 9.0
# Port band under the queue row in the row arrangement, in um
QUEUE_ROW_BASE = 14.0
# Macro masters by role where the settings name none
MACRO_ROLES = "counter fakeram_256x128 btb fakeram_256x64 queue fakeregfile_64x64"
# Clock cells of a level's own clock settings, besides the tech file's
CLOCK_CELL_SETTINGS = ("clock_balance_cell", "late_clock_cell")


# ---------------------------------------------------------------- readers
def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def tcl_settings(path):
    """Plain 'set name value' lines of a Tcl file, braces stripped. A braced
    value runs on over the following lines until its braces balance."""
    settings = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\s*set\s+(\S+)\s+(.*?)\s*$", lines[index])
        index += 1
        if not match or match.group(2).endswith("\\"):
            continue
        value = match.group(2)
        if value.startswith("{"):
            while value.count("{") > value.count("}") and index < len(lines):
                value += "\n" + lines[index].rstrip()
                index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def pin_layer(settings, edge, path):
    name = "pin_layer_ns" if edge in ("south", "north") else "pin_layer_ew"
    if not settings.get(name):
        raise InputError(f"{path}: pin_plan has pins on the {edge} edge but {name} is not set")
    return settings[name]


def macro_roles(settings, path, masters):
    """Role to macro master: counter, btb and queue."""
    words = settings.get("macro_roles", MACRO_ROLES).split()
    roles = dict(zip(words[0::2], words[1::2]))
    if len(words) != 6 or sorted(roles) != ["btb", "counter", "queue"]:
        raise InputError(f"{path}: macro_roles is not counter, btb and queue, each with its master")
    for role, master in roles.items():
        if not masters.get(master, {}).get("class", "").startswith("BLOCK"):
            raise InputError(f"{path}: macro_roles gives {role} {master}, which is no block macro of the tech file")
    return roles


def clock_cells(tech_path, clock_path, masters):
    """Master to (input pin, output pin) for each cell that a clock root may
    pass: the tree's buffers and clock gate from the tech file and the
    buffers that the level's clock settings insert."""
    tech = common.tcl_settings(tech_path)
    names = []
    for name in ("tech_cts_buffers", "tech_cts_root_buffer"):
        names += common.setting(tech, name, tech_path).split()
    clock, _ = common.level_settings(clock_path)
    for name in CLOCK_CELL_SETTINGS:
        names += clock.get(name, "").split()
    cells = {}
    for name in names:
        pins = masters.get(name, {}).get("pins", {})
        inputs = [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL"]
        outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise InputError(f"clock buffer {name} is in no LEF or has not one input and one output")
        cells[name] = (inputs[0], outputs[0])
    gate = common.setting(tech, "tech_clock_gate", tech_path)
    words = common.setting(tech, "tech_clock_gate_pins", tech_path).split()
    gate_pins = dict(zip(words[0::2], words[1::2]))
    if gate not in masters or "clock" not in gate_pins or "gated" not in gate_pins:
        raise InputError(f"{tech_path}: tech_clock_gate {gate} is in no LEF or its clock pins are not named")
    cells[gate] = (gate_pins["clock"], gate_pins["gated"])
    return cells


def lef_files(tech_path):
    files = []
    for line in read_text(tech_path).splitlines():
        match = re.match(r"\s*set\s+tech_(technology_lef|cell_lef\(\w+\)|macro_lef\(\w+\))\s+(\S+)", line)
        if match:
            files.append(match.group(2))
    if not files:
        raise InputError(f"no LEF files named in {tech_path}")
    return files


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                SITES[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            if not size or not kind:
                raise InputError(f"LEF macro {name} in {path} has no SIZE or CLASS")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(section):
    """Splits a DEF section body into statements that start with '-'."""
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(step_x) / dbu,
                     int(count_y), int(step_y) / dbu))
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    design["rows"] = rows

    components = {}
    for statement in statements(def_section(text, "COMPONENTS")):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components[unescape(head.group(1))] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / dbu for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(def_section(text, "PINS")):
        head = re.match(r"-\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins[unescape(head.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s+([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             def_section(text, "BLOCKAGES")):
        box = [int(value) / dbu for value in match.groups()[1:]]
        blockages.append({"soft": "SOFT" in match.group(1), "box": box})
    design["blockages"] = blockages

    nets = {}
    net_layers = set()
    for statement in statements(def_section(text, "NETS")):
        head = re.match(r"-\s+(\S+)", statement)
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+?)\s*\)", statement.split("+")[0])
        nets[unescape(head.group(1))] = [(unescape(comp), pin) for comp, pin in terminals]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            net_layers.add(layer)
    design["nets"] = nets
    design["net_layers"] = net_layers

    special = {}
    for statement in statements(def_section(text, "SPECIALNETS")):
        head = re.match(r"-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        special[unescape(head.group(1))] = use.group(1) if use else None
    design["special"] = special
    return design


def read_netlist_masters(path):
    text = read_text(path)
    body = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module")
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body.group(0), re.M)
    return [name for name in found if name != "module"]


# ---------------------------------------------------------------- geometry
def macro_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, margins):
    left, bottom, right, top = margins
    return [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]


def thread_groups(names):
    """Groups the queue macros by the index in their names that takes four
    values with two macros each."""
    numbers = [re.findall(r"\d+", name) for name in names]
    for position in range(min((len(entry) for entry in numbers), default=0)):
        values = [entry[position] for entry in numbers]
        distinct = sorted(set(values), key=int)
        if len(distinct) == 4 and all(values.count(value) == 2 for value in distinct):
            return {name: distinct.index(value) for name, value in zip(names, values)}
    return None


def pin_edge(pin, die, tolerance=1.0):
    """Die edge that a pin lies on, within tolerance um, or None."""
    distances = {"south": pin["y"] - die[1], "east": die[2] - pin["x"],
                 "north": die[3] - pin["y"], "west": pin["x"] - die[0]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else None


def along(pin, edge):
    return pin["x"] if edge in ("south", "north") else pin["y"]


def spoken_list(words):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def macro_channels(boxes):
    """Gaps under 20 um between macros side by side with nothing between them,
    as (west macro, east macro, box)."""
    channels = []
    for a in boxes:
        for b in boxes:
            left, right = boxes[a], boxes[b]
            if left[2] <= right[0] and right[0] - left[2] < 20.0 and min(left[3], right[3]) - max(left[1], right[1]) > 1.0:
                between = [name for name, box in boxes.items()
                           if box[0] >= left[2] - 1e-6 and box[2] <= right[0] + 1e-6
                           and overlap(box, [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])])]
                if not between and right[0] - left[2] > 1e-3:
                    channels.append((a, b, [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]))
    return channels


def covers(box, channel):
    return (box[0] <= channel[0] + 1e-3 and box[2] >= channel[2] - 1e-3 and
            box[1] <= channel[1] + 0.5 and box[3] >= channel[3] - 0.5)


def channel_text(channel):
    return "(" + " ".join(f"{value:.1f}" for value in channel) + ")"


# ---------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def run(arguments):
    settings = tcl_settings(arguments.setup)
    required = ["target_utilization", "aspect_ratio", "core_margin", "macro_halo", "macro_edge_gap",
                "macro_arrangement", "signal_layers", "scan_chain_limit", "scan_chain_ports",
                "pin_order_sources", "pin_plan", "block_clocks"]
    missing = [name for name in required if name not in settings]
    if missing:
        raise InputError(f"{arguments.setup} lacks {', '.join(missing)}")
    arrangement = settings["macro_arrangement"]
    if arrangement not in ("row", "columns"):
        raise InputError(f"{arguments.setup}: macro_arrangement {arrangement} is neither row nor columns")
    plan = common.pin_plan(settings.get("pin_plan", ""), arguments.setup)
    layers = {edge: pin_layer(settings, edge, arguments.setup) for edge in plan}
    masters = read_lefs(lef_files(arguments.tech))
    roles = macro_roles(settings, arguments.setup, masters)
    clock_path = arguments.clock or os.path.join(os.path.dirname(arguments.setup), "clock.tcl")
    clocking = clock_cells(arguments.tech, clock_path, masters)
    design = read_def(arguments.def_file)
    sources = settings["pin_order_sources"].split()
    if len(sources) != 2:
        raise InputError(f"pin_order_sources of {arguments.setup} is not a top module and a package")
    ports = common.rtl_ports(arguments.rtl or sources[0], arguments.package or sources[1])
    edge_ports = common.plan_order(plan, ports)
    report = Report()

    # ---- outline
    die = design["die"]
    site_width, site_height = masters_site(masters, design)
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * row[4] for row in design["rows"]),
            max(row[2] + (row[5] - 1) * row[6] + site_height for row in design["rows"])]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    target_aspect = float(settings["aspect_ratio"])
    report.check("outline_aspect", abs(aspect / target_aspect - 1) <= 0.02,
                 f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 against {target_aspect}:1 within 2%")
    if target_aspect > 1:
        report.check("outline_long_edge", core_width > core_height, "long edge south (width over height)")
    elif target_aspect < 1:
        report.check("outline_long_edge", core_height > core_width, "long edge east (height over width)")
    else:
        report.check("outline_long_edge", True, "square core, no long edge")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    core_margin = float(settings["core_margin"])
    report.check("die_margin", all(abs(margin - core_margin) <= 1e-3 for margin in margins),
                 "die to core " + " ".join(f"{margin:.2f}" for margin in margins) + f" um, {core_margin} um set")

    # The core counts as the frozen size when it has as many sites and rows.
    frozen = settings.get("frozen_core_size", "").split()
    if len(frozen) == 2:
        frozen_width, frozen_height = float(frozen[0]), float(frozen[1])
        report.check("core_size", abs(core_width - frozen_width) < site_width / 2
                     and abs(core_height - frozen_height) < site_height / 2,
                     f"core {core_width:.3f} x {core_height:.3f} um, frozen_core_size "
                     f"{frozen_width:.3f} x {frozen_height:.3f} um")
    elif frozen:
        raise InputError(f"{arguments.setup}: frozen_core_size is not a width and a height")
    else:
        print(f"SKIP  {'core_size':<22} frozen_core_size is empty, so the core is sized from the netlist")

    # ---- utilization at the start, from the netlist's LEF footprints
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master_name in read_netlist_masters(arguments.netlist):
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if unknown:
        raise InputError(f"netlist masters without LEF: {', '.join(sorted(unknown)[:5])}")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["target_utilization"])
    report.check("start_utilization", abs(utilization - target) <= 0.015,
                 f"({cell_area:.0f} + {macro_area:.0f}) um2 / {core_width * core_height:.0f} um2 = "
                 f"{utilization:.3f} against {target} within 0.015")

    # ---- macros
    components = design["components"]
    macros = {name: comp for name, comp in components.items()
              if masters.get(comp["master"], {}).get("class", "").startswith("BLOCK")}
    report.check("macro_count", len(macros) == 14, f"{len(macros)} macros, 14 expected")
    boxes = {}
    for name, comp in sorted(macros.items()):
        if comp["x"] is None:
            report.check("macro_placed", False, f"{name} is not placed")
            continue
        boxes[name] = macro_box(comp, masters[comp["master"]])
    unfixed = [name for name, comp in macros.items() if comp["status"] not in ("FIXED", "FIRM")]
    report.check("macro_fixed", not unfixed, f"{len(unfixed)} macros not fixed" + (f": {unfixed[0]}" if unfixed else ""))
    turned = [f"{name} {comp['orient']}" for name, comp in macros.items() if comp["orient"] not in ("N", "FN")]
    report.check("macro_orientation", not turned,
                 "all R0 or MY" if not turned else f"{len(turned)} turned: {', '.join(sorted(turned)[:4])}")

    gap = float(settings["macro_edge_gap"])
    flush = float(settings.get("macro_flush_gap", 0.001))
    edge_misses = []
    outside = []
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
        distances = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        for side, distance in zip(("west", "south", "east", "north"), distances):
            if flush < distance < gap - 1e-6:
                edge_misses.append(f"{name} {distance:.2f} um from the {side} edge")
    report.check("macro_inside_core", not outside, f"{len(outside)} outside the core")
    rule = f"flush or at least {gap} um" if "macro_flush_gap" not in settings else \
           f"flush (within {flush} um) or at least {gap} um"
    report.check("macro_edge_distance", not edge_misses, rule if not edge_misses else "; ".join(sorted(edge_misses)[:4]))
    overlaps = [f"{a} {b}" for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report.check("macro_overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

    halo = float(settings["macro_halo"])
    no_halo = [name for name, comp in macros.items() if not comp["halo"] or min(comp["halo"]) < halo - 1e-6]
    report.check("macro_halo", not no_halo,
                 f"halo of at least {halo} um on every side" if not no_halo else f"{len(no_halo)} without: {sorted(no_halo)[0]}")
    rows_in_halo = 0
    for row in design["rows"]:
        row_box = [row[1], row[2], row[1] + row[3] * row[4], row[2] + (row[5] - 1) * row[6] + site_height]
        for box in boxes.values():
            if overlap(row_box, grow(box, [halo] * 4)):
                rows_in_halo += 1
                break
    report.check("rows_clear_of_halo", rows_in_halo == 0, f"{rows_in_halo} rows reach into a macro halo")

    if arrangement == "row":
        row_rules(report, design, macros, masters, roles, boxes, core, halo)
    else:
        column_rules(report, design, macros, roles, boxes, core, halo, gap, flush)

    # ---- pins
    pins = design["pins"]
    missing = [pin for _, pin in ports if pin not in pins]
    report.check("pins_present", not missing, f"{len(ports) - len(missing)} of {len(ports)} ports have pins")
    groups = {edge: spoken_list([prefix.rstrip("_") for prefix in plan[edge]]) for edge in plan}
    for edge, planned in edge_ports.items():
        off = [pin for pin in planned if pin in pins and
               (pins[pin]["y"] is None or pin_edge(pins[pin], die) != edge)]
        report.check(f"pins_{edge}", not off,
                     f"{len(planned)} {groups[edge]} pins on the {edge} edge" +
                     (f"; off: {', '.join(off[:3])}" if off else ""))
    for edge, planned in edge_ports.items():
        direction = "west to east" if edge in ("south", "north") else "south to north"
        placed = [along(pins[pin], edge) for pin in planned if pin in pins and pins[pin]["x"] is not None]
        out_of_order = sum(1 for a, b in zip(placed, placed[1:]) if b <= a)
        report.check(f"pins_{edge}_order", out_of_order == 0,
                     f"{', '.join(prefix.rstrip('_') for prefix in plan[edge])}, declaration order, "
                     f"LSB first {direction}; {out_of_order} out of order")
    other_edges = [edge for edge in EDGES if edge not in plan]
    strays = sorted(f"{name} {edge}" for name, pin in pins.items()
                    if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None
                    for edge in [pin_edge(pin, die)] if edge in other_edges)
    report.check("pins_other_edges", not strays,
                 f"no signal pins on the {spoken_list(other_edges)} edges" if not strays
                 else f"{len(strays)} pins off the plan's edges: {', '.join(strays[:3])}")
    wrong_layer = [f"{pin} {pins[pin]['layer']}" for edge, planned in edge_ports.items() for pin in planned
                   if pin in pins and pins[pin]["layer"] != layers[edge]]
    report.check("pins_layers", not wrong_layer,
                 ", ".join(f"{edge} pins on {layers[edge]}" for edge in plan) +
                 (f"; off: {', '.join(wrong_layer[:3])}" if wrong_layer else ""))

    # ---- layers
    signal_layers = settings["signal_layers"].split()
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    report.check("signal_layers_setting", len(signal_layers) == 2 and layer_number(signal_layers[1]) <= 7
                 and layer_number(signal_layers[0]) >= 1,
                 f"routing setting {'-'.join(signal_layers)}, within M1 to M7")
    high_pins = sorted({pin["layer"] for pin in pins.values()
                        if pin["use"] == "SIGNAL" and pin["layer"] and layer_number(pin["layer"]) > 7})
    high_wires = sorted(layer for layer in design["net_layers"] if layer_number(layer) > 7)
    report.check("signal_layers_used", not high_pins and not high_wires,
                 "signal pins and wires on M1 to M7" if not (high_pins or high_wires)
                 else f"above M7: pins {high_pins} wires {high_wires}")
    not_supply = [name for name, use in design["special"].items() if use not in ("POWER", "GROUND")]
    uses = set(design["special"].values())
    report.check("special_nets_supply", not not_supply and {"POWER", "GROUND"} <= uses,
                 f"special nets {sorted(design['special'])}, power and ground only" if not not_supply
                 else f"not supplies: {not_supply}")

    # ---- scan chains
    check_scan(design, masters, settings, clocking, report)

    print(f"{'FAIL' if report.failures else 'PASS'}  check_floorplan        {report.failures} failed")
    return 1 if report.failures else 0


# ---------------------------------------------------------------- row arrangement
def row_rules(report, design, macros, masters, roles, boxes, core, halo):
    # Signal pins of every macro lie on its west edge in R0, so a pin edge
    # faces east under MY. Counter and BTB macros face the core's centre.
    centre_x = (core[0] + core[2]) / 2
    wrong_face = []
    for name, comp in macros.items():
        if comp["master"] == roles["queue"] or name not in boxes:
            continue
        box = boxes[name]
        west_half = (box[0] + box[2]) / 2 < centre_x
        if west_half != (comp["orient"] == "FN"):
            wrong_face.append(name)
    report.check("macro_pins_inward", not wrong_face,
                 "counter and BTB pins face the centre" if not wrong_face else f"{len(wrong_face)} face out: {sorted(wrong_face)[0]}")

    # Queue macros: one row on the port band, threads west to east, every pin
    # edge on a channel of at least twice the halo.
    queue = {name: comp for name, comp in macros.items() if comp["master"] == roles["queue"] and name in boxes}
    threads = thread_groups(sorted(queue))
    report.check("queue_threads", threads is not None and len(queue) == 8,
                 f"{len(queue)} queue macros, threads {'found' if threads else 'not found'} by name")
    if threads and len(queue) == 8:
        heights = [(boxes[name][1] - core[1], boxes[name][3] - core[1]) for name in queue]
        top = QUEUE_ROW_BASE + masters[roles["queue"]]["height"]
        # The row may stand up to 0.1 um higher, because macro origins keep to
        # the M4 track step of 0.048 um.
        in_band = all(low >= QUEUE_ROW_BASE - 1e-3 and high <= top + 0.1 + 1e-6 for low, high in heights)
        report.check("queue_row_band", in_band,
                     f"queue row from {min(h[0] for h in heights):.2f} to {max(h[1] for h in heights):.2f} um "
                     f"above the south edge, {QUEUE_ROW_BASE:g} to {top:g} um")
        # The BTB columns reach below the top of the row, so no queue macro
        # may stand under one.
        btb = [name for name, comp in macros.items() if comp["master"] == roles["btb"] and name in boxes]
        under = [f"{name} under {other}" for name in queue for other in btb
                 if min(boxes[name][2], boxes[other][2]) - max(boxes[name][0], boxes[other][0]) > 1e-6]
        report.check("queue_row_clear_of_btb", bool(btb) and not under,
                     f"queue row between the {len(btb)} BTB macros" if not under else "; ".join(sorted(under)[:2]))
        by_x = sorted(queue, key=lambda name: boxes[name][0])
        order = [threads[name] for name in by_x]
        report.check("queue_thread_order", order == sorted(order), f"threads west to east {order}")
        blocked = []
        for name in by_x:
            box = boxes[name]
            pins_east = queue[name]["orient"] == "FN"
            edge = box[2] if pins_east else box[0]
            free = math.inf
            for other, other_box in boxes.items():
                if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                    continue
                if pins_east and other_box[0] >= edge - 1e-6:
                    free = min(free, other_box[0] - edge)
                if not pins_east and other_box[2] <= edge + 1e-6:
                    free = min(free, edge - other_box[2])
            if free < 2 * halo:
                blocked.append(f"{name} {free:.2f} um")
        report.check("queue_pin_channels", not blocked,
                     "every queue pin edge faces a channel" if not blocked else "; ".join(blocked[:3]))

    # Channels: gaps under 20 um between macros that face each other get a
    # soft placement blockage.
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    channels = [box for _, _, box in macro_channels(boxes)]
    uncovered = [channel_text(channel) for channel in channels if not any(covers(box, channel) for box in soft)]
    report.check("channel_blockages", channels and not uncovered,
                 f"{len(channels)} channels, {len(soft)} soft blockages" +
                 (f"; uncovered {' '.join(uncovered[:3])}" if uncovered else ""))


# ---------------------------------------------------------------- columns arrangement
def column_rules(report, design, macros, roles, boxes, core, halo, gap, flush):
    counters = sorted(name for name, comp in macros.items() if comp["master"] == roles["counter"] and name in boxes)
    btb = sorted(name for name, comp in macros.items() if comp["master"] == roles["btb"] and name in boxes)

    # Table groups: a counter macro flush with the west edge, its column of
    # two BTB ways east of it, all MY so that every pin edge faces east.
    off_west = [f"{name} {boxes[name][0] - core[0]:.2f} um" for name in counters if boxes[name][0] - core[0] > flush]
    report.check("table_west_flush", len(counters) == 2 and not off_west,
                 f"{len(counters)} counter macros flush with the west edge (within {flush} um)" +
                 (f"; off: {', '.join(off_west)}" if off_west else ""))
    facing_west = [name for name in counters + btb if macros[name]["orient"] != "FN"]
    report.check("table_pins_east", bool(counters + btb) and not facing_west,
                 f"{len(counters) + len(btb)} counter and BTB macros MY, pins facing east" +
                 (f"; not MY: {', '.join(facing_west[:3])}" if facing_west else ""))
    counter_channels = []
    lonely = []
    taken = []
    for name in counters:
        box = boxes[name]
        beside = [way for way in btb if boxes[way][0] >= box[2] - 1e-6 and
                  min(box[3], boxes[way][3]) - max(box[1], boxes[way][1]) > 1e-6]
        columns = {round(boxes[way][0], 3) for way in beside}
        channel = min((boxes[way][0] for way in beside), default=math.inf) - box[2]
        between = [other for other, other_box in boxes.items() if other != name and other not in beside
                   and other_box[0] >= box[2] - 1e-6 and other_box[2] <= box[2] + channel + 1e-6
                   and min(box[3], other_box[3]) - max(box[1], other_box[1]) > 1e-6]
        if len(beside) != 2 or len(columns) != 1 or between or channel < 2 * halo:
            lonely.append(f"{name} beside {len(beside)} ways in {len(columns)} columns, channel {channel:.2f} um")
        else:
            counter_channels.append(channel)
        taken.extend(beside)
    report.check("counter_beside_btb",
                 len(counters) == 2 and len(btb) == 4 and not lonely and sorted(taken) == btb,
                 f"each counter beside a column of two BTB ways, channels of at least {2 * halo} um" +
                 (f" ({', '.join(f'{value:.2f}' for value in counter_channels)} um)" if not lonely else "") +
                 (f"; {'; '.join(lonely[:2])}" if lonely else ""))

    # Queue macros: two columns, each thread's pair side by side on a shared
    # channel, threads south to north, the east column clear of the east edge.
    queue = {name: comp for name, comp in macros.items() if comp["master"] == roles["queue"] and name in boxes}
    threads = thread_groups(sorted(queue))
    report.check("queue_threads", threads is not None and len(queue) == 8,
                 f"{len(queue)} queue macros, threads {'found' if threads else 'not found'} by name")
    if threads and len(queue) == 8:
        column_x = sorted({round(boxes[name][0], 3) for name in queue})
        columns = [sorted((name for name in queue if round(boxes[name][0], 3) == x), key=lambda name: boxes[name][1])
                   for x in column_x]
        pairs = [sorted((name for name in queue if threads[name] == thread), key=lambda name: boxes[name][0])
                 for thread in range(4)]
        apart = [f"thread {thread}" for thread, (west, east) in enumerate(pairs)
                 if round(boxes[west][0], 3) != column_x[0] or round(boxes[east][0], 3) != column_x[-1]
                 or abs(boxes[west][1] - boxes[east][1]) > 1e-3]
        report.check("queue_columns", len(columns) == 2 and all(len(column) == 4 for column in columns) and not apart,
                     f"{len(column_x)} queue columns at x {', '.join(f'{x:.2f}' for x in column_x)}, "
                     f"each thread's pair side by side" + (f"; not side by side: {', '.join(apart)}" if apart else ""))
        orders = [[threads[name] for name in column] for column in columns]
        report.check("queue_thread_order", all(order == sorted(order) for order in orders),
                     "threads south to north " + ", ".join(str(order) for order in orders))
        blocked = []
        widths = []
        for west, east in pairs:
            channel = boxes[east][0] - boxes[west][2]
            region = [boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0], min(boxes[west][3], boxes[east][3])]
            crossing = [name for name, box in boxes.items() if name not in (west, east) and overlap(box, region)]
            if macros[west]["orient"] != "FN" or macros[east]["orient"] != "N" or channel < 2 * halo or crossing:
                blocked.append(f"{west} and {east}: {macros[west]['orient']} {macros[east]['orient']}, {channel:.2f} um")
            else:
                widths.append(channel)
        report.check("queue_pin_channels", not blocked,
                     f"each pair faces a shared channel of at least {2 * halo} um" +
                     (f" ({min(widths):.2f} to {max(widths):.2f} um)" if not blocked else f"; {'; '.join(blocked[:2])}"))
        east_distance = core[2] - max(boxes[name][2] for name in queue)
        report.check("queue_east_gap", east_distance >= gap - 1e-6,
                     f"east queue column {east_distance:.2f} um from the east edge, at least {gap} um")

    # Width budget, west to east: counter, channel, BTB, channel, prediction
    # band, queue columns with a channel at each side, port band. The macros,
    # the counter channel and the queue columns with their shared channel are
    # measured. The other channels count at their narrowest, twice the halo.
    if counters and btb and queue:
        counter_width = max(boxes[name][2] - boxes[name][0] for name in counters)
        btb_width = max(boxes[name][2] - boxes[name][0] for name in btb)
        counter_channel = max(counter_channels, default=max(0.0, min(boxes[name][0] for name in btb) -
                                                             max(boxes[name][2] for name in counters)))
        queue_span = max(boxes[name][2] for name in queue) - min(boxes[name][0] for name in queue)
        channel = 2 * halo
        port_band = max(PORT_BAND, gap)
        budget = (counter_width + counter_channel + btb_width + channel + PREDICTION_BAND +
                  channel + queue_span + channel + port_band)
        band = min(boxes[name][0] for name in queue) - max(boxes[name][2] for name in btb) - 2 * channel
        report.check("columns_width_budget", budget <= core[2] - core[0] + 1e-6 and band >= PREDICTION_BAND - 1e-6,
                     f"{counter_width:.2f} + {counter_channel:.2f} + {btb_width:.2f} + {channel:.2f} + "
                     f"{PREDICTION_BAND:.2f} + {channel:.2f} + {queue_span:.2f} + {channel:.2f} + {port_band:.2f} = "
                     f"{budget:.2f} um against a core {core[2] - core[0]:.2f} um wide; prediction band "
                     f"{band:.2f} um as placed, at least {PREDICTION_BAND:.2f}")
    else:
        report.check("columns_width_budget", False, "no counter, BTB or queue macros to measure")

    # Channels: a channel between two pin edges that face each other gets a
    # soft placement blockage, so repair buffers can still go there. Any other
    # channel under 20 um needs a placement blockage, soft or hard.
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    every = [b["box"] for b in design["blockages"]]
    channels = macro_channels(boxes)
    facing = 0
    uncovered = []
    for west, east, channel in channels:
        pins_meet = macros[west]["orient"] == "FN" and macros[east]["orient"] == "N"
        facing += pins_meet
        if not any(covers(box, channel) for box in (soft if pins_meet else every)):
            uncovered.append(("soft " if pins_meet else "") + channel_text(channel))
    report.check("channel_blockages", channels and not uncovered,
                 f"{len(channels)} channels, {facing} between facing pin edges; {len(soft)} soft and "
                 f"{len(every) - len(soft)} hard blockages" +
                 (f"; uncovered {' '.join(uncovered[:3])}" if uncovered else ""))


def masters_site(masters, design):
    site = design["rows"][0][0]
    if site not in SITES:
        raise InputError(f"no LEF SITE {site}")
    return SITES[site]


def check_scan(design, masters, settings, clocking, report):
    components = design["components"]
    drivers = {}
    loads = {}
    port_net = {}
    for net, terminals in design["nets"].items():
        for comp, pin in terminals:
            if comp == "PIN":
                port_net[pin] = net
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(components.get(comp, {}).get("master"))
            if master is None:
                raise InputError(f"net {net}: no master for {comp}")
            direction = master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                drivers[net] = (comp, pin)
            else:
                loads.setdefault(net, []).append((comp, pin))
    pin_net = {(comp, pin): net for net, terminals in design["nets"].items() for comp, pin in terminals}

    def source(net):
        """Driver of a net behind buffers and inverters: (component, pin),
        ("PIN", port) or None."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if re.match(r"(BUF|HB|INV)", components[driver[0]]["master"]):
                net = pin_net.get((driver[0], "A"))
            else:
                return driver
        return None

    def buffered_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for comp, pin in loads.get(net, []):
                if comp != "PIN" and pin == "A" and re.match(r"(BUF|HB)", components[comp]["master"]):
                    pending.append(pin_net.get((comp, "Y")))
                else:
                    found.append((comp, pin))
        return found

    def scan_flop_pin(end, pin):
        return end is not None and end[0] != "PIN" and end[1] == pin and components[end[0]]["master"].startswith("SDFH")

    def clock_root(net):
        """Port behind a clock net through the clock cells alone, or the
        cell or open net where the trace stops."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            if master not in clocking or driver[1] != clocking[master][1]:
                return f"{driver[0]}/{driver[1]} ({master})"
            net = pin_net.get((driver[0], clocking[master][0]))
            if net is None:
                return f"{driver[0]}/{clocking[master][0]} open"
        return f"a clock path of over 64 cells at {net}"

    # A lock-up latch is the level's scan_lockup_cell on a shift link, with D
    # from a scan flop's QN, Q on to one scan flop's SI through buffers and
    # CLK on the launching flop's own leaf net, which reaches a block clock
    # through clock cells. A latch on another leaf of that clock is skewed
    # against the launching flop, so it stays a register outside scan like
    # any other latch.
    lockup_cell = settings.get("scan_lockup_cell", "").strip('"')
    clocks = settings.get("block_clocks", "").split()
    if lockup_cell and lockup_cell not in masters:
        raise InputError(f"scan_lockup_cell {lockup_cell} is in no LEF")
    if lockup_cell and not clocks:
        raise InputError("scan_lockup_cell is set but block_clocks is not")
    lockups = set()
    for name, comp in components.items():
        if not lockup_cell or comp["master"] != lockup_cell:
            continue
        launch = source(pin_net.get((name, "D")))
        leaf = pin_net.get((name, "CLK"))
        capture = buffered_loads(pin_net.get((name, "Q")))
        if (scan_flop_pin(launch, "QN") and leaf is not None and leaf == pin_net.get((launch[0], "CLK"))
                and clock_root(leaf) in clocks and len(capture) == 1 and scan_flop_pin(capture[0], "SI")):
            lockups.add(name)

    # Registers that are no scan flop: only the reset synchronizers may be.
    if "scan_plain_flops" not in settings:
        raise InputError("scan_plain_flops is not set in the setup file")
    plain_patterns = settings["scan_plain_flops"].split()
    plain = sorted(name for name, comp in components.items()
                   if re.match(r"(DFF|DHL|DLL|SDFL)", comp["master"]) and name not in lockups)
    stray = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in plain_patterns)]
    passed = f"; {len(lockups)} lock-up latches of {lockup_cell} on shift links" if lockups else ""
    report.check("scan_plain_flops", not stray,
                 f"{len(plain)} registers outside scan, all named by {plain_patterns}{passed}" if not stray
                 else f"{len(stray)} registers outside scan not named by {plain_patterns}: {stray[0]}{passed}")

    scan_flops = sorted(name for name, comp in components.items() if comp["master"].startswith("SDFH"))
    if not scan_flops:
        report.check("scan_flops", False, "no scan flops in the layout")
        return

    def follow(net):
        """The next scan flop or scan output behind a net, through buffers
        and inverters that repair may have added and lock-up latches."""
        pending = [net]
        seen = set()
        while pending and len(seen) < 256:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for comp, pin in loads.get(net, []):
                if (comp != "PIN" and pin == "SI") or (comp == "PIN" and pin.startswith("scan_out")):
                    return (comp, pin)
            for comp, pin in loads.get(net, []):
                if comp in lockups and pin == "D":
                    pending.append(pin_net.get((comp, "Q")))
                    continue
                if comp == "PIN" or not re.match(r"(BUF|HB|INV)", components[comp]["master"]):
                    continue
                for out_pin, (direction, use) in masters[components[comp]["master"]]["pins"].items():
                    if direction == "OUTPUT":
                        pending.append(pin_net.get((comp, out_pin)))
        return None

    limit = int(settings["scan_chain_limit"])
    chain_ports = int(settings["scan_chain_ports"])
    on_chain = set()
    chains = []
    broken = []
    for index in range(chain_ports):
        port = f"scan_in[{index}]"
        net = port_net.get(port)
        if net is None:
            continue
        target = follow(net)
        flops = []
        while target is not None and target[0] != "PIN":
            if target[0] in on_chain:
                broken.append(f"chain {index} loops at {target[0]}")
                break
            flops.append(target[0])
            on_chain.add(target[0])
            out_net = pin_net.get((target[0], "QN"))
            target = follow(out_net) if out_net else None
        if not flops:
            continue
        if target is None:
            broken.append(f"chain {index} ends at {flops[-1]} without a scan output")
        elif target[1] != f"scan_out[{index}]":
            broken.append(f"chain {index} ends on {target[1]}")
        roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in flops}
        chains.append((index, len(flops), roots))

    report.check("scan_stitched", bool(chains), f"{len(chains)} chains traced from scan_in to scan_out")
    report.check("scan_ports_used", len(chains) == chain_ports,
                 f"{len(chains)} of {chain_ports} scan_in and scan_out pairs carry a chain")
    loose = len(scan_flops) - len(on_chain)
    report.check("scan_coverage", loose == 0 and not broken,
                 f"{len(on_chain)} of {len(scan_flops)} scan flops on chains" +
                 (f"; {'; '.join(broken[:3])}" if broken else ""))
    too_long = [f"{index}: {count}" for index, count, roots in chains if count > limit]
    report.check("scan_chain_length", chains and not too_long,
                 f"longest {max((count for _, count, _ in chains), default=0)} flops, limit {limit}" +
                 (f"; over: {', '.join(too_long)}" if too_long else ""))
    mixed = [f"{index}: {sorted(roots)}" for index, count, roots in chains
             if len(roots) != 1 or not roots <= set(clocks)]
    domains = sorted({next(iter(roots)) for _, _, roots in chains if len(roots) == 1 and roots <= set(clocks)})
    report.check("scan_clock_domains", chains and not mixed,
                 f"each chain on one clock ({', '.join(domains)})" + (f"; mixed: {'; '.join(mixed[:3])}" if mixed else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--rtl", default="")
    parser.add_argument("--package", default="")
    parser.add_argument("--clock", default="")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (InputError, common.CannotRun) as error:
        print(f"ERROR check_floorplan: {error}")
        return 2
    except Exception as error:
        print(f"ERROR check_floorplan: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
