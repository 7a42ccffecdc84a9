#!/usr/bin/env python3
# ============================================================================
# layer_fit_probe.py : probes of one layer's capacitance fit
# ============================================================================
"""Fits net capacitance to routed length per layer, as the project's
correlation check does, with one layer's wire split into the part that runs
over a macro and the rest, and optionally a capacitance per pin or per via
cut. It also counts, for the layer, the crossings of the layer below and
the share of wire sides with a wire of the same layer one track away.

    python3 flow/lib/layer_fit_probe.py --def 6_final.def --spef SS.spef \\
        --layer-rc flow/frogfish/layer_rc.tcl --tech build/tech/tech.tcl \\
        [--layer M7 --below M6 --pitch 0.064] [--pins] [--vias]

With --pool DEF SPEF, given once or more, it instead fits the check's model
over the nets of every layout named, together.

Macro outlines come from the DEF's components and the macros' LEFs, which
the technology set-up names. The layer is taken as vertical and the layer
below as horizontal.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import common
import wire_cap_correlation as correlation


def macro_boxes(text, tech_path, dbu):
    sizes = {}
    for line in common.read_text(tech_path).splitlines():
        match = re.match(r"\s*set\s+tech_macro_lef\(\w+\)\s+(\S+)", line)
        if match:
            lef = common.read_text(match.group(1))
            for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit(f"layer_fit_probe: no macro LEF named in {tech_path}")
    boxes = []
    for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        if match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    return boxes


def over_boxes(x1, y1, x2, y2, boxes):
    length = 0.0
    for left, bottom, right, top in boxes:
        if x1 == x2 and left <= x1 <= right:
            length += max(0.0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
        elif y1 == y2 and bottom <= y1 <= top:
            length += max(0.0, min(max(x1, x2), right) - max(min(x1, x2), left))
    return length


def split_lengths(text, path, layer, boxes):
    """Per net, the length of the layer's wire that runs over a macro, in um."""
    dbu = common.def_units(text, path)
    _, body = common.def_section(text, "NETS", path)
    over = {}
    for statement in common.def_statements(body):
        name = common.unescape(re.match(r"-\s+(\S+)", statement).group(1))
        for wire in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
            if wire.split()[0] != layer or re.search(r"\bRECT\b", wire):
                continue
            points = [(px, py) for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire)]
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px) / dbu
                ny = y if py == "*" else int(py) / dbu
                if x is not None:
                    over[name] = over.get(name, 0.0) + over_boxes(x, y, nx, ny, boxes)
                x, y = nx, ny
    return over


def segments(text, path, layer):
    """Wire segments of the layer on signal and clock nets, as (x1, y1, x2, y2) in um."""
    dbu = common.def_units(text, path)
    _, body = common.def_section(text, "NETS", path)
    found = []
    for statement in common.def_statements(body):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        for wire in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
            if wire.split()[0] != layer or re.search(r"\bRECT\b", wire):
                continue
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire):
                nx = x if px == "*" else int(px) / dbu
                ny = y if py == "*" else int(py) / dbu
                if x is not None and (nx, ny) != (x, y):
                    found.append((x, y, nx, ny))
                x, y = nx, ny
    return found


def surroundings(text, path, layer, below, pitch):
    """Crossings of the layer below per um of the layer, and the share of
    the layer's wire sides that have a wire of the layer one track away."""
    upper = [segment for segment in segments(text, path, layer) if segment[0] == segment[2]]
    lower = [segment for segment in segments(text, path, below) if segment[1] == segment[3]]
    length = sum(abs(y2 - y1) for _, y1, _, y2 in upper)
    crossings = 0
    for x, y1, _, y2 in upper:
        low, high = min(y1, y2), max(y1, y2)
        crossings += sum(1 for ax, ay, bx, _ in lower if low <= ay <= high and min(ax, bx) <= x <= max(ax, bx))
    sided = 0.0
    for index, (x, y1, _, y2) in enumerate(upper):
        low, high = min(y1, y2), max(y1, y2)
        for other, (ox, oy1, _, oy2) in enumerate(upper):
            if other != index and 0.5 * pitch < abs(ox - x) <= 1.5 * pitch:
                sided += max(0.0, min(high, max(oy1, oy2)) - max(low, min(oy1, oy2)))
    return length, crossings / length, 100.0 * sided / (2.0 * length)


