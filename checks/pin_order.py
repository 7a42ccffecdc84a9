#!/usr/bin/env python3
# ============================================================================
# pin_order.py : block pins against the level's pin plan
# ============================================================================

import argparse
import re

import common

# A pin lies on an edge when its centre is this close to it, in um
EDGE_REACH = 1.0
MIN_PITCH = 0.2
# Failures named in full on a rule line, the rest counted
SHOWN = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="setup.tcl of the level, with pin_plan")
    parser.add_argument("--rtl", default="", help="top module, pin_order_sources by default")
    parser.add_argument("--package", default="", help="package that sizes its buses")
    arguments = parser.parse_args()
    common.run("pin_order", lambda check: measure(check, arguments))


# ---------------------------------------------------------------- settings
def edge_layer(settings, edge, path):
    name = "pin_layer_ns" if edge in ("south", "north") else "pin_layer_ew"
    return common.setting(settings, name, path)


# ---------------------------------------------------------------- DEF pins
def read_pins(path):
    text = common.read_text(common.require(path))
    dbu = common.def_units(text, path)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise common.CannotRun(f"{path}: no DIEAREA")
    count, body = common.def_section(text, "PINS", path)
    pins = {}
    for statement in common.def_statements(body):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise common.CannotRun(f"{path}: unparsed pin '{statement[:60]}'")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[common.unescape(head.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": re.findall(r"\+\s+LAYER\s+(\S+)", statement),
            "places": [(int(x) / dbu, int(y) / dbu) for x, y in places],
        }
    if len(pins) != count:
        raise common.CannotRun(f"{path}: PINS says {count}, {len(pins)} read")
    return [int(value) / dbu for value in die.groups()], pins


def pin_edge(place, die):
    x, y = place
    distances = {"south": y - die[1], "east": die[2] - x, "north": die[3] - y, "west": x - die[0]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_REACH else None


def along(place, edge):
    return place[0] if edge in ("south", "north") else place[1]


def listed(misses):
    shown = ", ".join(misses[:SHOWN])
    return shown + (f" and {len(misses) - SHOWN} more" if len(misses) > SHOWN else "")


# ---------------------------------------------------------------- rules
def measure(check, arguments):
    settings = common.tcl_settings(common.require(arguments.setup))
    plan = common.pin_plan(common.tcl_braced(arguments.setup, "pin_plan"), arguments.setup)
    layers = {edge: edge_layer(settings, edge, arguments.setup) for edge in plan}
    sources = common.setting(settings, "pin_order_sources", arguments.setup).split()
    if len(sources) != 2:
        raise common.CannotRun(f"{arguments.setup}: pin_order_sources is not a top module and a package")
    top = common.require(arguments.rtl or sources[0])
    package = common.require(arguments.package or sources[1])
    ports = common.rtl_ports(top, package)
    order = common.plan_order(plan, ports)
    die, pins = read_pins(arguments.def_file)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"  {len(ports)} ports in {top}, {len(signal)} signal pins in {arguments.def_file}")

    def verdict(rule, misses, figures):
        if misses:
            print(f"FAIL  {rule:<18} {figures}; {listed(misses)}")
            check.miss(rule)
        else:
            print(f"PASS  {rule:<18} {figures}")

    # one pin for each port
    names = {pin for _, pin in ports}
    misses = [f"{pin} has no pin" for _, pin in ports if pin not in signal]
    misses += [f"{pin} placed {len(signal[pin]['places'])} times" for _, pin in ports
               if pin in signal and len(signal[pin]["places"]) != 1]
    misses += [f"{name} is no port" for name in sorted(signal) if name not in names]
    verdict("pins_present", misses, f"{len(ports)} ports, each with exactly one placed pin")

    # edges, order and pitch of each planned edge
    edge_of = {name: pin_edge(pin["places"][0], die) for name, pin in signal.items() if len(pin["places"]) == 1}
    for edge, planned in order.items():
        direction = "west to east" if edge in ("south", "north") else "south to north"
        groups = ", ".join(prefix.rstrip("_") for prefix in plan[edge])
        misses = [f"{pin} on the {edge_of[pin] or 'no'} edge" for pin in planned
                  if pin in edge_of and edge_of[pin] != edge]
        verdict(f"pins_{edge}", misses, f"{len(planned)} pins of {groups} on the {edge} edge")

        placed = [(along(signal[pin]["places"][0], edge), pin) for pin in planned if edge_of.get(pin) == edge]
        misses = [f"{pin} at {position:.3f} not past {previous} at {last:.3f}"
                  for (last, previous), (position, pin) in zip(placed, placed[1:]) if position <= last]
        verdict(f"pins_{edge}_order", misses, f"{len(placed)} pins in plan order {direction}, groups {groups}, "
                f"declaration order, LSB first")

        positions = sorted((along(signal[name]["places"][0], edge), name) for name, side in edge_of.items()
                           if side == edge)
        steps = [(b[0] - a[0], a[1], b[1]) for a, b in zip(positions, positions[1:])]
        misses = [f"{first} and {second} {step:.3f} um apart" for step, first, second in steps
                  if step < MIN_PITCH - 1e-6]
        closest = min((step for step, _, _ in steps), default=None)
        verdict(f"pins_{edge}_pitch", misses, f"{len(positions)} pins, closest "
                + (f"{closest:.3f} um apart" if closest is not None else "pair none")
                + f", at least {MIN_PITCH} um")

    # edges outside the plan
    other = [edge for edge in common.PIN_EDGES if edge not in plan]
    misses = [f"{name} on the {side} edge" for name, side in sorted(edge_of.items()) if side in other]
    verdict("pins_other_edges", misses, f"no signal pins on the {' or '.join(other)} edges")

    # layers
    misses = [f"{pin} on {'/'.join(signal[pin]['layers']) or 'no layer'}, not {layers[edge]}"
              for edge, planned in order.items() for pin in planned
              if pin in signal and signal[pin]["layers"] != [layers[edge]]]
    verdict("pins_layers", misses, ", ".join(f"{edge} pins on {layers[edge]}" for edge in plan))


if __name__ == "__main__":
    main()
