#!/usr/bin/env python3
# ============================================================================
# wire_cap_correlation.py : layer RC table against extraction
# ============================================================================

import argparse
import hashlib
import math
import os
import re
import textwrap

import common

# Specification: pre-route capacitance within 8% of extraction on each signal layer
LIMIT_PCT = 8.0

# Standard errors in the uncertainty that a fitted value is quoted with
SPREAD_ERRORS = 2.0

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="",
                        help="default: sign-off's slow-corner extraction, which must be as new as the layout")
    parser.add_argument("--signoff-spef", default="", help="sign-off's slow-corner extraction")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--tech", required=True,
                        help="read for the technology LEF's vias, when the DEF uses vias it does not define")
    parser.add_argument("--doc", default="", help="write the correlation table to this file")
    parser.add_argument("--title", default="Layer correlation", help="title of the written table")
    parser.add_argument("--run", default="", help="name of the run that made the layout, for the document")
    parser.add_argument("--make-target", default="check-wire_cap_correlation",
                        help="make target that renews the document")
    parser.add_argument("--spef-kind", default="", help="what the extraction is, for the document")
    parser.add_argument("--write-table", action="store_true",
                        help="print a layer_rc table with the fitted resistance and capacitance")
    arguments = parser.parse_args()
    common.run("wire_cap_correlation", lambda check: measure(check, arguments))


# ---------------------------------------------------------------- inputs
def choose_spef(arguments):
    if arguments.spef:
        return common.require(arguments.spef), "the one named on the command line"
    layout_time = os.path.getmtime(common.require(arguments.def_file))
    if not arguments.signoff_spef:
        raise common.CannotRun("neither --spef nor --signoff-spef is given")
    if os.path.isfile(arguments.signoff_spef) and os.path.getmtime(arguments.signoff_spef) >= layout_time:
        return arguments.signoff_spef, "sign-off's slow-corner extraction"
    # The router's own extraction reads about 18% more capacitance than
    # sign-off's on this block, so it is no stand-in for the reference.
    raise common.CannotRun(f"no sign-off extraction as new as {arguments.def_file} "
                           f"({arguments.signoff_spef})")


def layer_table(path):
    """Layer to (resistance in ohm/um, capacitance in fF/um); the file holds kohm/um."""
    settings = common.tcl_settings(common.require(path))
    words = common.setting(settings, "layer_rc_table", path).split()
    if len(words) % 3:
        raise common.CannotRun(f"{path}: layer_rc_table is not rows of layer, resistance, capacitance")
    table = {}
    for index in range(0, len(words), 3):
        layer, resistance, capacitance = words[index:index + 3]
        table[layer] = (1e3 * float(resistance), float(capacitance))
    return table


def via_table(path):
    """Cut layer to resistance of one cut in ohm; the file holds kohm."""
    settings = common.tcl_settings(common.require(path))
    words = common.setting(settings, "via_rc_table", path).split()
    if len(words) % 2 or not words:
        raise common.CannotRun(f"{path}: via_rc_table is not pairs of cut layer and resistance")
    return {words[index]: 1e3 * float(words[index + 1]) for index in range(0, len(words), 2)}


def signal_layers(setup_path, table):
    """Routing layers from the bottom to the top signal layer that setup.tcl names."""
    settings = common.tcl_settings(common.require(setup_path))
    bottom, top = common.setting(settings, "signal_layers", setup_path).split()
    layers = list(table)
    if bottom not in layers or top not in layers:
        raise common.CannotRun(f"{setup_path}: signal layers {bottom} to {top} are not all in the layer table")
    return layers[layers.index(bottom):layers.index(top) + 1]


# ---------------------------------------------------------------- routed nets
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|\S+")


class RoutedNets:
    def __init__(self):
        self.lengths = {}
        self.vias = {}
        self.rule_nets = set()
        self.clock_nets = 0


