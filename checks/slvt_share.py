#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the final layout's instances
# ============================================================================

import argparse
import fnmatch

import common


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    arguments = parser.parse_args()
    common.run("slvt_share", lambda check: measure(check, arguments))


def measure(check, arguments):
    settings = common.tcl_settings(common.require(arguments.tech))
    pattern = common.setting(settings, "tech_slvt_pattern", arguments.tech)
    cap = float(common.setting(settings, "tech_slvt_cap_pct", arguments.tech))
    physical = set(common.setting(settings, "tech_fill_cells", arguments.tech).split())
    physical.add(common.setting(settings, "tech_tap_cell", arguments.tech))

    text = common.read_text(common.require(arguments.def_file))
    components = common.def_components(text, arguments.def_file)
    if not components:
        raise common.CannotRun(f"{arguments.def_file} has no components")

    # Taps, fill and decap cells carry no logic and are left out, because
    # after routing the fill alone outnumbers the logic cells.
    counted = [master for master in components.values() if master not in physical]
    slvt = sum(1 for master in counted if fnmatch.fnmatchcase(master, pattern))
    share = 100.0 * slvt / len(counted)
    slvt_all = sum(1 for master in components.values() if fnmatch.fnmatchcase(master, pattern))
    share_all = 100.0 * slvt_all / len(components)

    files = [arguments.def_file, arguments.tech]
    check.figure("slvt_share_pct", f"{share:.2f}",
                 f"{slvt} {pattern} of {len(counted)} instances (logic cells and macros; "
                 f"taps, fill and decap left out)", files)
    check.note(f"all {len(components)} components, taps, fill and decap included: "
               f"{slvt_all} SLVT, {share_all:.2f}% (not judged)")
    if share > cap:
        check.miss(f"{share:.2f}% SLVT, over the cap of {cap:g}%")


if __name__ == "__main__":
    main()
