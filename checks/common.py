# ============================================================================
# common.py : readers and verdict lines shared by the checks
# ============================================================================

import gzip
import os
import re
import sys
import traceback


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- verdicts
class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, name, value, detail, files):
        sources = ", ".join(files)
        print(f"FIGURE {name} {value}  {detail} [read: {sources}]")

    def note(self, text):
        print(f"note: {text}")

    def miss(self, reason):
        self.misses.append(reason)

    def finish(self):
        if self.misses:
            print(f"FAIL {self.name}: {'; '.join(self.misses)}")
            sys.exit(1)
        print(f"PASS {self.name}")
        sys.exit(0)


def run(name, body):
    """Runs body(check). An input that cannot be read ends in a FAIL line and exit 2."""
    check = Check(name)
    try:
        body(check)
    except CannotRun as error:
        print(f"FAIL {name}: cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print(f"FAIL {name}: cannot run: the script stopped on an error")
        sys.exit(2)
    check.finish()


# ---------------------------------------------------------------- files
def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def require(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    return path


def simulation_log(path, done_pattern):
    """Text of a simulation log that ran to its end line and exited cleanly."""
    text = read_text(require(path))
    exit_line = re.search(r"^SIMULATOR EXIT (\d+)$", text, re.M)
    if exit_line or not re.search(done_pattern, text, re.M):
        tail = "\n".join(text.splitlines()[-8:])
        print(f"last lines of {path}:\n{tail}")
        reason = f"the simulator exited with {exit_line.group(1)}" if exit_line else "the run did not finish"
        raise CannotRun(f"{path}: {reason}")
    return text


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- Tcl settings
def tcl_settings(path):
    """Plain 'set name value' lines of a Tcl file, with one level of braces removed."""
    settings = {}
    text = read_text(path)
    for match in re.finditer(r"^\s*set\s+(\S+)\s+(\{[^}]*\}|\[list[^\]]*\]|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        elif value.startswith("[list"):
            value = value[5:-1].replace("\\\n", " ")
        settings[match.group(1)] = value.strip()
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise CannotRun(f"{path} sets no {name}")
    return settings[name]


def tcl_braced(path, name):
    """Body of 'set name {...}' over as many lines as it takes, inner braces kept."""
    text = read_text(path)
    match = re.search(rf"^\s*set\s+{re.escape(name)}\s+\{{", text, re.M)
    if not match:
        raise CannotRun(f"{path} sets no braced {name}")
    depth = 1
    for position in range(match.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[match.end():position]
    raise CannotRun(f"{path}: the braces of {name} do not close")


def tcl_words(text):
    """Words of a Tcl list, one level of braces removed from each."""
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", text)]


def level_settings(path):
    """Plain settings of a Tcl file and the files it sources, and the texts read, its own last."""
    text = read_text(require(path))
    settings = {}
    texts = []
    for match in re.finditer(r"^\s*source\s+(.*?)\s*$", text, re.M):
        sourced = re.fullmatch(r"\[file join \[file dirname \[info script\]\]\s+([^\[\]]+)\]", match.group(1))
        if not sourced:
            raise CannotRun(f"{path}: cannot follow '{match.group(0).strip()}'")
        more, more_texts = level_settings(os.path.join(os.path.dirname(path), *sourced.group(1).split()))
        settings.update(more)
        texts += more_texts
    settings.update(tcl_settings(path))
    return settings, texts + [(path, text)]


# ---------------------------------------------------------------- pin plan
PIN_EDGES = ("south", "east", "north", "west")


def pin_plan(value, path):
    """Edge to its port name prefixes in order along the edge, from the value of pin_plan."""
    words = tcl_words(value)
    if not words or len(words) % 2:
        raise CannotRun(f"{path}: pin_plan is not a list of edges, each with its port groups")
    plan = {}
    for edge, prefixes in zip(words[0::2], words[1::2]):
        if edge not in PIN_EDGES or edge in plan or not prefixes.split():
            raise CannotRun(f"{path}: pin_plan edge '{edge}' is unknown, repeated or without groups")
        plan[edge] = prefixes.split()
    return plan


def plan_order(plan, ports):
    """Pins of each planned edge in order along it. A port joins the group of
    its longest matching prefix and keeps its declaration order there."""
    groups = [(edge, prefix) for edge, prefixes in plan.items() for prefix in prefixes]
    members = {group: [] for group in groups}
    for name, pin in ports:
        matching = [group for group in groups if name.startswith(group[1])]
        if not matching:
            raise CannotRun(f"port {name} matches no group of pin_plan")
        members[max(matching, key=lambda group: len(group[1]))].append(pin)
    return {edge: [pin for prefix in plan[edge] for pin in members[(edge, prefix)]] for edge in plan}


# ---------------------------------------------------------------- RTL ports
def integer(expression, constants):
    """Value of a sum or product of numbers and known constants, or None."""
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda m: str(constants.get(m.group(0), m.group(0))), expression)
    if not re.fullmatch(r"[\d+\-*() ]+", text):
        return None
    return int(eval(text))


def package_constants(path):
    """Integer localparams of a package in order, each from a number or from
    constants defined above it. Others are left out."""
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", strip_comments(read_text(path))):
        value = integer(expression, constants)
        if value is not None:
            constants[name] = value
    return constants


def rtl_ports(top_path, package_path):
    """(name, pin) for every port bit of a top module in declaration order, buses LSB first."""
    constants = package_constants(package_path)

    def bound(text):
        value = integer(text, constants)
        if value is None:
            raise CannotRun(f"{top_path}: cannot evaluate bus bound {text}")
        return value

    ports = []
    for line in read_text(top_path).splitlines():
        line = re.sub(r"//.*", "", line)
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", line)
        if not match:
            continue
        _, width, name = match.groups()
        if not width:
            ports.append((name, name))
            continue
        msb, lsb = [bound(part) for part in width[1:-1].split(":")]
        step = 1 if msb >= lsb else -1
        ports.extend((name, f"{name}[{bit}]") for bit in range(lsb, msb + step, step))
    if not ports:
        raise CannotRun(f"{top_path}: no ports")
    return ports


# ---------------------------------------------------------------- LEF
def lef_files(tech_path):
    files = []
    for line in read_text(tech_path).splitlines():
        match = re.match(r"\s*set\s+tech_(technology_lef|cell_lef\(\w+\)|macro_lef\(\w+\))\s+(\S+)", line)
        if match:
            files.append(match.group(2))
    if not files:
        raise CannotRun(f"{tech_path} names no LEF file")
    return files


def lef_macros(paths):
    """Name to (width, height, class) for every MACRO of the LEF files."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", match.group(2), re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: MACRO {match.group(1)} has no SIZE or CLASS")
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return macros


# ---------------------------------------------------------------- DEF
def def_units(text, path):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    return float(units.group(1))


def def_section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def def_statements(body):
    """Statements of a DEF section, each starting with '-' and ending at ';'."""
    return [part.strip() for part in re.split(r";\s*(?:\n|$)", body) if part.strip()]


def def_components(text, path):
    count, body = def_section(text, "COMPONENTS", path)
    components = {}
    for statement in def_statements(body):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise CannotRun(f"{path}: unparsed component '{statement[:60]}'")
        components[unescape(head.group(1))] = head.group(2)
    if len(components) != count:
        raise CannotRun(f"{path}: COMPONENTS says {count}, {len(components)} read")
    return components


def def_core_box(text, path, site_sizes):
    """Bounding box of the rows in um, the core area of a floorplan."""
    dbu = def_units(text, path)
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in site_sizes:
            raise CannotRun(f"{path}: row site {site} is in no LEF")
        width, height = site_sizes[site]
        x, y = int(x) / dbu, int(y) / dbu
        span_x = (int(count_x) - 1) * int(step_x or 0) / dbu + width
        span_y = (int(count_y) - 1) * int(step_y or 0) / dbu + height
        boxes.append((x, y, x + span_x, y + span_y))
    if not boxes:
        raise CannotRun(f"{path}: no ROW statements")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def lef_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


# ---------------------------------------------------------------- Verilog netlist
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def netlist_module(text, top, path):
    text = strip_comments(text)
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*(?:\([^;]*\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path}: no module {top}")
    return match.group(1)


def netlist_ports(body):
    """Port name to (direction, msb, lsb); msb and lsb are None for a scalar."""
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body, re.M):
        bounds = (None, None)
        if width:
            msb, lsb = re.findall(r"\d+", width)
            bounds = (int(msb), int(lsb))
        for name in names.split(","):
            ports[name.strip()] = (direction, *bounds)
    return ports


def port_bits(ports, name):
    direction, msb, lsb = ports[name]
    if msb is None:
        return [name]
    step = 1 if msb >= lsb else -1
    return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def netlist_instances(body, path):
    """(cell, instance, {pin: net}) for each instance, and the assigns as (left, right)."""
    instances = []
    assigns = []
    statement_pattern = re.compile(rf"^\s*({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
            if not match:
                raise CannotRun(f"{path}: unparsed assign '{statement[:60]}'")
            assigns.append((unescape(match.group(1)).strip(), unescape(match.group(2)).strip()))
            continue
        match = statement_pattern.match(statement)
        if not match:
            raise CannotRun(f"{path}: unparsed statement '{statement[:60]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", match.group(3)):
            pins[pin] = unescape(net).strip()
        instances.append((match.group(1).strip(), unescape(match.group(2)).strip(), pins))
    return instances, assigns
