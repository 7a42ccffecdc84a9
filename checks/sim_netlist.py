#!/usr/bin/env python3
# ============================================================================
# sim_netlist.py : final netlist prepared for simulation with kit models
# ============================================================================

import argparse
import os
import re

import common

# The kit ships models of its RVT cells only. LVT and SLVT cells share
# their function, so they are simulated as the RVT cell of the same name.
FLAVOR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")

# With zero-delay cells, a flop clocked a few buffers later down the tree
# could take the value that an earlier flop has just launched, depending on
# the simulator's event order. Each flop output is delayed by this much (ns),
# far less than any clock period, so that the result does not depend on it.
CLOCK_TO_OUTPUT_NS = 0.05

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for the prepared netlist")
    parser.add_argument("--check", default="sim_netlist", help="check name for the verdict line")
    arguments = parser.parse_args()
    try:
        prepare(arguments)
    except common.CannotRun as error:
        print(f"FAIL {arguments.check}: cannot run: {error}")
        raise SystemExit(2)


def cell_ports(paths):
    """Cell to its ports in order, with the set of outputs, from the kit's models."""
    cells = {}
    for path in paths:
        text = common.read_text(common.require(path))
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            outputs = set()
            for names in re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs.update(name.strip() for name in names.split(","))
            cells[match.group(1)] = (ports, outputs)
    return cells


def prepare(arguments):
    kit = cell_ports(arguments.cells)
    text = common.strip_comments(common.read_text(common.require(arguments.netlist)))
    common.netlist_module(text, arguments.top, arguments.netlist)

    lines = []
    delayed = set()
    dropped = 0
    statement = []
    for line in text.splitlines():
        statement.append(line)
        if not line.rstrip().endswith(";") and not line.strip().startswith(("module", "endmodule")):
            continue
        joined = "\n".join(statement)
        statement = []
        head = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", joined)
        if head and head.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cell = FLAVOR.sub("_ASAP7_75t_R", head.group(1))
            if PHYSICAL.match(cell):
                dropped += 1
                continue
            if SEQUENTIAL.match(cell):
                if cell not in kit:
                    raise common.CannotRun(f"no model of {cell} in the kit's cell files")
                delayed.add(cell)
                cell = f"{cell}_delayed"
            joined = joined.replace(head.group(1), cell, 1)
        lines.append(joined)
    if statement:
        lines.extend(statement)

    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = os.path.join(arguments.out, "netlist.v")
    with open(netlist_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    wrapper_path = os.path.join(arguments.out, "delayed_cells.v")
    with open(wrapper_path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for cell in sorted(delayed):
            ports, outputs = kit[cell]
            stream.write(f"module {cell}_delayed ({', '.join(ports)});\n")
            for port in ports:
                stream.write(f"  {'output' if port in outputs else 'input'} {port};\n")
            for port in sorted(outputs):
                stream.write(f"  wire {port}_raw;\n  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_raw;\n")
            connections = ", ".join(f".{port}({port}_raw)" if port in outputs else f".{port}({port})"
                                    for port in ports)
            stream.write(f"  {cell} u_cell ({connections});\nendmodule\n")
    print(f"sim_netlist: {netlist_path} and {wrapper_path} written, {dropped} physical-only "
          f"instances left out, {len(delayed)} flop types delayed by {CLOCK_TO_OUTPUT_NS} ns")


if __name__ == "__main__":
    main()
