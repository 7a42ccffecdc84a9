#!/usr/bin/env python3
# ============================================================================
# mask_layers.py : layer by layer XOR of two GDS files
# ============================================================================

import argparse
import os
import re

import common

# XOR tiles in um, run on four threads
TILE_UM = 40.0
THREADS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--allowed", default="",
                        help="layers that may differ: names of the layer map, which allow every datatype of "
                             "their GDS layer, layer numbers or layer/datatype pairs")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="read for the platform folder")
    parser.add_argument("--layer-map", default="", help="default: KLayout/asap7.lyt of the platform folder")
    parser.add_argument("--top", default="", help="default: the single top cell of each file")
    arguments = parser.parse_args()
    common.run("mask_layers", lambda check: compare(check, arguments))


# ---------------------------------------------------------------- layer names
# GDS numbers come from the LEF/DEF layer map in the platform's KLayout
# technology, /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt on this
# machine, which is read at run time.
def layer_names(arguments):
    path = arguments.layer_map
    if not path:
        platform = common.setting(common.tcl_settings(common.require(arguments.tech)), "tech_platform_dir",
                                  arguments.tech)
        path = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    for match in re.finditer(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", common.read_text(common.require(path))):
        names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not names:
        raise common.CannotRun(f"{path} holds no layer map")
    return names, path


def display_names(map_path, names):
    """Names for the table: the layer map's, else the drawing layer's of the properties file beside it."""
    shown = {}
    properties = os.path.join(os.path.dirname(map_path), "asap7.lyp")
    if os.path.isfile(properties):
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)", common.read_text(properties)):
            shown[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    for name, pair in names.items():
        shown[pair] = name
    return shown


def allowed_layers(text, names):
    """Pairs (layer, datatype) with None for every datatype."""
    allowed = set()
    for word in re.split(r"[\s,]+", text.strip()):
        if word in names:
            allowed.add((names[word][0], None))
        elif re.fullmatch(r"\d+", word):
            allowed.add((int(word), None))
        elif re.fullmatch(r"\d+/\d+", word):
            allowed.add(tuple(int(part) for part in word.split("/")))
        elif word:
            raise common.CannotRun(f"--allowed: {word} is no layer name, number or layer/datatype")
    return allowed


# ---------------------------------------------------------------- GDS
def read_gds(db, path, top_name):
    layout = db.Layout()
    try:
        layout.read(common.require(path))
    except RuntimeError as error:
        raise common.CannotRun(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise common.CannotRun(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise common.CannotRun(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layer_shapes(db, layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), []
    texts = sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return db.Region(top.begin_shapes_rec(index)), texts


def xor_area(db, reference, changed, dbu):
    """Area in um2 and piece count of the XOR, worked in tiles on THREADS threads."""
    result = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.input("reference", reference)
    processor.input("changed", changed)
    processor.output("result", result)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.queue("_output(result, reference ^ changed)")
    processor.execute("mask layer XOR")
    return result.area() * dbu * dbu, result.count()


# ---------------------------------------------------------------- compare
def compare(check, arguments):
    try:
        import klayout.db as db
    except ImportError:
        raise common.CannotRun("this Python has no klayout module (run it with $PYTHON_EXE)")
    names, map_path = layer_names(arguments)
    allowed = allowed_layers(arguments.allowed, names)
    name_of = display_names(map_path, names)

    reference, reference_top = read_gds(db, arguments.reference, arguments.top)
    changed, changed_top = read_gds(db, arguments.changed, arguments.top)
    if abs(reference.dbu - changed.dbu) > 1e-12:
        raise common.CannotRun(f"database units differ: {reference.dbu} and {changed.dbu} um")
    if reference_top.name != changed_top.name:
        check.note(f"top cells differ in name: {reference_top.name} and {changed_top.name}")

    pairs = set()
    for layout in (reference, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    print(f"{arguments.reference} against {arguments.changed}, top {reference_top.name} flattened: shapes of "
          f"each file, XOR area and pieces, and texts found in one file alone")
    print(f"  {'layer':<8} {'name':<10} {'reference':>10} {'changed':>10} {'XOR um2':>12} {'pieces':>7} "
          f"{'texts':>6}  result")
    differing = []
    for layer, datatype in sorted(pairs):
        before, before_texts = layer_shapes(db, reference, reference_top, layer, datatype)
        after, after_texts = layer_shapes(db, changed, changed_top, layer, datatype)
        area, pieces = xor_area(db, before, after, reference.dbu)
        moved_texts = len(set(before_texts) ^ set(after_texts))
        free = (layer, None) in allowed or (layer, datatype) in allowed
        if pieces or moved_texts:
            result = "differs, allowed" if free else "differs"
            if not free:
                name = name_of.get((layer, datatype))
                differing.append(f"{layer}/{datatype}" + (f" {name}" if name else "") + f" {area:.3f} um2")
        else:
            result = "same"
        print(f"  {f'{layer}/{datatype}':<8} {name_of.get((layer, datatype), '-'):<10} {before.count():>10} "
              f"{after.count():>10} {area:>12.3f} {pieces:>7} {moved_texts:>6}  {result}")

    files = [arguments.reference, arguments.changed, map_path]
    if not arguments.allowed:
        check.note("no --allowed list, nothing judged")
        return
    outside = sum(1 for layer, datatype in pairs if (layer, None) not in allowed and (layer, datatype) not in allowed)
    check.figure("mask_layers_changed_outside", len(differing),
                 f"of {outside} layer/datatype pairs outside the allowed set differ", files)
    if differing:
        print(f"FAIL  fixed_layers     {len(differing)} of {outside} layers outside the allowed set differ: "
              f"{', '.join(differing)}")
        check.miss("fixed_layers")
    else:
        print(f"PASS  fixed_layers     0 of {outside} layers outside the allowed set differ")


if __name__ == "__main__":
    main()
