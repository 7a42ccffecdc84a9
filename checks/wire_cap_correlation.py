#!/usr/bin/env python3
# ============================================================================
# wire_cap_correlation.py : layer capacitance table against extraction
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import textwrap

import common

# Specification: pre-route capacitance within 8% of extraction on each signal layer
LIMIT_PCT = 8.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/frogfish/6_final.def")
    parser.add_argument("--spef", default="",
                        help="default: sign-off's slow-corner extraction, which must be as new as the layout")
    parser.add_argument("--signoff-spef", default="build/signoff/frogfish/parasitics/SS.spef")
    parser.add_argument("--layer-rc", default="flow/frogfish/layer_rc.tcl")
    parser.add_argument("--setup", default="flow/frogfish/setup.tcl")
    parser.add_argument("--doc", default="", help="write the correlation table to this file")
    parser.add_argument("--write-table", action="store_true",
                        help="print a layer_rc table with the fitted capacitance")
    arguments = parser.parse_args()
    common.run("wire_cap_correlation", lambda check: measure(check, arguments))


# ---------------------------------------------------------------- inputs
def choose_spef(arguments):
    if arguments.spef:
        return common.require(arguments.spef), "the one named on the command line"
    layout_time = os.path.getmtime(common.require(arguments.def_file))
    if os.path.isfile(arguments.signoff_spef) and os.path.getmtime(arguments.signoff_spef) >= layout_time:
        return arguments.signoff_spef, "sign-off's slow-corner extraction"
    # The router's own extraction reads about 18% more capacitance than
    # sign-off's on this block, so it is no stand-in for the reference.
    raise common.CannotRun(f"no sign-off extraction as new as {arguments.def_file} "
                           f"({arguments.signoff_spef})")


def layer_table(path):
    settings = common.tcl_settings(common.require(path))
    words = common.setting(settings, "layer_rc_table", path).split()
    if len(words) % 3:
        raise common.CannotRun(f"{path}: layer_rc_table is not rows of layer, resistance, capacitance")
    table = {}
    for index in range(0, len(words), 3):
        layer, resistance, capacitance = words[index:index + 3]
        table[layer] = (resistance, float(capacitance))
    return table


def signal_layers(setup_path, table):
    """Routing layers from the bottom to the top signal layer that setup.tcl names."""
    settings = common.tcl_settings(common.require(setup_path))
    bottom, top = common.setting(settings, "signal_layers", setup_path).split()
    layers = list(table)
    if bottom not in layers or top not in layers:
        raise common.CannotRun(f"{setup_path}: signal layers {bottom} to {top} are not all in the layer table")
    return layers[layers.index(bottom):layers.index(top) + 1]


# ---------------------------------------------------------------- routed lengths
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|\S+")


def routed_lengths(path, layers_known):
    """Signal net to {layer: routed length in um}; clock and supply nets left out."""
    text = common.read_text(common.require(path))
    dbu = common.def_units(text, path)
    _, body = common.def_section(text, "NETS", path)
    lengths = {}
    clock_nets = 0
    for statement in common.def_statements(body):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise common.CannotRun(f"{path}: unparsed net '{statement[:60]}'")
        name = common.unescape(head.group(1))
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        use = use.group(1) if use else "SIGNAL"
        if use == "CLOCK":
            clock_nets += 1
            continue
        if use in ("POWER", "GROUND"):
            continue
        per_layer = {}
        for wire in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
            layer = wire.split()[0]
            if layer not in layers_known:
                raise common.CannotRun(f"{path}: net {name} is routed on unknown layer {layer}")
            rest = wire[len(layer):]
            if re.search(r"\bRECT\b", rest):
                continue
            x = y = None
            via_seen = False
            for token in TOKEN.findall(rest):
                point = POINT.fullmatch(token)
                if not point:
                    via_seen = via_seen or not token.isdigit() and token not in ("MASK", "+", "TAPER")
                    continue
                if via_seen:
                    raise common.CannotRun(f"{path}: net {name} has a via between the points of one wire")
                px, py = point.groups()
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / dbu
                x, y = nx, ny
        if per_layer:
            lengths[name] = per_layer
    if not lengths:
        raise common.CannotRun(f"{path}: no routed signal net")
    return lengths, clock_nets


