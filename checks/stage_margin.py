#!/usr/bin/env python3
# ============================================================================
# stage_margin.py : stage setup and hold slack against sign-off
# ============================================================================

import argparse
import os

import common

# Specification: an endpoint that met its stage margin may fail sign-off
# setup by at most 10 ps.
SIGNOFF_FLOOR_PS = -10.0

STAGES = ("place", "cts", "grt")

# Hold repair acts on endpoints below this flow slack, so only those are
# compared with sign-off. Slacks above it may read worse without harm.
HOLD_WINDOW_PS = 30.0
HOLD_STAGES = ("cts", "grt")
# Global route times and repairs hold on every endpoint again, so only its
# margins stand between the flow and sign-off. The tree's difference is
# reported.
JUDGED_HOLD_STAGE = "grt"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--grt", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's functional SS timing table")
    parser.add_argument("--layout", required=True,
                        help="the signed-off layout, which must be older than the sign-off timing")
    parser.add_argument("--cts-hold", required=True)
    parser.add_argument("--grt-hold", required=True)
    parser.add_argument("--signoff-hold", required=True, help="sign-off's functional FF timing table")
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


def read_hold(path):
    """Endpoint to (hold slack in ps, startpoint) of its worst fast-corner path."""
    holds = {}
    for number, line in enumerate(common.read_text(common.require(path)).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise common.CannotRun(f"{path}:{number}: unparsed line '{line[:60]}'")
        endpoint, value, startpoint = fields
        try:
            slack = float(value)
        except ValueError:
            raise common.CannotRun(f"{path}:{number}: unparsed slack '{value}'")
        if endpoint not in holds or slack < holds[endpoint][0]:
            holds[endpoint] = (slack, startpoint)
    if not holds:
        raise common.CannotRun(f"{path} holds no endpoint hold slack")
    return holds


def read_signoff(path, check_type="max"):
    """Endpoint to its worst slack in ps over the late checks (max: setup,
    recovery, output) or the early ones (min: hold, removal, output)."""
    label = "setup" if check_type == "max" else "hold"
    slacks = {}
    for number, line in enumerate(common.read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != check_type:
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
        raise common.CannotRun(f"{path} holds no {label} slack")
    return slacks


# ---------------------------------------------------------------- judgement
def endpoints(count):
    return f"{count} endpoint" if count == 1 else f"{count} endpoints"


def signoff_table(path, layout):
    common.require(path)
    if os.path.isfile(layout) and os.path.getmtime(layout) > os.path.getmtime(path):
        raise common.CannotRun(f"{path} is older than {layout}; run sign-off again")
    return path


def measure(check, arguments):
    settings = common.tcl_settings(common.require(arguments.setup))
    margins = {stage: float(common.setting(settings, f"setup_margin({stage})", arguments.setup))
               for stage in STAGES}

    signoff = read_signoff(signoff_table(arguments.signoff, arguments.layout))

    missing_files = []
    for stage in STAGES:
        path = getattr(arguments, stage)
        if not os.path.isfile(path):
            missing_files.append(path)
            continue
        judge_stage(check, stage, path, margins[stage], signoff, arguments)
    if missing_files:
        check.miss(f"cannot run for {', '.join(missing_files)}: missing")

    # hold correlation
    hold_margins = {stage: float(common.setting(settings, f"hold_margin({stage})", arguments.setup))
                    for stage in HOLD_STAGES}
    port_margin = float(common.setting(settings, "hold_margin(port)", arguments.setup))
    signoff_hold = read_signoff(signoff_table(arguments.signoff_hold, arguments.layout), "min")
    for stage in HOLD_STAGES:
        path = getattr(arguments, f"{stage}_hold")
        judge_hold(check, stage, path, hold_margins[stage], port_margin, signoff_hold, arguments,
                   judged=stage == JUDGED_HOLD_STAGE)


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


def is_port(name):
    return "/" not in name


def judge_hold(check, stage, path, margin, port_margin, signoff, arguments, judged):
    holds = read_hold(path)
    window = {endpoint: hold for endpoint, hold in holds.items() if hold[0] < HOLD_WINDOW_PS}
    if not window:
        raise common.CannotRun(f"{path}: no endpoint below the {HOLD_WINDOW_PS:g} ps hold window")

    # Sign-off lists no hold slack for pins it holds constant in functional
    # mode (scan enables), so those are counted and left out.
    untimed = [endpoint for endpoint in window if endpoint not in signoff]
    if len(untimed) == len(window):
        raise common.CannotRun(f"none of the {len(window)} {stage} endpoints below the "
                               f"{HOLD_WINDOW_PS:g} ps hold window is in {arguments.signoff_hold}")
    if untimed:
        scan_enables = sum(endpoint.endswith("/SE") for endpoint in untimed)
        check.note(f"{stage} hold: {len(untimed)} of {len(window)} endpoints below the window have "
                   f"no sign-off hold slack and are not judged ({scan_enables} of them scan enable pins)")

    classes = {"register": {}, "port": {}}
    for endpoint, (slack, startpoint) in window.items():
        if endpoint in signoff:
            kind = "port" if is_port(endpoint) or is_port(startpoint) else "register"
            classes[kind][endpoint] = (signoff[endpoint] - slack, slack)

    files = [path, arguments.signoff_hold, arguments.setup]
    for kind, differences in classes.items():
        limit = margin + (port_margin if kind == "port" else 0.0)
        if not differences:
            check.note(f"{stage} hold: no {kind} path below the {HOLD_WINDOW_PS:g} ps window")
            continue
        beyond = sorted((difference, endpoint) for endpoint, (difference, _) in differences.items()
                        if difference < -limit)
        worst, worst_endpoint = min((difference, endpoint) for endpoint, (difference, _) in differences.items())
        check.figure(f"stage_margin_hold_{stage}_{kind}_worst", f"{worst:+.1f}",
                     f"ps sign-off minus flow hold slack at {worst_endpoint}, worst of "
                     f"{endpoints(len(differences))} below {HOLD_WINDOW_PS:g} ps at the stage "
                     f"(margin {limit:g} ps, {len(beyond)} beyond it)", files)
        for difference, endpoint in beyond[:10]:
            flow_slack = differences[endpoint][1]
            print(f"  {stage} hold: {endpoint} {flow_slack:.1f} ps at the stage, "
                  f"{flow_slack + difference:.1f} ps at sign-off ({difference:+.1f} ps)")
        if beyond and not judged:
            check.note(f"{stage} hold {kind} paths: {endpoints(len(beyond))} beyond the margin, "
                       f"not judged, since global route repairs hold on every endpoint again")
        elif beyond:
            named = ", ".join(endpoint for _, endpoint in beyond[:3])
            if len(beyond) > 3:
                named += f" and {len(beyond) - 3} more"
            check.miss(f"{stage} hold {kind} paths: {endpoints(len(beyond))} read more than {limit:g} ps "
                       f"worse at sign-off ({named})")


if __name__ == "__main__":
    main()