def routed_nets(text, path, layers_known):
    """Signal nets with their routed length per layer in um and their vias by name.

    Clock and supply nets are left out. Patches (RECT) carry no length.
    """
    dbu = common.def_units(text, path)
    _, body = common.def_section(text, "NETS", path)
    nets = RoutedNets()
    for statement in common.def_statements(body):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise common.CannotRun(f"{path}: unparsed net '{statement[:60]}'")
        name = common.unescape(head.group(1))
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        use = use.group(1) if use else "SIGNAL"
        if use == "CLOCK":
            nets.clock_nets += 1
            continue
        if use in ("POWER", "GROUND"):
            continue
        per_layer = {}
        vias = {}
        for wire in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
            wire = re.split(r"\s\+\s", " " + wire + " ")[0]
            layer = wire.split()[0]
            if layer not in layers_known:
                raise common.CannotRun(f"{path}: net {name} is routed on unknown layer {layer}")
            rest = wire[len(layer) + 1:]
            if re.search(r"\bRECT\b", rest):
                continue
            x = y = None
            via = None
            for token in TOKEN.findall(rest):
                point = POINT.fullmatch(token)
                if point:
                    if via:
                        raise common.CannotRun(f"{path}: net {name} has a via between the points of one wire")
                    px, py = point.groups()
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        per_layer[layer] = per_layer.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / dbu
                    x, y = nx, ny
                elif token in ("TAPER", "MASK") or token in ORIENTATIONS or token.isdigit():
                    continue
                elif token in ("TAPERRULE", "STYLE"):
                    raise common.CannotRun(f"{path}: net {name} has a wire with {token}, not read")
                elif token.startswith("(") or token in ("DO", "BY", "STEP", "VIRTUAL"):
                    raise common.CannotRun(f"{path}: net {name}: unparsed wire '{wire.strip()[:60]}'")
                elif x is None or via:
                    raise common.CannotRun(f"{path}: net {name}: unparsed wire '{wire.strip()[:60]}'")
                else:
                    via = token
                    vias[via] = vias.get(via, 0) + 1
        if per_layer:
            nets.lengths[name] = per_layer
            nets.vias[name] = vias
            if re.search(r"\+\s+NONDEFAULTRULE\b", statement):
                nets.rule_nets.add(name)
    if not nets.lengths:
        raise common.CannotRun(f"{path}: no routed signal net")
    return nets


def def_vias(text, path, cut_layers):
    """Via name to (cut layer, number of cuts) for the vias that the DEF defines."""
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS\s*$", text, re.S | re.M)
    vias = {}
    if not section:
        return vias
    for statement in common.def_statements(section.group(1)):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise common.CannotRun(f"{path}: unparsed via '{statement[:60]}'")
        generated = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
        if generated:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[head.group(1)] = (generated.group(1), cuts)
            continue
        shapes = [layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement) if layer in cut_layers]
        if not shapes or len(set(shapes)) > 1:
            raise common.CannotRun(f"{path}: via {head.group(1)} has no single cut layer of the via table")
        vias[head.group(1)] = (shapes[0], len(shapes))
    return vias


def lef_vias(tech_path, cut_layers):
    """Via name to (cut layer, number of cuts) for the fixed vias of the technology LEF."""
    settings = common.tcl_settings(common.require(tech_path))
    lef_path = common.setting(settings, "tech_technology_lef", tech_path)
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", common.read_text(common.require(lef_path)),
                             re.S | re.M):
        layer = None
        cuts = {}
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer in cut_layers:
                cuts[layer] = cuts.get(layer, 0) + 1
        if len(cuts) == 1:
            vias[match.group(1)] = next(iter(cuts.items()))
    return vias


def via_cuts(text, arguments, nets, cut_layers):
    """Net to {cut layer: vias counted in single cuts}; a via of n cuts counts 1/n."""
    used = {via for counts in nets.vias.values() for via in counts}
    known = def_vias(text, arguments.def_file, cut_layers)
    if used - set(known):
        lef = lef_vias(arguments.tech, cut_layers)
        known = {**lef, **known}
    unknown = sorted(via for via in used if via not in known or known[via][0] not in cut_layers)
    if unknown:
        raise common.CannotRun(f"vias {', '.join(unknown[:4])} are in neither {arguments.def_file} "
                               f"nor the technology LEF, or cut no layer of the via table")
    per_net = {}
    for net, counts in nets.vias.items():
        cuts = {}
        for via, count in counts.items():
            layer, parallel = known[via]
            cuts[layer] = cuts.get(layer, 0.0) + count / parallel
        per_net[net] = cuts
    return per_net


# ---------------------------------------------------------------- extraction
class Extraction:
    def __init__(self):
        self.caps = {}
        self.resistance = {}
        self.resistors = {}
        self.loops = set()


