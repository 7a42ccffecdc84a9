#!/usr/bin/env python3
# ============================================================================
# stage_margin.py : stage endpoints that met their margin, at sign-off
# ============================================================================

import argparse
import os

import common

# Specification: an endpoint that met its stage margin may fail sign-off
# setup by at most 10 ps.
SIGNOFF_FLOOR_PS = -10.0

STAGES = ("place", "cts", "grt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--grt", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's functional SS timing table")
    parser.add_argument("--layout", required=True,
                        help="the signed-off layout, which must be older than the sign-off timing")
    arguments = parser.parse_args()
    common.run("stage_margin", lambda check: measure(check, arguments))


# ---------------------------------------------------------------- readers
def read_stage(path):
    """Endpoint to setup slack in ps; constant and unconstrained endpoints are left out."""
    slacks = {}
    for number, line in enumerate(common.read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise common.CannotRun(f"{path}:{number}: unparsed line '{line[:60]}'")
        endpoint, value = fields
        if value in ("CONSTANT", "INF"):
            continue
        try:
            slacks[endpoint] = float(value)
        except ValueError:
            raise common.CannotRun(f"{path}:{number}: unparsed slack '{value}'")
    if not slacks:
        raise common.CannotRun(f"{path} holds no endpoint slack")
    return slacks


def read_signoff(path):
    """Endpoint to its worst late-check slack (setup, recovery, output) in ps."""
    slacks = {}
    for number, line in enumerate(common.read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise common.CannotRun(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise common.CannotRun(f"{path}:{number}: unparsed slack '{fields[4]}'")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise common.CannotRun(f"{path} holds no setup slack")
    return slacks


# ---------------------------------------------------------------- judgement
def endpoints(count):
    return f"{count} endpoint" if count == 1 else f"{count} endpoints"


def measure(check, arguments):
    settings = common.tcl_settings(common.require(arguments.setup))
    margins = {stage: float(common.setting(settings, f"setup_margin({stage})", arguments.setup))
               for stage in STAGES}

    signoff_path = common.require(arguments.signoff)
    if os.path.isfile(arguments.layout) and os.path.getmtime(arguments.layout) > os.path.getmtime(signoff_path):
        raise common.CannotRun(f"{signoff_path} is older than {arguments.layout}; run sign-off again")
    signoff = read_signoff(signoff_path)

    missing_files = []
    for stage in STAGES:
        path = getattr(arguments, stage)
        if not os.path.isfile(path):
            missing_files.append(path)
            continue
        judge_stage(check, stage, path, margins[stage], signoff, arguments)
    if missing_files:
        check.miss(f"cannot run for {', '.join(missing_files)}: missing")


def judge_stage(check, stage, path, margin, signoff, arguments):
    slacks = read_stage(path)
    qualified = {endpoint: slack for endpoint, slack in slacks.items() if slack >= margin}

    # Scan enable pins are held at 0 in functional mode, so sign-off times
    # them in shift mode only. Every other endpoint must have a slack.
    untimed = [endpoint for endpoint in qualified if endpoint not in signoff]
    held = [endpoint for endpoint in untimed if endpoint.endswith("/SE")]
    lost = [endpoint for endpoint in untimed if not endpoint.endswith("/SE")]

    judged = {endpoint: signoff[endpoint] for endpoint in qualified if endpoint in signoff}
    failing = sorted((slack, endpoint) for endpoint, slack in judged.items() if slack < SIGNOFF_FLOOR_PS)
    worst = min(judged.values()) if judged else None

    files = [path, arguments.signoff, arguments.setup]
    check.figure(f"stage_margin_{stage}_failing", len(failing),
                 f"of {len(judged)} endpoints at or above the {stage} margin of {margin:g} ps "
                 f"(of {len(slacks)} timed at the stage) below {SIGNOFF_FLOOR_PS:g} ps at sign-off; "
                 f"worst sign-off slack among them {worst:.1f} ps" if worst is not None else "none judged",
                 files)
    if held:
        check.note(f"{stage}: {len(held)} scan enable pins met the margin and are held constant "
                   f"in functional mode at sign-off, not judged")
    for slack, endpoint in failing[:10]:
        print(f"  {stage}: {endpoint} {qualified[endpoint]:.1f} ps at the stage, {slack:.1f} ps at sign-off")
    if failing:
        check.miss(f"{stage}: {endpoints(len(failing))} met the {margin:g} ps margin and missed sign-off "
                   f"setup by more than {-SIGNOFF_FLOOR_PS:g} ps (worst {failing[0][0]:.1f} ps)")
    if lost:
        for endpoint in lost[:10]:
            print(f"  {stage}: {endpoint} has no sign-off slack")
        check.miss(f"{stage}: no sign-off slack for {endpoints(len(lost))} that met the margin")
    if not judged:
        check.miss(f"{stage}: no endpoint matched a sign-off slack")


if __name__ == "__main__":
    main()