# ---------------------------------------------------------------- extraction
def extracted_caps(path):
    """Net to total capacitance in fF, and the header's date."""
    scale = None
    date = ""
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                factors = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
                if unit.upper() not in factors:
                    raise common.CannotRun(f"{path}: unknown capacitance unit {unit}")
                scale = float(value) * factors[unit.upper()]
            elif line.startswith("*DATE"):
                date = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise common.CannotRun(f"{path}: unparsed line '{line.strip()[:60]}'")
                net = names.get(fields[1], fields[1])
                caps[common.unescape(net)] = float(fields[2])
            elif in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if scale is None or not caps:
        raise common.CannotRun(f"{path}: no *C_UNIT or no *D_NET")
    return {net: cap * scale for net, cap in caps.items()}, date


# ---------------------------------------------------------------- fit
def least_squares(rows, targets, size):
    """Solves the normal equations of rows x = targets by Gaussian elimination."""
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * target
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise common.CannotRun("the layers' lengths are not independent, no fit")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size + 1):
                    matrix[r][c] -= factor * matrix[column][c]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


# ---------------------------------------------------------------- documents
def provenance(def_file, spef_file, spef_date, table_file):
    written = datetime.datetime.fromtimestamp(os.path.getmtime(def_file), datetime.timezone.utc)
    with open(table_file, "rb") as stream:
        digest = hashlib.sha1(stream.read()).hexdigest()[:12]
    return [("Routed layout", def_file, f"written {written:%Y-%m-%d %H:%M} UTC"),
            ("Extraction", spef_file, f"dated {spef_date}"),
            ("Layer table", table_file, f"SHA-1 {digest}")]


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_doc(path, results, sources, spef_kind, net_count, clock_nets, explained):
    wrap = textwrap.TextWrapper(width=78)
    summary = ", ".join(f"{name} {time}" for _, name, time in sources[:2])
    lines = [f".. Generated by checks/wire_cap_correlation.py from {summary}.",
             "   Edits are lost: renew it with 'make check-wire_cap_correlation'.",
             "",
             "=================================",
             "Frogfish-FTQ layer correlation",
             "=================================",
             "",
             ".. sectnum::",
             "",
             "Run",
             "===",
             ""]
    lines += wrap.wrap(f"The correlation below was computed from the files in the table. The "
                       f"extraction is {spef_kind}.")
    lines.append("")
    lines += rst_table(("Input", "File", "Version"), [list(row) for row in sources])
    lines += ["", "Method", "======", ""]
    lines += wrap.wrap("Each routed signal net contributes its routed length on every layer, from the "
                       "DEF, and its total extracted capacitance (ground and coupling), from the SPEF. "
                       "Clock and supply nets are left out. A least-squares fit over all nets gives one "
                       "capacitance per um for each signal layer, with no separate term for vias, "
                       "because the estimate before routing has none either. The table value in "
                       f"flow/frogfish/layer_rc.tcl must lie within {LIMIT_PCT:g}% of the fitted value "
                       "on every signal layer.")
    lines += ["", "Correlation", "===========", ""]
    lines += wrap.wrap(f"The fit over {net_count} signal nets ({clock_nets} clock nets left out) gives "
                       f"the values in the table, and explains {explained:.1f}% of the spread of net "
                       "capacitance. The error is the table value's departure from the fitted value.")
    lines.append("")
    lines += rst_table(("Layer", "Table fF/um", "Fitted fF/um", "Error %", "Nets", "Wire um", "Verdict"),
                       [[layer, f"{table:.3f}", f"{fitted:.4f}", f"{error:+.1f}", str(nets), f"{length:.0f}",
                         "pass" if abs(error) <= LIMIT_PCT else "fail"]
                        for layer, table, fitted, error, nets, length in results])
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def print_table(table, fitted):
    print("# Proposed layer_rc_table with the fitted signal-layer capacitance")
    print("set layer_rc_table {")
    for layer, (resistance, capacitance) in table.items():
        value = fitted.get(layer, capacitance)
        print(f"  {layer:<3} {resistance:<8} {value:.3f}")
    print("}")


