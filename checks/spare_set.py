#!/usr/bin/env python3
# ============================================================================
# spare_set.py : spare cell clusters, ties, chains and clocks of a layout
# ============================================================================

import argparse
import fnmatch
import math
import re
import statistics

import common

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DLL|DHL)")
ROTATED = {"E", "W", "FE", "FW"}
TIE_ROLES = ("tielo", "tiehi")
# Flop inputs that the scan and clock rules judge
FLOP_PINS = ("SI", "SE", "CLK")

# Failures named in full on a rule line, the rest counted
SHOWN = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--setup", required=True, help="setup.tcl of the level, with spare_cells")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--used", action="store_true",
                        help="list the spares that an ECO connected and judge the rest")
    arguments = parser.parse_args()
    common.run("spare_set", lambda check: measure(check, arguments))


# ---------------------------------------------------------------- settings
def braced_setting(texts, name):
    for path, text in reversed(texts):
        match = re.search(rf"^\s*set\s+{re.escape(name)}\s+\{{", text, re.M)
        if not match:
            continue
        depth, index = 1, match.end()
        while depth:
            if index == len(text):
                raise common.CannotRun(f"{path}: {name} has no closing brace")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        return text[match.end():index - 1], path
    raise common.CannotRun(f"no setup file sets {name}")


def tcl_words(text, where):
    words = re.findall(r"\{[^{}]*\}|[^\s{}]+", text)
    if re.sub(r"\{[^{}]*\}|[^\s{}]+", "", text).strip():
        raise common.CannotRun(f"{where}: unparsed list '{text.strip()[:60]}'")
    return [word[1:-1] if word.startswith("{") else word for word in words]


def spare_cells(texts):
    """(master, role, {pin: level}) for each cell of a cluster."""
    body, path = braced_setting(texts, "spare_cells")
    words = tcl_words(body, f"{path} spare_cells")
    if not words or len(words) % 3:
        raise common.CannotRun(f"{path}: spare_cells is not a list of master, role and levels")
    cells = []
    for master, role, levels in zip(words[0::3], words[1::3], words[2::3]):
        pairs = tcl_words(levels, f"{path} spare_cells {role}")
        if len(pairs) % 2 or any(level not in ("0", "1") for level in pairs[1::2]):
            raise common.CannotRun(f"{path}: levels of {role} are not pin and 0 or 1 pairs")
        cells.append((master, role, {pin: int(level) for pin, level in zip(pairs[0::2], pairs[1::2])}))
    roles = [role for _, role, _ in cells]
    if len(set(roles)) != len(roles) or set(roles) & set(TIE_ROLES):
        raise common.CannotRun(f"{path}: spare_cells repeats a role or uses a tie's role")
    return cells


# ---------------------------------------------------------------- LEF pins
def lef_pin_directions(paths):
    directions = {}
    for path in paths:
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", common.read_text(path), re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if not direction:
                    raise common.CannotRun(f"{path}: pin {pin.group(1)} of {macro.group(1)} has no DIRECTION")
                pins[pin.group(1)] = direction.group(1)
            directions[macro.group(1)] = pins
    return directions