def extraction(path):
    """Each net's total capacitance (fF), total resistance (ohm) and resistor count."""
    result = Extraction()
    cap_scale = res_scale = None
    names = {}
    section = None
    net = None
    nodes = set()

    def close():
        if net is not None and result.resistors[net] and result.resistors[net] >= len(nodes):
            result.loops.add(net)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    factors = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
                    if unit.upper() not in factors:
                        raise common.CannotRun(f"{path}: unknown capacitance unit {unit}")
                    cap_scale = float(value) * factors[unit.upper()]
                elif word == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    factors = {"OHM": 1.0, "KOHM": 1e3}
                    if unit.upper() not in factors:
                        raise common.CannotRun(f"{path}: unknown resistance unit {unit}")
                    res_scale = float(value) * factors[unit.upper()]
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*D_NET":
                    close()
                    fields = line.split()
                    if len(fields) != 3:
                        raise common.CannotRun(f"{path}: unparsed line '{line.strip()[:60]}'")
                    net = common.unescape(names.get(fields[1], fields[1]))
                    result.caps[net] = float(fields[2])
                    result.resistance[net] = 0.0
                    result.resistors[net] = 0
                    nodes = set()
                    section = None
                elif word == "*RES":
                    section = "res"
                elif word in ("*CONN", "*CAP", "*INDUC", "*END", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif section == "map":
                    fields = line.split()
                    if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                        names[fields[0]] = fields[1]
                    else:
                        section = None
            elif section == "res" and line.strip():
                fields = line.split()
                try:
                    value = float(fields[3])
                except (IndexError, ValueError):
                    value = None
                if value is None or len(fields) != 4:
                    raise common.CannotRun(f"{path}:{number}: unparsed resistor '{line.strip()[:60]}'")
                result.resistance[net] += value
                result.resistors[net] += 1
                nodes.update(fields[1:3])
    close()
    if cap_scale is None or res_scale is None or not result.caps:
        raise common.CannotRun(f"{path}: no *C_UNIT, no *R_UNIT or no *D_NET")
    result.caps = {net: cap * cap_scale for net, cap in result.caps.items()}
    result.resistance = {net: value * res_scale for net, value in result.resistance.items()}
    return result


# ---------------------------------------------------------------- fit
def invert(matrix, reason):
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    scale = [abs(matrix[i][i]) or 1.0 for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        if abs(work[pivot][column]) < 1e-9 * scale[column]:
            raise common.CannotRun(reason)
        work[column], work[pivot] = work[pivot], work[column]
        divisor = work[column][column]
        work[column] = [value / divisor for value in work[column]]
        for r in range(size):
            if r != column and work[r][column]:
                factor = work[r][column]
                work[r] = [a - factor * b for a, b in zip(work[r], work[column])]
    return [row[size:] for row in work]


def least_squares(rows, targets, reason):
    """Fitted values of rows x = targets, their standard errors and the share of spread explained.

    The standard errors are the sandwich form, which holds when the scatter
    grows with the size of the net, as it does here.
    """
    size = len(rows[0])
    normal = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for row, target in zip(rows, targets):
        present = [i for i in range(size) if row[i]]
        for i in present:
            moment[i] += row[i] * target
            for j in present:
                normal[i][j] += row[i] * row[j]
    inverse = invert(normal, reason)
    values = [sum(inverse[i][j] * moment[j] for j in range(size)) for i in range(size)]

    meat = [[0.0] * size for _ in range(size)]
    residual_sum = 0.0
    for row, target in zip(rows, targets):
        residual = target - sum(a * b for a, b in zip(row, values))
        residual_sum += residual ** 2
        present = [i for i in range(size) if row[i]]
        for i in present:
            for j in present:
                meat[i][j] += residual ** 2 * row[i] * row[j]
    errors = []
    for i in range(size):
        left = [sum(inverse[i][k] * meat[k][j] for k in range(size)) for j in range(size)]
        errors.append(math.sqrt(max(0.0, sum(left[j] * inverse[j][i] for j in range(size)))))

    mean = sum(targets) / len(targets)
    spread = sum((target - mean) ** 2 for target in targets) or 1.0
    return values, errors, 100.0 * (1.0 - residual_sum / spread)


# ---------------------------------------------------------------- documents
# Inputs are named by content, so that a rebuild of the same layout writes
# the same document. Every extraction stamps its SPEF with a new *DATE line,
# so that line is left out of the SPEF's digest.
def content_digest(path, skipped=None):
    """First 12 hex digits of a file's SHA-256, less the lines that start with skipped."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if skipped is None or not line.startswith(skipped):
                digest.update(line)
    return digest.hexdigest()[:12]


def provenance(def_file, spef_file, table_file):
    return [("Routed layout", def_file, f"SHA-256 {content_digest(def_file)}"),
            ("Extraction", spef_file, f"SHA-256 {content_digest(spef_file, b'*DATE')} without *DATE"),
            ("Layer table", table_file, f"SHA-256 {content_digest(table_file)}")]


def rst_table(header, rows, units=None):
    heads = [header] + ([units] if units else [])
    cells = heads + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule] + [" ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip()
                      for head in heads] + [rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_doc(path, arguments, results, via_results, sources, spef_kind, counts):
    wrap = textwrap.TextWrapper(width=78, break_on_hyphens=False)
    title = arguments.title
    layer_rc = arguments.layer_rc
    summary = ", ".join(f"{name} ({version})" for _, name, version in sources)
    lines = [f".. Generated by checks/wire_cap_correlation.py from {summary}.",
             f"   Edits are lost: renew it with 'make {arguments.make_target}'.",
             "",
             "=" * max(33, len(title)),
             title,
             "=" * max(33, len(title)),
             "",
             ".. sectnum::",
             "",
             "Run",
             "===",
             ""]
    run = f" for run {arguments.run}" if arguments.run else ""
    lines += wrap.wrap(f"The correlation below was computed{run} from the files in the table. The "
                       f"extraction is {spef_kind}.")
    lines.append("")
    lines += rst_table(("Input", "File", "Version"), [list(row) for row in sources])

    lines += ["", "Method", "======", ""]
    lines += wrap.wrap("Each routed signal net contributes its routed length on every layer, from the "
                       "DEF, and its total extracted capacitance (ground and coupling), from the SPEF. "
                       "Clock and supply nets are left out. A least-squares fit over all nets gives one "
                       "capacitance per um for each signal layer, with no separate term for vias, "
                       "because the estimate before routing has none either. The table value in "
                       f"{layer_rc} must lie within {LIMIT_PCT:g}% of the fitted value "
                       "on every signal layer.")
    lines.append("")
    lines += wrap.wrap("Resistance is fitted to the same nets. A net's extracted resistance is the sum of "
                       "its SPEF resistors, which series reduction in the extraction leaves unchanged. "
                       "Each via is charged at its cut layer's value in via_rc_table (a via of n cuts at "
                       "1/n of it), and the rest is fitted against the routed lengths, which gives one "
                       "resistance per um for each signal layer. The via values are held, not fitted, "
                       "because the estimates charge vias at these same values, so the wire values must "
                       "match the extraction together with them. Via counts also follow the pin count "
                       "and the layers used, so a free via term trades resistance with the wires and "
                       "leaves the fit less well conditioned. A fit with the vias free is given as a "
                       "cross-check in section 4.")
    lines.append("")
    lines += wrap.wrap("Three kinds of net are left out of the resistance fit. A net with a non-default "
                       "rule has wider wires. A net whose resistors close a loop has a sum that is not "
                       "its wire resistance. A net that extracts to less than its own vias has been "
                       "shorted or merged by the extraction. A routed net with no resistor at all stops "
                       "the check. The resistance error has no limit in the specification and is "
                       "reported as measured.")
    lines.append("")
    lines += wrap.wrap(f"A fitted resistance is quoted with {SPREAD_ERRORS:g} standard errors, taken in the "
                       "form that allows the scatter to grow with net size. The proposed table "
                       "(make layer-rc-proposal) keeps a table resistance that lies within this "
                       "uncertainty and otherwise takes the fit, rounded to 0.1 ohm/um.")

    lines += ["", "Correlation", "===========", ""]
    left_out = [f"{count} {reason}" for count, reason in ((counts["rule"], "with a non-default rule"),
                                                          (counts["loops"], "with a loop"),
                                                          (counts["short"], "below their own vias"))
                if count]
    left_out = f"{', '.join(left_out)} left out" if left_out else "none left out"
    lines += wrap.wrap(f"The capacitance fit over {counts['cap_nets']} signal nets "
                       f"({counts['clock_nets']} clock nets left out) explains {counts['cap_explained']:.1f}% "
                       f"of the spread of net capacitance. The resistance fit over {counts['res_nets']} of "
                       f"them ({left_out}) explains {counts['res_explained']:.2f}% of the spread of net "
                       "resistance. Each error is the table value's departure from the fitted value. The "
                       "table below gives both fits per layer, and its verdict is on capacitance alone.")
    lines.append("")
    lines += rst_table(("Layer", "C table", "C fit", "C error", "Verdict",
                        "R table", "R fit", "R error", "Nets", "Wire"),
                       [[row["layer"], f"{row['c_table']:.3f}", f"{row['c_fit']:.4f}", f"{row['c_error']:+.1f}",
                         "pass" if abs(row["c_error"]) <= LIMIT_PCT else "fail",
                         f"{row['r_table']:.1f}", f"{row['r_fit']:.2f} ± {row['r_spread']:.2f}",
                         f"{row['r_error']:+.1f}", str(row["nets"]), f"{row['length']:.0f}"]
                        for row in results],
                       ["", "fF/um", "fF/um", "%", "", "ohm/um", "ohm/um", "%", "", "um"])

    lines += ["", "Via cross-check", "===============", ""]
    if via_results:
        lines += wrap.wrap("With the via resistance fitted beside the wires, over the same nets, the cut "
                           "layers read as in the table. A fitted via value also takes up the wire ends "
                           "that meet at the via.")
        lines.append("")
        lines += rst_table(("Cut", "Table", "Fit", "Error", "Cuts"),
                           [[cut, f"{table:.1f}", f"{fitted:.2f} ± {spread:.2f}",
                             f"{100.0 * (table - fitted) / fitted:+.1f}", f"{count:.0f}"]
                            for cut, table, fitted, spread, count in via_results],
                           ["", "ohm", "ohm", "%", ""])
    else:
        lines += wrap.wrap("The via resistance cannot be fitted apart from the wires on this layout, so "
                           "no cross-check was made.")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


def print_table(table, proposed):
    print("# Proposed layer_rc_table with the fitted signal-layer resistance and capacitance")
    print("set layer_rc_table {")
    for layer, (resistance, capacitance) in table.items():
        resistance, capacitance = proposed.get(layer, (resistance, capacitance))
        print(f"  {layer:<3} {resistance / 1e3:<8.4f} {capacitance:.3f}")
    print("}")


# ---------------------------------------------------------------- judgement
def measure(check, arguments):
    table = layer_table(arguments.layer_rc)
    vias = via_table(arguments.layer_rc)
    layers = signal_layers(arguments.setup, table)
    spef_path, spef_kind = choose_spef(arguments)
    spef_kind = arguments.spef_kind or spef_kind
    def_text = common.read_text(common.require(arguments.def_file))
    routed = routed_nets(def_text, arguments.def_file, table)
    lengths = routed.lengths
    cuts = via_cuts(def_text, arguments, routed, vias)
    extracted = extraction(spef_path)
    caps = extracted.caps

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
    check.note(f"extraction: {spef_kind}")

    # capacitance
    rows = [[lengths[net].get(layer, 0.0) for layer in fit_layers] for net in nets]
    targets = [caps[net] for net in nets]
    values, _, cap_explained = least_squares(rows, targets, "the layers' lengths are not independent, no fit")
    cap_fitted = dict(zip(fit_layers, values))
    check.note(f"the fit explains {cap_explained:.1f}% of the spread of net capacitance")

    # resistance, vias held at the table
    bare = [net for net in nets if not extracted.resistors[net]]
    if bare:
        raise common.CannotRun(f"{len(bare)} routed nets have no resistor in {spef_path} "
                               f"(first {', '.join(bare[:3])})")

    def via_resistance(net):
        return sum(vias[cut] * count for cut, count in cuts[net].items())

    rule = [net for net in nets if net in routed.rule_nets]
    loops = [net for net in nets if net in extracted.loops and net not in routed.rule_nets]
    short = [net for net in nets if net not in routed.rule_nets and net not in extracted.loops
             and extracted.resistance[net] < via_resistance(net)]
    left_out = set(rule) | set(loops) | set(short)
    res_nets = [net for net in nets if net not in left_out]
    for count, reason in ((len(rule), "with a non-default rule"),
                          (len(loops), "whose resistors close a loop"),
                          (len(short), "extracted below the resistance of their own vias")):
        if count:
            check.note(f"left out of the resistance fit: {count} nets {reason}")
    if not res_nets:
        raise common.CannotRun("no net is left for the resistance fit")
    res_layers = [layer for layer in fit_layers if any(lengths[net].get(layer) for net in res_nets)]
    if res_layers != fit_layers:
        raise common.CannotRun(f"no net is left for the resistance fit on "
                               f"{', '.join(sorted(set(fit_layers) - set(res_layers)))}")
    res_rows = [[lengths[net].get(layer, 0.0) for layer in fit_layers] for net in res_nets]
    res_targets = [extracted.resistance[net] - via_resistance(net) for net in res_nets]
    values, errors, res_explained = least_squares(res_rows, res_targets,
                                                  "the layers' lengths are not independent, no resistance fit")
    res_fitted = dict(zip(fit_layers, values))
    res_spread = {layer: SPREAD_ERRORS * error for layer, error in zip(fit_layers, errors)}
    check.note(f"the resistance fit over {len(res_nets)} nets explains {res_explained:.2f}% "
               f"of the spread of net resistance")

    # vias free, as a cross-check only
    cut_layers = [cut for cut in vias if any(cuts[net].get(cut) for net in res_nets)]
    via_results = []
    try:
        values, errors, _ = least_squares([row + [cuts[net].get(cut, 0.0) for cut in cut_layers]
                                           for row, net in zip(res_rows, res_nets)],
                                          [extracted.resistance[net] for net in res_nets], "")
        for index, cut in enumerate(cut_layers, len(fit_layers)):
            count = sum(cuts[net].get(cut, 0.0) for net in res_nets)
            via_results.append((cut, vias[cut], values[index], SPREAD_ERRORS * errors[index], count))
            check.note(f"with vias fitted too, {cut} reads {values[index]:.2f} +/- "
                       f"{SPREAD_ERRORS * errors[index]:.2f} ohm a cut against the table's {vias[cut]:.1f}")
    except common.CannotRun:
        check.note("the via resistance cannot be fitted apart from the wires on this layout")

    files = [arguments.def_file, spef_path, arguments.layer_rc]
    results = []
    proposed = {}
    for index, layer in enumerate(fit_layers):
        length = sum(row[index] for row in rows)
        count = sum(1 for row in rows if row[index] > 0.0)
        c_table = table[layer][1]
        c_error = 100.0 * (c_table - cap_fitted[layer]) / cap_fitted[layer]
        r_table = table[layer][0]
        r_error = 100.0 * (r_table - res_fitted[layer]) / res_fitted[layer]
        results.append({"layer": layer, "c_table": c_table, "c_fit": cap_fitted[layer], "c_error": c_error,
                        "r_table": r_table, "r_fit": res_fitted[layer], "r_spread": res_spread[layer],
                        "r_error": r_error, "nets": count, "length": length})
        check.figure(f"wire_cap_error_{layer}_pct", f"{c_error:+.1f}",
                     f"table {c_table:.3f} fF/um against fitted {cap_fitted[layer]:.4f} fF/um "
                     f"over {count} nets, {length:.0f} um", files)
        check.figure(f"wire_res_error_{layer}_pct", f"{r_error:+.1f}",
                     f"table {r_table:.1f} ohm/um against fitted {res_fitted[layer]:.2f} +/- "
                     f"{res_spread[layer]:.2f} ohm/um, no limit", files)
        if abs(c_error) > LIMIT_PCT:
            check.miss(f"{layer} table value {c_table:.3f} fF/um is {c_error:+.1f}% from the fitted "
                       f"{cap_fitted[layer]:.4f} fF/um")
        resistance = r_table
        if abs(r_table - res_fitted[layer]) > res_spread[layer]:
            resistance = round(res_fitted[layer], 1)
        proposed[layer] = (resistance, cap_fitted[layer])

    if arguments.doc:
        counts = {"cap_nets": len(nets), "clock_nets": routed.clock_nets, "cap_explained": cap_explained,
                  "res_nets": len(res_nets), "rule": len(rule), "loops": len(loops), "short": len(short),
                  "res_explained": res_explained}
        write_doc(arguments.doc, arguments, results, via_results,
                  provenance(arguments.def_file, spef_path, arguments.layer_rc),
                  spef_kind, counts)
        check.note(f"correlation table written to {arguments.doc}")
    if arguments.write_table:
        print_table(table, proposed)


if __name__ == "__main__":
    main()
