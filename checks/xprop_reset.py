#!/usr/bin/env python3
# ============================================================================
# xprop_reset.py : RTL file list and verdict of the reset X check
# ============================================================================

import argparse
import glob
import json
import os
import re

import common

JUDGED = ("fetch_valid", "redirect_ready", "update_ready", "axi_awready", "axi_wready",
          "axi_bvalid", "axi_arready", "axi_rvalid", "scan_out")
NOT_JUDGED = ("fetch_thread", "fetch_entry", "fetch_start", "fetch_target", "fetch_slot_mask",
              "fetch_taken", "axi_bresp", "axi_rdata", "axi_rresp")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="write the RTL file list")
    files.add_argument("--design", default="design.json")
    files.add_argument("--macros", default="model/macros")
    files.add_argument("--out", required=True)
    judge = commands.add_parser("judge", help="judge the simulation logs")
    judge.add_argument("--run", nargs=3, action="append", required=True, metavar=("MODEL", "ORDER", "LOG"))
    judge.add_argument("--sources", nargs="+", required=True, help="what each model was built from")
    arguments = parser.parse_args()
    if arguments.command == "files":
        try:
            write_files(arguments)
        except common.CannotRun as error:
            print(f"FAIL xprop_reset: cannot run: {error}")
            raise SystemExit(2)
    else:
        common.run("xprop_reset", lambda check: judge_runs(check, arguments))


def write_files(arguments):
    try:
        design = json.loads(common.read_text(common.require(arguments.design)))
    except json.JSONDecodeError as error:
        raise common.CannotRun(f"{arguments.design}: {error}")
    sources = list(design.get("files") or [])
    macros = sorted(glob.glob(os.path.join(arguments.macros, "*.v")))
    if not sources or not macros:
        raise common.CannotRun(f"no RTL in {arguments.design} or no model in {arguments.macros}")
    lines = [f"+incdir+{folder}" for folder in design.get("inc") or []]
    lines += [f"+define+{name}" for name in design.get("defines") or []]
    lines += [common.require(path) for path in sources + macros]
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "rtl.f")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"xprop_reset: {path} written, {len(sources)} RTL files and {len(macros)} macro models")


def scan_bits(log, name):
    match = re.search(r"^XPROP scan_out bits unknown ([0-9a-fA-F]+)$", log, re.M)
    if name != "scan_out" or not match:
        return ""
    mask = int(match.group(1), 16)
    bits = [str(bit) for bit in range(mask.bit_length()) if mask >> bit & 1]
    return f" bits {','.join(bits)}"


def judge_runs(check, arguments):
    unknown_by_model = {}
    for model, order, path in arguments.run:
        log = common.simulation_log(path, r"^XPROP DONE order")
        done = re.search(r"^XPROP DONE order (\S+)$", log, re.M)
        if done.group(1) != order:
            raise common.CannotRun(f"{path} ran order {done.group(1)}, not {order}")
        found = {match.group(1): [int(value) for value in match.groups()[1:]] for match in
                 re.finditer(r"^XPROP (\w+) checked (\d+) unknown (\d+) first_ps (-?\d+)$", log, re.M)}
        unknown_by_model.setdefault(model, 0)
        for name in JUDGED:
            if name not in found:
                raise common.CannotRun(f"{path} has no line for {name}")
            checked, unknown, first = found[name]
            if checked == 0:
                check.miss(f"{model} {order}: {name} was never sampled")
            if unknown:
                unknown_by_model[model] += unknown
                check.miss(f"{model} {order}: {name}{scan_bits(log, name)} unknown in {unknown} of "
                           f"{checked} samples, first at {first / 1000:.3f} ns")

    for model, unknown in unknown_by_model.items():
        logs = [path for run_model, _, path in arguments.run if run_model == model]
        sources = [source for source in arguments.sources if source.startswith(model + "=")]
        files = [source.split("=", 1)[1] for source in sources] + logs
        check.figure(f"xprop_unknown_samples_{model}", unknown,
                     f"unknown samples of {len(JUDGED)} control outputs after each reset, "
                     f"in {len(logs)} runs", files)
    check.note(f"data outputs not judged: {', '.join(NOT_JUDGED)}")


if __name__ == "__main__":
    main()
