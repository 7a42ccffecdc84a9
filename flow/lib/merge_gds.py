#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : final DEF to GDS with the cells' own layouts
# ============================================================================
"""Usage: merge_gds.py TECH.tcl DEF OUT.gds

Reads the DEF with the LEF views named in the technology set-up, replaces
every cell by its layout from the kit's GDS and writes the top cell alone.
Run with a Python that has the klayout module.
"""

import re
import sys

import klayout.db as db

def tech_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(tech_\S+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    tech_file, def_file, gds_file = sys.argv[1:]
    settings = tech_settings(tech_file)
    platform = settings["tech_platform_dir"]
    lef_files = [settings["tech_technology_lef"]]
    lef_files += [value for key, value in sorted(settings.items()) if key.startswith(("tech_cell_lef(", "tech_macro_lef("))]
    vt_tags = [key[len("tech_cell_lef("):-1] for key in settings if key.startswith("tech_cell_lef(")]
    cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in vt_tags]
    # The kit's memories come as LEF abstracts without a layout
    empty_allowed = {key[len("tech_macro_lef("):-1] for key in settings if key.startswith("tech_macro_lef(")}

    # ---- DEF with the kit's layer map
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # ---- cell layouts replace the LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # ---- top cell alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    missing = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
    allowed = [name for name in missing if name in empty_allowed]
    refused = [name for name in missing if name not in empty_allowed]
    for name in allowed:
        print(f"merge_gds: {name} has no layout in the kit, left empty")
    for name in refused:
        print(f"merge_gds: ERROR {name} has no layout")
    if refused:
        return 1
    merged.write(gds_file)
    print(f"merge_gds: wrote {gds_file} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