# ---------------------------------------------------------------- DEF
class Layout:
    def __init__(self, path, macros, directions, sites):
        text = common.read_text(common.require(path))
        self.path = path
        self.directions = directions
        self.dbu = common.def_units(text, path)
        self.core = common.def_core_box(text, path, sites)
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not design:
            raise common.CannotRun(f"{path}: no DESIGN line")
        self.design = design.group(1)
        self.text = text
        self.read_components(macros)
        self.read_pins()
        self.read_nets(directions)

    def read_components(self, macros):
        count, body = common.def_section(self.text, "COMPONENTS", self.path)
        self.master = {}
        self.box = {}
        for statement in common.def_statements(body):
            head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not head:
                raise common.CannotRun(f"{self.path}: unparsed component '{statement[:60]}'")
            name, master = common.unescape(head.group(1)), head.group(2)
            if not place:
                raise common.CannotRun(f"{self.path}: component {name} is not placed")
            if master not in macros:
                raise common.CannotRun(f"{self.path}: master {master} of {name} is in no LEF")
            width, height, _ = macros[master]
            if place.group(3) in ROTATED:
                width, height = height, width
            x, y = int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu
            self.master[name] = master
            self.box[name] = (x, y, x + width, y + height)
        if len(self.master) != count:
            raise common.CannotRun(f"{self.path}: COMPONENTS says {count}, {len(self.master)} read")

    def read_pins(self):
        count, body = common.def_section(self.text, "PINS", self.path)
        self.ports = {}
        for statement in common.def_statements(body):
            head = re.match(r"-\s+(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            if not head or not direction:
                raise common.CannotRun(f"{self.path}: unparsed pin '{statement[:60]}'")
            self.ports[common.unescape(head.group(1))] = direction.group(1)
        if len(self.ports) != count:
            raise common.CannotRun(f"{self.path}: PINS says {count}, {len(self.ports)} read")

    def read_nets(self, directions):
        count, body = common.def_section(self.text, "NETS", self.path)
        self.net_of = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        nets = 0
        for statement in common.def_statements(body):
            head = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0]
            name = re.match(r"-\s+(\S+)(.*)$", head, re.S)
            if not name or connection.sub("", name.group(2)).strip():
                raise common.CannotRun(f"{self.path}: unparsed net '{statement[:60]}'")
            net = common.unescape(name.group(1))
            nets += 1
            for inst, pin in connection.findall(name.group(2)):
                if inst == "PIN":
                    port = common.unescape(pin)
                    kind = {"INPUT": "out", "OUTPUT": "in"}.get(self.ports.get(port), "both")
                    end = (None, port)
                else:
                    inst = common.unescape(inst)
                    if inst not in self.master:
                        raise common.CannotRun(f"{self.path}: net {net} names no component {inst}")
                    pins = directions.get(self.master[inst], {})
                    if pin not in pins:
                        raise common.CannotRun(f"{self.path}: {self.master[inst]} has no pin {pin} ({inst})")
                    kind = {"OUTPUT": "out", "INPUT": "in"}.get(pins[pin], "both")
                    self.net_of[(inst, pin)] = net
                    self.pins.setdefault(inst, {})[pin] = net
                    end = (inst, pin)
                if kind in ("out", "both"):
                    self.drivers.setdefault(net, []).append(end)
                if kind in ("in", "both"):
                    self.loads.setdefault(net, []).append(end)
        if nets != count:
            raise common.CannotRun(f"{self.path}: NETS says {count}, {nets} read")
        del self.text

    def centre(self, name):
        x0, y0, x1, y1 = self.box[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def area(self, name):
        x0, y0, x1, y1 = self.box[name]
        return (x1 - x0) * (y1 - y0)

    def passes(self, inst, pin, lockups=(), inverters=True):
        """Input pin of a buffer, inverter or lock-up latch, and the output net it passes to."""
        master = self.master[inst]
        if pin == "A" and (BUFFER.match(master) or inverters and INVERTER.match(master)):
            return self.net_of.get((inst, "Y"))
        if pin == "D" and inst in lockups:
            return self.net_of.get((inst, "Q"))
        return None

    def trace_back(self, net, lockups=(), inverters=True, gates=False):
        """Driver of a net through buffers and inverters, and through the given
        lock-up latches and clock gates: ('port', name), ('cell', inst, pin) or a reason."""
        seen = set()
        while True:
            if net in seen:
                return ("loop", net)
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("drivers", net, len(drivers))
            inst, pin = drivers[0]
            if inst is None:
                return ("port", pin)
            master = self.master[inst]
            if pin == "Y" and (BUFFER.match(master) or inverters and INVERTER.match(master)):
                through = "A"
            elif pin == "Q" and inst in lockups:
                through = "D"
            elif pin == "GCLK" and gates and CLOCK_GATE.match(master):
                through = "CLK"
            else:
                return ("cell", inst, pin)
            net = self.net_of.get((inst, through))
            if net is None:
                return ("open", inst)

    def trace_forward(self, net, lockups=(), inverters=True):
        """Loads that a net reaches through buffers, inverters and the given
        lock-up latches, as (inst, pin) or (None, port)."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                onward = self.passes(inst, pin, lockups, inverters) if inst is not None else None
                if onward:
                    stack.append(onward)
                else:
                    found.append((inst, pin))
        return found

    def lockup_latches(self, cell, clocks):
        """Lock-up latches that the chains pass through, and why each other latch
        is not passed. A lock-up latch is of the level's cell, with D from a scan
        flop's QN through buffers and inverters, Q on to one scan flop's SI
        through buffers and CLK on the launching flop's leaf net itself, where
        the flow puts it. A latch on another leaf of the same clock is skewed
        against the launching flop and does not hold the link."""
        passed = set()
        refused = {}
        for inst, master in self.master.items():
            if not LATCH.match(master):
                continue
            pins = self.pins.get(inst, {})
            source = self.trace_back(pins["D"]) if "D" in pins else ("open", inst)
            loads = self.trace_forward(pins["Q"], inverters=False) if "Q" in pins else []
            clock = self.trace_back(pins["CLK"], gates=True) if "CLK" in pins else ("open", inst)
            if not cell:
                refused[inst] = "the level sets no scan_lockup_cell"
            elif master != cell:
                refused[inst] = f"{master}, not the lock-up cell {cell}"
            elif not (clock[0] == "port" and clock[1] in clocks):
                refused[inst] = f"CLK from {describe(clock)}, no block clock"
            elif not (source[0] == "cell" and source[2] == "QN" and SCAN_FLOP.match(self.master[source[1]])):
                refused[inst] = f"D from {describe(source)}"
            elif pins["CLK"] != self.net_of.get((source[1], "CLK")):
                refused[inst] = (f"CLK on {pins['CLK']}, not on the leaf "
                                 f"{self.net_of.get((source[1], 'CLK'))} of the launching flop {source[1]}")
            elif len(loads) != 1 or not (loads[0][0] is not None and loads[0][1] == "SI"
                                         and SCAN_FLOP.match(self.master[loads[0][0]])):
                refused[inst] = f"Q reaches {listed([end_name(end) for end in loads]) or 'nothing'}"
            else:
                passed.add(inst)
        return passed, refused


def describe(end):
    if end[0] == "port":
        return f"port {end[1]}"
    if end[0] == "cell":
        return f"{end[1]}/{end[2]}"
    if end[0] == "drivers":
        return f"net {end[1]} with {end[2]} drivers"
    return f"{end[0]} at {end[1]}"


def listed(items):
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# ---------------------------------------------------------------- netlist
def netlist_spares(path, top):
    text = common.read_text(common.require(path))
    body = common.netlist_module(text, top, path)
    instances, _ = common.netlist_instances(body, path)
    spares = {}
    for master, name, pins in instances:
        if name.startswith("spare_"):
            spares[name] = (master, {pin: net for pin, net in pins.items() if net})
    return spares


# ---------------------------------------------------------------- measure
def measure(check, arguments):
    settings, texts = common.level_settings(arguments.setup)
    cells = spare_cells(texts)
    pitch = [float(value) for value in common.setting(settings, "spare_pitch", arguments.setup).split()]
    if len(pitch) != 2:
        raise common.CannotRun(f"{arguments.setup}: spare_pitch is not an x and y pitch")
    max_distance = float(common.setting(settings, "spare_max_distance", arguments.setup))
    exempt = common.setting(settings, "spare_distance_exempt", arguments.setup).split()
    clocks = common.setting(settings, "block_clocks", arguments.setup).split()
    lockup_cell = settings.get("scan_lockup_cell", "").strip('"')
    if lockup_cell and not LATCH.match(lockup_cell):
        raise common.CannotRun(f"{arguments.setup}: scan_lockup_cell {lockup_cell} is no latch")
    minimum_flops = {}
    for name, value in settings.items():
        match = re.fullmatch(r"spare_min_flops\((\w+)\)", name)
        if match:
            minimum_flops[match.group(1)] = int(value)
    for clock in minimum_flops:
        if clock not in clocks:
            raise common.CannotRun(f"{arguments.setup}: spare_min_flops names {clock}, not in block_clocks")

    tech = common.tcl_settings(common.require(arguments.tech))
    tie_master = {}
    for role, name in zip(TIE_ROLES, ("tech_tie_low", "tech_tie_high")):
        words = common.setting(tech, name, arguments.tech).split()
        if len(words) != 2:
            raise common.CannotRun(f"{arguments.tech}: {name} is not a master and its pin")
        tie_master[role] = tuple(words)
    fill = set(common.setting(tech, "tech_fill_cells", arguments.tech).split())
    tap = common.setting(tech, "tech_tap_cell", arguments.tech)
    lefs = common.lef_files(arguments.tech)
    macros = common.lef_macros(lefs)
    if lockup_cell and lockup_cell not in macros:
        raise common.CannotRun(f"{arguments.setup}: scan_lockup_cell {lockup_cell} is in no LEF")
    layout = Layout(arguments.def_file, macros, lef_pin_directions(lefs), common.lef_sites(lefs))
    lockups, refused = layout.lockup_latches(lockup_cell, clocks)
    files = [arguments.def_file, arguments.netlist, arguments.setup, arguments.tech]

    # a latch left out of the chains is named with its reason
    def refusal(inst):
        return f" ({refused[inst]})" if inst in refused else ""

    # ---------------------------------------------------------------- cells by kind
    kinds = {}
    for name, master in layout.master.items():
        kind = macros[master][2]
        if name.startswith("spare_"):
            kinds[name] = "spare"
        elif kind.startswith("BLOCK"):
            kinds[name] = "macro"
        elif master in fill or kind == "CORE SPACER":
            kinds[name] = "fill"
        elif master == tap or kind == "CORE WELLTAP":
            kinds[name] = "tap"
        elif kind in ("CORE TIEHIGH", "CORE TIELOW"):
            kinds[name] = "tie"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt):
            kinds[name] = "inserted"
        else:
            kinds[name] = "logic"
    area = {}
    for name, kind in kinds.items():
        area[kind] = area.get(kind, 0.0) + layout.area(name)
    if not area.get("logic"):
        raise common.CannotRun(f"{arguments.def_file} has no logic cells")

    # ---------------------------------------------------------------- clusters
    role_of = {role: (master, levels) for master, role, levels in cells}
    clusters = {}
    strays = []
    for name in sorted(name for name, kind in kinds.items() if kind == "spare"):
        match = SPARE_NAME.match(name)
        if not match or (match.group(2) not in role_of and match.group(2) not in TIE_ROLES):
            strays.append(name)
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    centres = {cluster: cluster_centre(layout, members.values()) for cluster, members in clusters.items()}

    # ---------------------------------------------------------------- use by an ECO
    # A spare is used when an input no longer sits alone on its cluster's tie
    # of its level, or an output drives anything but the scan path.
    inputs_off = {}
    outputs_on = {}
    for cluster, members in clusters.items():
        for role, name in members.items():
            if role in TIE_ROLES:
                continue
            levels = role_of[role][1]
            for pin, direction in sorted(layout.directions[layout.master[name]].items()):
                if direction == "INPUT" and pin not in levels and pin not in FLOP_PINS \
                        and (name, pin) not in layout.net_of:
                    inputs_off.setdefault(name, []).append(f"{pin} floats, no level in spare_cells")
            for pin, level in levels.items():
                tie = members.get(TIE_ROLES[level])
                net = layout.net_of.get((name, pin))
                drivers = layout.drivers.get(net, []) if net else []
                if net is None:
                    inputs_off.setdefault(name, []).append(f"{pin} open")
                elif not tie or drivers != [(tie, tie_master[TIE_ROLES[level]][1])]:
                    sources = ", ".join(end_name(end) for end in drivers) or "nothing"
                    inputs_off.setdefault(name, []).append(f"{pin} on {net} from {sources}, not {TIE_ROLES[level]}")
            for pin, direction in sorted(layout.directions[layout.master[name]].items()):
                net = layout.net_of.get((name, pin))
                if direction != "OUTPUT" or not net:
                    continue
                loads = [end for end in layout.trace_forward(net, lockups) if not scan_load(layout, end)]
                if loads:
                    reached = listed([end_name(end) + refusal(end[0]) for end in loads])
                    outputs_on.setdefault(name, []).append(f"{pin} reaches {reached}")
    usage = {name: inputs_off.get(name, []) + outputs_on.get(name, []) for name in set(inputs_off) | set(outputs_on)}

    # ---------------------------------------------------------------- table
    print(f"spare set of {arguments.def_file}")
    print(f"  {'role':<8} {'master':<24} {'cells':>6}")
    counts = {}
    for members in clusters.values():
        for role, name in members.items():
            counts[(role, layout.master[name])] = counts.get((role, layout.master[name]), 0) + 1
    order = [role for _, role, _ in cells] + list(TIE_ROLES)
    for (role, master), count in sorted(counts.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        print(f"  {role:<8} {master:<24} {count:>6}")
    for name in strays:
        print(f"  {'?':<8} {layout.master[name]:<24} {1:>6}  {name}")

    flop_roles = [role for master, role, _ in cells if SCAN_FLOP.match(master)]
    flops = sorted(members[role] for members in clusters.values() for role in flop_roles if role in members)
    clock_of = {}
    clock_misses = []
    for name in flops:
        net = layout.net_of.get((name, "CLK"))
        end = layout.trace_back(net) if net else ("open", name)
        if end[0] == "port" and end[1] in clocks:
            clock_of[name] = end[1]
        else:
            clock_misses.append(f"{name} CLK reaches {describe(end)}")
    by_clock = {clock: sum(1 for value in clock_of.values() if value == clock) for clock in clocks}
    print("  flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in by_clock.items())
          + (f", {len(clock_misses)} on no free-running leaf" if clock_misses else ""))

    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = core_area - area.get("macro", 0.0)
    placed = area.get("logic", 0.0) + area.get("inserted", 0.0) + area.get("tie", 0.0) + area.get("tap", 0.0)
    spare_area = area.get("spare", 0.0)
    share = 100.0 * spare_area / area["logic"]
    print(f"  spare area: {spare_area:.1f} um2, {share:.2f}% of the logic cells' {area['logic']:.1f} um2")
    print(f"  placed density: {100.0 * (placed + spare_area) / cell_area:.2f}% with spares, "
          f"{100.0 * placed / cell_area:.2f}% without (logic, inserted buffers, tie and tap cells over the core less macros, "
          f"{cell_area:.1f} um2)")
    print(f"  clusters: {len(clusters)}")
    if lockup_cell and (lockups or refused):
        print(f"  latches: {len(lockups)} passed as lock-up latches of {lockup_cell} on shift links, "
              f"{len(refused)} not passed")
    elif refused:
        print(f"  latches: {len(refused)}, none passed, as the level sets no scan_lockup_cell")
    check.figure("spare_clusters", len(clusters), f"clusters of {len(cells)} spares and two ties", files)
    check.figure("spare_area_pct", f"{share:.2f}", f"{spare_area:.1f} um2 of spares over "
                 f"{area['logic']:.1f} um2 of logic cells", files)

    used = set(usage) if arguments.used else set()
    if arguments.used:
        print(f"  used spares: {len(used)}")
        for name in sorted(used):
            print(f"    {name:<20} {layout.master[name]:<24} {'; '.join(usage[name])}")

    # ---------------------------------------------------------------- rules
    def verdict(rule, misses, figures):
        if misses:
            print(f"FAIL  {rule:<16} {figures}; {listed(misses)}")
            check.miss(rule)
        else:
            print(f"PASS  {rule:<16} {figures}")

    # roles and masters
    misses = [f"{name} is no spare_<cluster>_<role>" for name in strays]
    if not clusters:
        misses.append("no spare clusters")
    for cluster, members in sorted(clusters.items()):
        for role in order:
            name = members.get(role)
            expected = role_of[role][0] if role in role_of else tie_master[role][0]
            if name is None:
                misses.append(f"cluster {cluster} has no {role}")
            elif layout.master[name] != expected:
                misses.append(f"{name} is {layout.master[name]}, not {expected}")
    verdict("cluster_roles", misses, f"{len(clusters)} clusters, {len(order)} roles each")

    # cells near their cluster's centre
    reach = min(pitch) / 2
    farthest = (0.0, None)
    misses = []
    for cluster, members in sorted(clusters.items()):
        for name in members.values():
            x, y = layout.centre(name)
            distance = math.hypot(x - centres[cluster][0], y - centres[cluster][1])
            farthest = max(farthest, (distance, name))
            if distance > reach:
                misses.append(f"{name} {distance:.1f} um from its cluster's centre")
    verdict("cluster_spread", misses, f"farthest {farthest[1]} at {farthest[0]:.1f} um from its cluster's "
            f"centre (limit {reach:.1f}, half the smaller spare_pitch)")

    # ties and open outputs
    misses = [f"{name} {reason}" for name in sorted(inputs_off) if name not in used for reason in inputs_off[name]]
    tied = sum(len(role_of[role][1]) for members in clusters.values() for role in members if role in role_of)
    verdict("tie_inputs", misses, f"{tied} tied inputs" + (f", {len(used)} used spares left out" if used else ""))

    misses = [f"{name} {reason}" for name in sorted(outputs_on) if name not in used for reason in outputs_on[name]]
    gates = sum(1 for members in clusters.values() for role in members if role not in TIE_ROLES)
    verdict("open_outputs", misses, f"{gates} spares, outputs open or on the scan path alone"
            + (f", {len(used)} used spares left out" if used else ""))

    # scan chains
    misses = []
    for name in flops:
        net = layout.net_of.get((name, "SI"))
        end = layout.trace_back(net, lockups) if net else ("open", name)
        if not (end[0] == "port" and end[1].startswith("scan_in")
                or end[0] == "cell" and SCAN_FLOP.match(layout.master[end[1]]) and end[2] == "QN"):
            misses.append(f"{name} SI from {describe(end)}" + (refusal(end[1]) if end[0] == "cell" else ""))
        net = layout.net_of.get((name, "SE"))
        end = layout.trace_back(net) if net else ("open", name)
        if end != ("port", "scan_en"):
            misses.append(f"{name} SE from {describe(end)}")
        net = layout.net_of.get((name, "QN"))
        if not net or not any(scan_load(layout, end) for end in layout.trace_forward(net, lockups)):
            misses.append(f"{name} QN reaches no scan input or scan_out")
    verdict("scan_chain", misses, f"{len(flops)} spare flops, SI from a scan flop's QN or scan_in, "
            f"SE from scan_en, QN on to the chain" + (", through lock-up latches" if lockups else ""))

    # free-running clocks
    misses = list(clock_misses)
    for clock, minimum in sorted(minimum_flops.items()):
        if by_clock[clock] < minimum:
            misses.append(f"{by_clock[clock]} flops on {clock}, fewer than {minimum}")
    floors = ", ".join(f"{clock} {by_clock[clock]} (at least {minimum_flops.get(clock, 0)})" for clock in clocks)
    verdict("clock_leaf", misses, f"free-running leaves: {floors}")

    # distance from every logic cell
    worst = (0.0, None, None)
    logic = [name for name, kind in kinds.items() if kind == "logic"]
    points = list(centres.items())
    beyond = 0
    for name in logic if points else []:
        x, y = layout.centre(name)
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in points)
        worst = max(worst, (distance, name, cluster))
        beyond += distance > max_distance
    if points:
        x, y = layout.centre(worst[1])
        figures = (f"worst {worst[1]} at ({x:.2f}, {y:.2f}) um, {worst[0]:.2f} um from cluster {worst[2]}, "
                   f"{beyond} of {len(logic)} logic cells over the limit of {max_distance:g}")
        misses = [f"{worst[1]} {worst[0]:.2f} um from the nearest cluster"] if worst[0] > max_distance else []
        check.figure("spare_worst_distance_um", f"{worst[0]:.2f}", f"{worst[1]} to cluster {worst[2]}", files)
    else:
        figures, misses = "no cluster centres", ["no clusters"]
    verdict("cluster_distance", misses, figures)

    # netlist against layout
    spares = netlist_spares(arguments.netlist, layout.design)
    misses = []
    for name in sorted(set(spares) | {name for name, kind in kinds.items() if kind == "spare"}):
        if name not in spares:
            misses.append(f"{name} is not in the netlist")
            continue
        if name not in layout.master:
            misses.append(f"{name} is in the netlist alone")
            continue
        master, pins = spares[name]
        placed_pins = layout.pins.get(name, {})
        if master != layout.master[name]:
            misses.append(f"{name} is {master} in the netlist")
        elif pins != placed_pins:
            differing = sorted(pin for pin in set(pins) | set(placed_pins) if pins.get(pin) != placed_pins.get(pin))
            misses.append(f"{name} pins {' '.join(differing)} differ")
    verdict("netlist_match", misses, f"{len(spares)} spares in {arguments.netlist}")


def cluster_centre(layout, names):
    """Median of the cells' centres, which one stray cell does not move."""
    points = [layout.centre(name) for name in names]
    return statistics.median(x for x, _ in points), statistics.median(y for _, y in points)


def end_name(end):
    inst, pin = end
    return f"port {pin}" if inst is None else f"{inst}/{pin}"


def scan_load(layout, end):
    inst, pin = end
    if inst is None:
        return pin.startswith("scan_out")
    return pin == "SI" and bool(SCAN_FLOP.match(layout.master[inst]))


if __name__ == "__main__":
    main()
