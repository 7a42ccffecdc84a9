#!/usr/bin/env python3
"""Sorts the endpoints that flow/lib/path_classes.tcl wrote into path classes.

    python3 flow/lib/path_classes.py PATHS.tsv [--margin PS] [--rst]

Each endpoint falls into the first class whose rule matches its worst path.
The table gives each class's endpoint count, its worst setup slack, the
startpoint and endpoint of that worst path, and how many endpoints miss 0
and the placement stage's margin. An endpoint that no rule takes, or a line
that cannot be read, stops the script.
"""
import argparse
import re
import sys

TABLE_MACRO = r"u_(btb\.g_way\[\d+\]\.u_way|direction_table\.g_macro\[\d+\]\.u_counters)\.u_macro"
QUEUE_MACRO = r"u_target_queue\.g_thread\[\d+\]\.u_(high|low)\.u_macro"

# (class, test on endpoint, startpoint and capturing clock), first match wins
CLASSES = [
    ("fetch port, in and out", lambda e, s, c: s.startswith("fetch_") or e.startswith("fetch_")),
    ("redirect port, in and out", lambda e, s, c: s.startswith("redirect_") or e.startswith("redirect_")),
    ("update port, in and out", lambda e, s, c: s.startswith("update_") or e.startswith("update_")),
    ("AXI4-Lite port, in and out", lambda e, s, c: s.startswith("axi_") or e.startswith("axi_")),
    ("scan and test ports", lambda e, s, c: re.match(r"(scan_|test_mode|core_rst_n|axi_rst_n)", s)
        or e.startswith("scan_out")),
    ("axi_clk registers", lambda e, s, c: c == "axi_clk"),
    ("event counter carry", lambda e, s, c: e.startswith("u_event_counters.counts")),
    ("P0 table address and enables", lambda e, s, c: re.match(TABLE_MACRO + r"/(addr_in|ce_in|we_in)", e)),
    ("table write data", lambda e, s, c: re.match(TABLE_MACRO + r"/wd_in", e)),
    ("P1 table read", lambda e, s, c: re.match(TABLE_MACRO + "/", s)),
    ("queue macro inputs", lambda e, s, c: re.match(QUEUE_MACRO + "/", e)),
    ("queue macro read", lambda e, s, c: re.match(QUEUE_MACRO + "/", s)),
    ("P2 stack top and next address", lambda e, s, c: re.match(r"u_(return_stack\.top|next_address\.|branch_select\.)", e)),
    ("P3 thread state, stack and queue pointers",
        lambda e, s, c: re.match(r"u_(thread_state\.|return_stack\.g_thread|target_queue\.|thread_arbiter\.)", e)),
    ("fetch port registers", lambda e, s, c: e.startswith("u_fetch_port.")),
    ("update, redirect and training registers",
        lambda e, s, c: re.match(r"u_(update_unit|redirect_unit|btb|direction_table)\.", e)),
    ("configuration and other core_clk registers", lambda e, s, c: c == "core_clk"),
]


def read_paths(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ps", "launch", "capture"]:
            sys.exit(f"path_classes: {path} has an unknown header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"path_classes: {path}:{number} cannot be read")
            endpoint, startpoint, slack, launch, capture = fields
            rows.append((endpoint, startpoint, float(slack), capture))
    if not rows:
        sys.exit(f"path_classes: {path} holds no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--margin", type=float, default=50.0, help="placement setup margin, ps")
    parser.add_argument("--rst", action="store_true", help="print an RST table")
    arguments = parser.parse_args()
    stats = {name: [0, None, None, 0, 0] for name, _ in CLASSES}
    for endpoint, startpoint, slack, capture in read_paths(arguments.paths):
        for name, test in CLASSES:
            if test(endpoint, startpoint, capture):
                break
        else:
            sys.exit(f"path_classes: no class takes {startpoint} to {endpoint} ({capture})")
        entry = stats[name]
        entry[0] += 1
        if entry[1] is None or slack < entry[1][0]:
            entry[1] = (slack, startpoint, endpoint)
        entry[3] += slack < 0
        entry[4] += slack < arguments.margin
    rows = [(name, *stats[name]) for name, _ in CLASSES if stats[name][0]]
    if arguments.rst:
        print(f"{'=' * 42} ========= ========= ====== ======")
        print(f"{'Class':42} Endpoints Worst     Below  Below")
        print(f"{'':42} {'':9} (ps)      0      {arguments.margin:g} ps")
        print(f"{'=' * 42} ========= ========= ====== ======")
        for name, count, worst, _, below_zero, below_margin in rows:
            print(f"{name:42} {count:9,d} {worst[0]:+9.1f} {below_zero:6d} {below_margin:6d}")
        print(f"{'=' * 42} ========= ========= ====== ======")
    else:
        for name, count, worst, _, below_zero, below_margin in rows:
            print(f"{name}\t{count}\t{worst[0]:.1f}\t{below_zero}\t{below_margin}\t{worst[1]}\t{worst[2]}")


if __name__ == "__main__":
    main()