def pin_counts(text, path):
    """Per net, the number of instance pins and ports that it joins."""
    _, body = common.def_section(text, "NETS", path)
    counts = {}
    for statement in common.def_statements(body):
        name = common.unescape(re.match(r"-\s+(\S+)", statement).group(1))
        head = re.split(r"\+", statement, maxsplit=1)[0]
        counts[name] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
    return counts


def pooled_fit(arguments):
    table = correlation.layer_table(arguments.layer_rc)
    layers = [layer for layer in table if layer not in ("M1", "M8", "M9")]
    rows, targets = [], []
    for def_file, spef_file in arguments.pool:
        routed = correlation.routed_nets(common.read_text(def_file), def_file, table)
        caps = correlation.extraction(spef_file).caps
        for net, lengths in routed.lengths.items():
            if net in caps:
                rows.append([lengths.get(layer, 0.0) for layer in layers])
                targets.append(caps[net])
    values, errors, explained = correlation.least_squares(rows, targets, "no fit")
    print(f"{len(rows)} signal nets of {len(arguments.pool)} layouts, fit explains {explained:.2f}%")
    for layer, value, error in zip(layers, values, errors):
        c_table = table[layer][1]
        print(f"{layer:4} {value:8.4f} +/- {2 * error:.4f}  table {c_table:.3f}  {100 * (c_table - value) / value:+.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--below", default="M6")
    parser.add_argument("--pitch", type=float, default=0.064, help="track pitch of the layer, um")
    parser.add_argument("--pins", action="store_true", help="fit a capacitance for each pin of a net too")
    parser.add_argument("--vias", action="store_true", help="fit a capacitance for each via cut too")
    parser.add_argument("--pool", nargs=2, action="append", metavar=("DEF", "SPEF"), default=[],
                        help="fit the check's model over these layouts together")
    arguments = parser.parse_args()
    if arguments.pool:
        pooled_fit(arguments)
        return
    table = correlation.layer_table(arguments.layer_rc)
    text = common.read_text(arguments.def_file)
    routed = correlation.routed_nets(text, arguments.def_file, table)
    caps = correlation.extraction(arguments.spef).caps
    boxes = macro_boxes(text, arguments.tech, common.def_units(text, arguments.def_file))
    over = split_lengths(text, arguments.def_file, arguments.layer, boxes)
    layers = [layer for layer in table if any(layer in net for net in routed.lengths.values())]
    nets = [net for net in routed.lengths if net in caps]
    columns = [layer for layer in layers if layer != arguments.layer] + \
              [f"{arguments.layer} elsewhere", f"{arguments.layer} over macros"]
    pins = pin_counts(text, arguments.def_file) if arguments.pins else {}
    if arguments.pins:
        columns.append("each pin")
    cut_layers = []
    if arguments.vias:
        class Arguments:
            tech = arguments.tech
            def_file = arguments.def_file
        vias = correlation.via_table(arguments.layer_rc)
        cuts = correlation.via_cuts(text, Arguments, routed, vias)
        cut_layers = [cut for cut in sorted(vias) if any(cuts[net].get(cut) for net in nets)]
        columns += [f"each {cut} cut" for cut in cut_layers]
    rows = []
    for net in nets:
        lengths = routed.lengths[net]
        part = min(over.get(net, 0.0), lengths.get(arguments.layer, 0.0))
        rows.append([lengths.get(layer, 0.0) for layer in layers if layer != arguments.layer] +
                    [lengths.get(arguments.layer, 0.0) - part, part] +
                    ([float(pins.get(net, 0))] if arguments.pins else []) +
                    [float(cuts[net].get(cut, 0)) for cut in cut_layers])
    values, errors, explained = correlation.least_squares(rows, [caps[net] for net in nets], "no fit")
    print(f"{len(nets)} signal nets, {len(boxes)} macros, fit explains {explained:.1f}%")
    print(f"{'column':18} {'fF/um':>8} {'+/-':>7} {'um, pins':>9}")
    for index, column in enumerate(columns):
        length = sum(row[index] for row in rows)
        print(f"{column:18} {values[index]:8.4f} {2 * errors[index]:7.4f} {length:9.0f}")
    length, crossings, sided = surroundings(text, arguments.def_file, arguments.layer, arguments.below, arguments.pitch)
    print(f"{arguments.layer}: {length:.0f} um of wire, {crossings:.2f} {arguments.below} crossings a um, "
          f"{sided:.1f}% of its sides with a wire one track away")


if __name__ == "__main__":
    main()