# ---------------------------------------------------------------- judgement
def measure(check, arguments):
    table = layer_table(arguments.layer_rc)
    layers = signal_layers(arguments.setup, table)
    spef_path, spef_kind = choose_spef(arguments)
    lengths, clock_nets = routed_lengths(arguments.def_file, table)
    caps, spef_date = extracted_caps(spef_path)

    used = [layer for layer in table if any(layer in net for net in lengths.values())]
    stray = [layer for layer in used if layer not in layers]
    if stray:
        check.note(f"signal wires on {', '.join(stray)}, outside {layers[0]} to {layers[-1]}; fitted too")
    fit_layers = [layer for layer in table if layer in layers or layer in stray]

    nets = [net for net in lengths if net in caps]
    unmatched = len(lengths) - len(nets)
    if not nets:
        raise common.CannotRun(f"no routed net of {arguments.def_file} is in {spef_path}")
    if unmatched:
        check.note(f"{unmatched} routed nets have no extracted capacitance and are left out")
    empty = [layer for layer in fit_layers if not any(lengths[net].get(layer) for net in nets)]
    for layer in empty:
        check.miss(f"{layer} carries no routed signal wire, no fit")
    fit_layers = [layer for layer in fit_layers if layer not in empty]
    if not fit_layers:
        raise common.CannotRun(f"{arguments.def_file} has no routed signal wire on {layers[0]} to {layers[-1]}")

    rows = [[lengths[net].get(layer, 0.0) for layer in fit_layers] for net in nets]
    targets = [caps[net] for net in nets]
    fitted = dict(zip(fit_layers, least_squares(rows, targets, len(fit_layers))))

    mean = sum(targets) / len(targets)
    residual = sum((target - sum(length * fitted[layer] for length, layer in zip(row, fit_layers))) ** 2
                   for row, target in zip(rows, targets))
    spread = sum((target - mean) ** 2 for target in targets) or 1.0
    check.note(f"extraction: {spef_kind}")
    explained = 100.0 * (1.0 - residual / spread)
    check.note(f"the fit explains {explained:.1f}% of the spread of net capacitance")

    files = [arguments.def_file, spef_path, arguments.layer_rc]
    results = []
    for index, layer in enumerate(fit_layers):
        length = sum(row[index] for row in rows)
        count = sum(1 for row in rows if row[index] > 0.0)
        table_value = table[layer][1]
        error = 100.0 * (table_value - fitted[layer]) / fitted[layer]
        results.append((layer, table_value, fitted[layer], error, count, length))
        check.figure(f"wire_cap_error_{layer}_pct", f"{error:+.1f}",
                     f"table {table_value:.3f} fF/um against fitted {fitted[layer]:.4f} fF/um "
                     f"over {count} nets, {length:.0f} um", files)
        if abs(error) > LIMIT_PCT:
            check.miss(f"{layer} table value {table_value:.3f} fF/um is {error:+.1f}% from the fitted "
                       f"{fitted[layer]:.4f} fF/um")

    if arguments.doc:
        write_doc(arguments.doc, results, provenance(arguments.def_file, spef_path, spef_date, arguments.layer_rc),
                  spef_kind, len(nets), clock_nets, explained)
        check.note(f"correlation table written to {arguments.doc}")
    if arguments.write_table:
        print_table(table, fitted)


if __name__ == "__main__":
    main()
