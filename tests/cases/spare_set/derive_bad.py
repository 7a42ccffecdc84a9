#!/usr/bin/env python3
# ============================================================================
# derive_bad.py : spare set faults planted in a copy of a layout
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import common  # noqa: E402
import spare_set  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    arguments = parser.parse_args()
    try:
        derive(arguments)
    except common.CannotRun as error:
        print(f"derive_bad: {error}")
        raise SystemExit(2)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Copy:
    def __init__(self, def_path, netlist_path):
        self.text = common.read_text(common.require(def_path))
        self.netlist = common.read_text(common.require(netlist_path))

    def replace_once(self, pattern, replacement, where):
        text, count = re.subn(pattern, replacement, self.text, count=2, flags=re.M)
        if count != 1:
            raise common.CannotRun(f"{where}: {count} matches in the DEF")
        self.text = text

    def remove_cells(self, names):
        pattern = "|".join(re.escape(name) for name in names)
        self.text, count = re.subn(rf"^\s*- (?:{pattern}) \S+ .*;\n", "", self.text, flags=re.M)
        if count != len(names):
            raise common.CannotRun(f"{count} of {len(names)} components found in the DEF")
        self.text = re.sub(rf"\( (?:{pattern}) \S+ \)", "", self.text)
        statement = re.compile(rf"^\s*\S+ (?:{pattern})\s*\(.*?\);\n", re.S | re.M)
        self.netlist, count = statement.subn("", self.netlist)
        if count != len(names):
            raise common.CannotRun(f"{count} of {len(names)} instances found in the netlist")
        total = int(re.search(r"^COMPONENTS (\d+) ;", self.text, re.M).group(1))
        self.text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total - len(names)} ;", self.text, count=1, flags=re.M)

    def move_cell(self, name, x, y):
        self.replace_once(rf"^(\s*- {re.escape(name)} .*\+ PLACED \( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y}\g<2>",
                          f"placement of {name}")

    def add_net(self, net, name, pin):
        self.replace_once(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", "NETS")
        self.replace_once(r"^END NETS", f"    - {net} ( {name} {pin} ) + USE SIGNAL ;\nEND NETS", "END NETS")
        declarations = list(re.finditer(r"^\s*wire\s[^;]*;\n", self.netlist, re.M))
        if not declarations:
            raise common.CannotRun("the netlist declares no wires")
        end = declarations[-1].end()
        self.netlist = self.netlist[:end] + f" wire {net};\n" + self.netlist[end:]
        statement = re.compile(rf"^(\s*\S+ {re.escape(verilog_name(name))}\s*\(.*?)\);", re.S | re.M)
        self.netlist, count = statement.subn(lambda match: match.group(1) + f",\n    .{pin}({net}));", self.netlist,
                                             count=2)
        if count != 1:
            raise common.CannotRun(f"instance {name}: {count} matches in the netlist")

    def connection(self, name, pin):
        """Net of a pin as the netlist writes it."""
        statement = re.search(rf"^\s*\S+ {re.escape(verilog_name(name))}\s*\((.*?)\);", self.netlist, re.S | re.M)
        found = re.search(rf"\.{pin}\(((?:\\\S+\s)|[^)]*?)\s*\)", statement.group(1)) if statement else None
        if not found:
            raise common.CannotRun(f"pin {name}/{pin} is not in the netlist")
        return found.group(1)

    def add_cell(self, name, master, x, y, pins):
        """A placed cell whose pins join existing nets, given as (DEF name, netlist name)."""
        self.replace_once(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", "COMPONENTS")
        self.replace_once(r"^END COMPONENTS", f"    - {name} {master} + PLACED ( {x} {y} ) N ;\nEND COMPONENTS",
                          "END COMPONENTS")
        for pin, (net, _) in pins.items():
            raw = re.escape(net).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
            self.replace_once(rf"^(\s*- {raw}) ", rf"\g<1> ( {name} {pin} ) ", f"net {net}")
        ends = list(re.finditer(r"^\s*endmodule", self.netlist, re.M))
        if len(ends) != 1:
            raise common.CannotRun(f"the netlist has {len(ends)} modules, one expected")
        connections = ",\n    ".join(f".{pin}({wire})" for pin, (_, wire) in pins.items())
        statement = f" {master} {verilog_name(name)} ({connections});\n"
        self.netlist = self.netlist[:ends[0].start()] + statement + self.netlist[ends[0].start():]

    def move_pin(self, name, pin, net):
        self.replace_once(rf"\( {re.escape(name)} {pin} \)", "", f"pin {name}/{pin}")
        raw = re.escape(net).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
        self.replace_once(rf"^(\s*- {raw}) ", rf"\g<1> ( {name} {pin} ) ", f"net {net}")
        statement = re.compile(rf"^(\s*\S+ {re.escape(verilog_name(name))}\s*\(.*?)\.{pin}\([^)]*\)(.*?\);)",
                               re.S | re.M)
        connection = f".{pin}({verilog_name(net)})"
        self.netlist, count = statement.subn(lambda match: match.group(1) + connection + match.group(2),
                                             self.netlist, count=2)
        if count != 1:
            raise common.CannotRun(f"pin {name}/{pin}: {count} matches in the netlist")


def derive(arguments):
    settings, texts = common.level_settings(arguments.setup)
    max_distance = float(common.setting(settings, "spare_max_distance", arguments.setup))
    lockup_cell = settings.get("scan_lockup_cell", "").strip('"')
    lefs = common.lef_files(arguments.tech)
    macros = common.lef_macros(lefs)
    layout = spare_set.Layout(arguments.def_file, macros, spare_set.lef_pin_directions(lefs), common.lef_sites(lefs))
    clusters = {}
    for name in layout.master:
        match = spare_set.SPARE_NAME.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    centres = {cluster: spare_set.cluster_centre(layout, members.values()) for cluster, members in clusters.items()}
    copy = Copy(arguments.def_file, arguments.netlist)
    planted = []

    # clusters around one cell removed
    x0, y0, x1, y1 = layout.core
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    logic = [name for name, master in layout.master.items()
             if macros[master][2] == "CORE" and not name.startswith("spare_")]
    target = min(logic, key=lambda name: math.dist(layout.centre(name), middle))
    removed = sorted(cluster for cluster, centre in centres.items()
                     if math.dist(centre, layout.centre(target)) <= max_distance + 1.0)
    copy.remove_cells([name for cluster in removed for name in clusters[cluster].values()])
    planted.append(f"clusters {' '.join(removed)} removed, all within {max_distance + 1.0:g} um of {target}")

    victims = iter(cluster for cluster in sorted(clusters) if cluster not in removed)

    def member(role):
        cluster = next(victims, None)
        if cluster is None:
            raise common.CannotRun("too few clusters left to plant the faults in")
        if role not in clusters[cluster] or "tielo" not in clusters[cluster]:
            raise common.CannotRun(f"cluster {cluster} has no {role} or tielo")
        return clusters[cluster][role], layout.net_of[(clusters[cluster]["tielo"], "L")], clusters[cluster]

    # one role missing
    name, _, _ = member("xor")
    copy.remove_cells([name])
    planted.append(f"{name} removed")

    # one spare far from its cluster
    name, _, _ = member("inv1")
    far_x = x0 if layout.centre(name)[0] > middle[0] else x1 - 1.0
    far_y = y0 if layout.centre(name)[1] > middle[1] else y1 - 0.27
    copy.move_cell(name, round(far_x * layout.dbu), round(far_y * layout.dbu))
    planted.append(f"{name} moved to ({far_x:.2f}, {far_y:.2f}) um")

    # input on the wrong tie
    name, low, _ = member("nand0")
    copy.move_pin(name, "A", low)
    planted.append(f"{name}/A moved to {low}, the low tie")

    # one spare driving another
    source, _, members = member("inv0")
    if "buf" not in members:
        raise common.CannotRun(f"{source}'s cluster has no buf")
    net = f"{source}_bad"
    copy.add_net(net, source, "Y")
    copy.move_pin(members["buf"], "A", net)
    planted.append(f"{source}/Y drives {members['buf']}/A on a new net {net}")

    # scan enable off scan_en
    name, low, _ = member("flop")
    copy.move_pin(name, "SE", low)
    planted.append(f"{name}/SE moved to {low}")

    # clock behind a clock gate
    name, _, _ = member("flop")
    gated = []
    for flop, master in layout.master.items():
        net = layout.net_of.get((flop, "CLK"))
        if net and spare_set.SCAN_FLOP.match(master):
            end = layout.trace_back(net)
            if end[0] == "cell":
                gated.append((math.dist(layout.centre(flop), layout.centre(name)), net, end[1]))
    if not gated:
        raise common.CannotRun("no flop behind a clock gate")
    _, net, gate = min(gated)
    copy.move_pin(name, "CLK", net)
    planted.append(f"{name}/CLK moved to {net}, behind {gate}")

    # latches on shift links that the chain rules must not pass
    def linked_flop():
        while True:
            name, tie_low, members = member("flop")
            source = layout.trace_back(layout.net_of[(name, "SI")])
            if source[0] == "cell" and source[2] == "QN":
                return name, (tie_low, copy.connection(members["tielo"], "L")), source[1]

    def put_latch(latch, master, flop, clock):
        link = layout.net_of[(flop, "SI")]
        x0, y0 = layout.box[flop][:2]
        copy.add_cell(latch, master, round(x0 * layout.dbu), round(y0 * layout.dbu),
                      {"D": (link, copy.connection(flop, "SI")), "CLK": clock})
        copy.add_net(f"{latch}_q", latch, "Q")
        copy.move_pin(flop, "SI", f"{latch}_q")

    # A level that sets no lock-up cell may pass no latch at all.
    other = "DHLx1_ASAP7_75t_R" if lockup_cell != "DHLx1_ASAP7_75t_R" else "DLLx1_ASAP7_75t_R"
    master = other if lockup_cell else "DLLx1_ASAP7_75t_R"
    flop, _, launch = linked_flop()
    put_latch("lockup_bad_0", master, flop, (layout.net_of[(launch, "CLK")], copy.connection(launch, "CLK")))
    planted.append(f"lockup_bad_0, a {master}, on the link from {launch} to {flop}, on the launching leaf"
                   + ("" if lockup_cell else ", with no scan_lockup_cell set"))

    flop, tie_low, launch = linked_flop()
    put_latch("lockup_bad_1", lockup_cell or "DLLx1_ASAP7_75t_R", flop, tie_low)
    planted.append(f"lockup_bad_1 on the link from {launch} to {flop}, clocked by the low tie {tie_low[0]}")

    with open(arguments.out_def, "w") as stream:
        stream.write(copy.text)
    with open(arguments.out_netlist, "w") as stream:
        stream.write(copy.netlist)
    for line in planted:
        print(f"planted: {line}")


if __name__ == "__main__":
    main()
