#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py  Sign-off power by cell class, unit and flavour
# ------------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import statistics
import subprocess
import sys
import textwrap
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER_TOLERANCE = 0.001
SETUP_BOUNDS_PS = (50, 100, 200)
CORNERS = {"SS": "slow", "FF": "fast"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR_ORDER = ["LVT", "RVT", "SLVT", "none"]
PHYSICAL_LEF_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
CLOCK_TREE_UNIT = "clock tree"
PORT_UNIT = "ports"
UNREACHED_UNIT = "unreached"

# A synthesized netlist other than the one the layout grew from shares
# generated names with it by chance only
SYNTH_MISMATCH_LIMIT = 0.01

CLASSES = [
    ("macro", "Macros"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock tree and muxes"),
    ("register", "Registers"),
    ("hold", "Hold buffers and delay cells"),
    ("design_repair", "Slew, capacitance and fanout buffers"),
    ("port_buffer", "Port buffers"),
    ("setup_buffer", "Setup repair buffers"),
    ("sized_up", "Logic sized up by timing repair"),
    ("rebuilt", "Logic rebuilt by setup repair"),
    ("logic", "Other logic"),
]
CLASS_TITLES = dict(CLASSES)
BUFFER_CLASSES = ("hold", "design_repair", "port_buffer", "setup_buffer")

# Commands of each layout stage, as the flow scripts run them. Timing-driven
# global placement keeps the buffers of its repair_design.
STAGE_COMMANDS = {
    "global_place": {"repair_design"},
    "place_repair": {"buffer_ports", "repair_design", "repair_setup"},
    "cts": {"clock_tree", "repair_design", "repair_setup", "repair_hold"},
    "global_route": {"repair_design", "repair_setup", "repair_hold"},
    "route": set(),
    "eco": {"repair_design", "repair_setup", "repair_hold"},
}
STAGE_ORDER = list(STAGE_COMMANDS)
FUNCTIONAL_ECO = re.compile(r"^eco\d+$")

# Names that the placer and its repairs give new cells, with the command
# that makes them; rebuffer names come from both repair commands
NAME_FAMILIES = [
    ("port", re.compile(r"^(input|output)\d+$"), "``input<N>``, ``output<N>``", {"buffer_ports"}),
    ("load_slew", re.compile(r"^load_slew\d+$"), "``load_slew<N>``", {"repair_design"}),
    ("rebuffer", re.compile(r"^rebuffer\d+$"), "``rebuffer<N>``", {"repair_setup", "repair_design"}),
    ("remap", re.compile(r"^remap\d+$"), "``remap<N>``", {"repair_setup"}),
    ("hold", re.compile(r"^hold\d+$"), "``hold<N>``", {"repair_hold"}),
    ("clock", re.compile(r"^(clkbuf_|clkload)|_delay\d+$"), "``clkbuf_*``, ``*_delay<N>``", {"clock_tree"}),
    ("eco", re.compile(r"^eco\d+_\d+$"), "``eco<N>_<M>``", {"functional_eco"}),
    ("synthesis", re.compile(r"^_\d+_$"), "``_<N>_``", set()),
]
FAMILY_PATTERNS = {family: text for family, _, text, _ in NAME_FAMILIES}
FAMILY_COMMANDS = {family: commands for family, _, _, commands in NAME_FAMILIES}


class Failure(Exception):
    pass


def milliwatts(watts):
    return watts * 1000.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def shown(path):
    relative = os.path.relpath(path)
    return str(path) if relative.startswith("..") else relative


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
def kit_files(settings):
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty and LEF cannot be found")
    if not settings.is_file():
        raise Failure(f"missing file {settings}")
    script = (f"set ::env(FLOW_HOME) {{{os.environ['FLOW_HOME']}}}\n"
              f"source {{{settings}}}\n"
              "puts [join $lib_files(slow) \\n]\nputs ---\n"
              "puts [join [concat $cell_lefs $macro_lefs] \\n]\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except FileNotFoundError:
        raise Failure("tclsh is missing, so the flow settings cannot be read")
    if result.returncode != 0 or "---" not in result.stdout.split("\n"):
        raise Failure(f"{settings}: the settings do not give lib_files(slow), cell_lefs and macro_lefs")
    libraries, lefs = result.stdout.split("\n---\n")
    return [Path(line) for line in libraries.split()], [Path(line) for line in lefs.split()]


def read_lef(path, masters):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    macro = None
    macro_name = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro_name = words[1]
                macro = {"class": "", "pins": {}}
                masters[macro_name] = macro
                pin = None
            elif macro is None:
                continue
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif keyword == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif keyword == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro_name:
                    macro = None


LIBERTY_ITEM = re.compile(
    r'^[ \t]*(?:(cell|pin|bus|ff|latch)[ \t]*\([ \t]*"?([^")]*?)"?[ \t]*\)'
    r'|(direction|clock|function|clock_gating_integrated_cell)[ \t]*:[ \t]*"?([^";]*?)"?[ \t]*;)',
    re.M)


def read_liberty(path, cells):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = None
    pin = None
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, attribute, value = match.groups()
        if group == "cell":
            cell = {"pins": {}, "sequential": False, "gate": False}
            cells[argument] = cell
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = cell["pins"].setdefault(argument, {"direction": "", "clock": False, "function": None})
        elif group in ("ff", "latch"):
            cell["sequential"] = True
        elif attribute == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif pin is None:
            continue
        elif attribute == "direction":
            pin["direction"] = value
        elif attribute == "clock":
            pin["clock"] = value == "true"
        elif attribute == "function":
            pin["function"] = re.sub(r"\s+", "", value)


def lef_physical(macro):
    signal_pins = [pin for pin, entry in macro["pins"].items() if entry["use"] not in ("POWER", "GROUND")]
    return not signal_pins or any(macro["class"].startswith(kind) for kind in PHYSICAL_LEF_CLASSES)


def strip_parentheses(function):
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function


def master_views(names, lef, liberty):
    """Kind, pins and function of every master in use."""
    views = {}
    for name in names:
        if name not in lef:
            raise Failure(f"master {name} is in no LEF of the settings")
        macro = lef[name]
        signal_pins = {pin: entry for pin, entry in macro["pins"].items()
                       if entry["use"] not in ("POWER", "GROUND")}
        view = {"name": name, "pins": {pin: entry["direction"] for pin, entry in signal_pins.items()},
                "buses": defaultdict(list), "clock_pins": set(), "kind": "logic", "function": None,
                "flavour": "none"}
        for pin in signal_pins:
            bit = re.match(r"^(.+)\[(\d+)\]$", pin)
            if bit:
                view["buses"][bit.group(1)].append(int(bit.group(2)))
        for bus in view["buses"].values():
            bus.sort(reverse=True)
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if flavour:
            view["flavour"] = FLAVOURS[flavour.group(1)]

        if lef_physical(macro):
            view["kind"] = "physical"
            views[name] = view
            continue
        if name not in liberty:
            raise Failure(f"master {name} is in no Liberty file of the settings")
        cell = liberty[name]
        view["clock_pins"] = {pin for pin, entry in cell["pins"].items() if entry["clock"]}
        outputs = {pin: entry["function"] for pin, entry in cell["pins"].items()
                   if entry["direction"] == "output"}
        inputs = sorted(pin for pin, entry in cell["pins"].items() if entry["direction"] == "input")
        view["function"] = (tuple(inputs), tuple(sorted(outputs.items(), key=lambda item: item[0])))
        if macro["class"].startswith("BLOCK"):
            view["kind"] = "macro"
        elif cell["gate"]:
            view["kind"] = "gate"
        elif cell["sequential"]:
            view["kind"] = "register"
        elif not inputs and outputs and all(function in ("0", "1") for function in outputs.values()):
            view["kind"] = "tie"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = strip_parentheses(next(iter(outputs.values())) or "")
            if function == inputs[0]:
                view["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                view["kind"] = "inverter"
        views[name] = view
    return views


def stronger(master, reference):
    strength = drive_strength(master)
    return strength is not None and strength > (drive_strength(reference) or strength)


def drive_strength(master):
    """Drive strength from the cell name (NAND2x1p5 gives 1.5), or None."""
    match = re.match(r"^(.+?)x(p\d+|\d+(?:p\d+)?)[A-Za-z]*_ASAP7_75t_\w+$", master)
    if not match:
        return None
    return float(match.group(2).replace("p", "."))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)"
    r"|([().,;{}\[\]:=])|(\S))", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class VerilogReader:
    def __init__(self, path):
        if not path.is_file():
            raise Failure(f"missing file {path}")
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            comment, escaped, name, number, symbol, other = match.groups()
            if comment is not None:
                continue
            if other is not None:
                self.fail(match.start(6), f"unparsed character {other!r}")
            if escaped is not None:
                self.tokens.append(("name", escaped[1:], match.start(2)))
            elif name is not None:
                self.tokens.append(("name", name, match.start(3)))
            elif number is not None:
                self.tokens.append(("number", number, match.start(4)))
            else:
                self.tokens.append(("symbol", symbol, match.start(5)))
        self.index = 0

    def fail(self, position, message):
        raise Failure(f"{self.path}:{line_of(self.text, position)}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind or "a token"
            self.fail(token[2], f"unparsed statement: {wanted} expected, {token[1] or 'end of file'} found")
        self.index += 1
        return token

    def at(self, value):
        token = self.peek()
        return token[0] == "symbol" and token[1] == value


def bit_range(reader):
    reader.take("symbol", "[")
    first = int(reader.take("number")[1])
    last = first
    if reader.at(":"):
        reader.take("symbol", ":")
        last = int(reader.take("number")[1])
    reader.take("symbol", "]")
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def expression(reader, vectors):
    """Bits of a connection, most significant first; None for a constant."""
    if reader.at("{"):
        reader.take("symbol", "{")
        bits = expression(reader, vectors)
        while reader.at(","):
            reader.take("symbol", ",")
            bits += expression(reader, vectors)
        reader.take("symbol", "}")
        return bits
    kind, value, position = reader.peek()
    if kind == "number":
        reader.take()
        width = re.match(r"^(\d+)'", value)
        if not width:
            reader.fail(position, f"unsized constant {value}")
        return [None] * int(width.group(1))
    name = reader.take("name")[1]
    if reader.at("["):
        return [f"{name}[{bit}]" for bit in bit_range(reader)]
    if name in vectors:
        return list(vectors[name])
    return [name]


def read_netlist(path):
    reader = VerilogReader(path)
    netlist = {"module": None, "ports": {}, "vectors": {}, "instances": {}, "assigns": []}
    reader.take("name", "module")
    netlist["module"] = reader.take("name")[1]
    reader.take("symbol", "(")
    while not reader.at(")"):
        reader.take("name")
        if not reader.at(")"):
            reader.take("symbol", ",")
    reader.take("symbol", ")")
    reader.take("symbol", ";")

    while True:
        kind, value, position = reader.take("name")
        if value == "endmodule":
            break
        if value in DECLARATIONS:
            bits = bit_range(reader) if reader.at("[") else None
            names = [reader.take("name")[1]]
            while reader.at(","):
                reader.take("symbol", ",")
                names.append(reader.take("name")[1])
            reader.take("symbol", ";")
            for name in names:
                members = [f"{name}[{bit}]" for bit in bits] if bits else [name]
                if bits:
                    netlist["vectors"][name] = members
                if value != "wire":
                    for member in members:
                        netlist["ports"][member] = value
        elif value == "assign":
            target = expression(reader, netlist["vectors"])
            reader.take("symbol", "=")
            source = expression(reader, netlist["vectors"])
            reader.take("symbol", ";")
            if len(target) != len(source):
                reader.fail(position, "assign of unequal widths")
            netlist["assigns"] += list(zip(target, source))
        else:
            master = value
            name = reader.take("name")[1]
            if name in netlist["instances"]:
                reader.fail(position, f"instance {name} stands twice")
            connections = []
            reader.take("symbol", "(")
            while not reader.at(")"):
                reader.take("symbol", ".")
                pin = reader.take("name")[1]
                reader.take("symbol", "(")
                bits = [] if reader.at(")") else expression(reader, netlist["vectors"])
                reader.take("symbol", ")")
                connections.append((pin, bits))
                if not reader.at(")"):
                    reader.take("symbol", ",")
            reader.take("symbol", ")")
            reader.take("symbol", ";")
            netlist["instances"][name] = (master, connections)
    if reader.peek()[0] != "end":
        reader.fail(reader.peek()[2], "text after endmodule; the netlist must be one flat module")
    return netlist


class Graph:
    """Pins of every net: drivers and loads, ports as cell ''."""

    def __init__(self, netlist, views, path):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for target, source in netlist["assigns"]:
            if target is not None and source is not None and find(target) != find(source):
                alias[find(target)] = find(source)

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in netlist["ports"].items():
            if direction == "input":
                self.drivers[find(port)].append(("", port))
            else:
                self.loads[find(port)].append(("", port))
        for cell, (master, connections) in netlist["instances"].items():
            view = views[master]
            for pin, bits in connections:
                if pin in view["pins"]:
                    pins = [pin]
                elif pin in view["buses"]:
                    pins = [f"{pin}[{bit}]" for bit in view["buses"][pin]]
                else:
                    raise Failure(f"{path}: {cell}: pin {pin} is not on {master}")
                if not bits:
                    continue
                if len(bits) != len(pins):
                    raise Failure(f"{path}: {cell}: pin {pin} of {master} takes {len(pins)} bits, "
                                  f"the netlist gives {len(bits)}")
                for bit_pin, net in zip(pins, bits):
                    if net is None:
                        continue
                    net = find(net)
                    if view["pins"][bit_pin] == "OUTPUT":
                        self.drivers[net].append((cell, bit_pin))
                        self.outputs[cell].append((bit_pin, net))
                    else:
                        self.loads[net].append((cell, bit_pin))
                        self.inputs[cell].append((bit_pin, net))
        self.find = find


# ------------------------------------------------------------------------------
# Stage databases, power and slack tables
# ------------------------------------------------------------------------------
def read_def_components(path, module):
    """Component names and masters of a DEF; the file is read up to END COMPONENTS."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    components = {}
    declared = None
    design = None
    with open(path) as lines:
        number = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1] if len(words) > 1 else ""
            elif words[:1] == ["COMPONENTS"]:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                declared = int(words[1])
                break
        if declared is None:
            raise Failure(f"{path}: no COMPONENTS section")

        # One statement a component, from "- name master" to ";"
        statement = []
        start = number
        ended = False
        for number, line in enumerate(lines, number + 1):
            if line.startswith("END COMPONENTS"):
                ended = not statement
                break
            words = line.split()
            if not statement:
                start = number
                if words[:1] != ["-"] or len(words) < 3:
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            statement += words
            if words and words[-1] == ";":
                name = statement[1]
                components[unescape(name) if "\\" in name else name] = statement[2]
                statement = []
        if not ended:
            raise Failure(f"{path}:{start}: COMPONENTS section does not end")
    if design != module:
        raise Failure(f"{path}: DEF of design {design}, the netlist is {module}")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} cells, {len(components)} read")
    return components


POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Failure(f"{path}:1: unparsed header: {' '.join(header)[:80]}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def read_report(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return {name: float(figures[name]) for name in REPORT_FIGURES}
    except ValueError:
        raise Failure(f"{path}: not JSON")
    except KeyError as missing:
        raise Failure(f"{path}: no figures.{missing.args[0]}")
    except TypeError:
        raise Failure(f"{path}: figures hold a value that is not a number")


SLACK_TITLE = re.compile(r"^# cell_slack: mode (\S+) corner (\S+) worst setup (\S+) hold (\S+)$")
SLACK_HEADER = "instance\tmaster\tsetup_ps\thold_ps"


def slack_value(field):
    return None if field == "-" else float(field)


def read_slack(label, path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    match = re.match(r"^(\w+)_(SS|FF)$", label)
    if not match:
        raise Failure(f"--slack {label}: the label must be MODE_SS (setup) or MODE_FF (hold)")
    mode, corner = match.groups()
    rows = {}
    with open(path) as lines:
        title = SLACK_TITLE.match(lines.readline().rstrip("\n"))
        if not title:
            raise Failure(f"{path}:1: unparsed line, a cell_slack title expected")
        if title.group(1) != mode or title.group(2) != CORNERS[corner]:
            raise Failure(f"{path}: table of {title.group(1)} at {title.group(2)}, labelled {label}")
        if lines.readline().rstrip("\n") != SLACK_HEADER:
            raise Failure(f"{path}:2: unparsed header")
        for number, line in enumerate(lines, 3):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                setup, hold = slack_value(fields[2]), slack_value(fields[3])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            name = unescape(fields[0])
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} stands twice")
            rows[name] = (fields[1], setup, hold)
    return mode, corner, rows


def read_design_clocks(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    try:
        ports = [clock["port"] for clock in json.loads(path.read_text())["clocks"]]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no list of clocks with their ports")
    if not ports:
        raise Failure(f"{path}: no clocks")
    return ports


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# A cell is on the clock network if it lies on a path from a clock port to a
# clock pin of a register, clock gate or macro: reached forward from the
# ports and backward from the clock pins. Select logic of the muxes is
# reached from the clock pins only, data logic fed by a clock from the ports
# only.
def clock_network(graph, cells, views, clock_ports):
    def kind(cell):
        return views[cells[cell]]["kind"]

    forward = set()
    frontier = [graph.find(port) for port in clock_ports]
    while frontier:
        net = frontier.pop()
        for cell, pin in graph.loads[net]:
            if not cell or cell in forward or kind(cell) in ("register", "macro", "physical"):
                continue
            if kind(cell) == "gate" and pin not in views[cells[cell]]["clock_pins"]:
                continue
            forward.add(cell)
            frontier += [output for _, output in graph.outputs[cell]]

    backward = set()
    frontier = []
    for cell, master in cells.items():
        if views[master]["kind"] in ("register", "gate", "macro"):
            frontier += [net for pin, net in graph.inputs[cell] if pin in views[master]["clock_pins"]]
    while frontier:
        net = frontier.pop()
        for cell, pin in graph.drivers[net]:
            if not cell or cell in backward or kind(cell) in ("register", "macro"):
                continue
            backward.add(cell)
            clock_pins = views[cells[cell]]["clock_pins"] if kind(cell) == "gate" else None
            frontier += [net for input_pin, net in graph.inputs[cell]
                         if clock_pins is None or input_pin in clock_pins]
    return {cell for cell in forward & backward if kind(cell) != "gate"}


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def majority(votes):
    if not votes:
        return None
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def assign_units(graph, cells, views, classes):
    """Unit of every cell, with the number of cells whose unit was traced."""
    units = {}
    for cell in cells:
        if classes[cell] == "clock_tree":
            units[cell] = CLOCK_TREE_UNIT
        elif "." in cell:
            units[cell] = cell.split(".", 1)[0]

    # An output port takes the unit of the nearest named cells behind it
    port_units = {}

    def port_unit(port):
        if port in port_units:
            return port_units[port]
        seen = set()
        level = [graph.find(port)]
        found = None
        while level and not found:
            votes = Counter()
            next_level = []
            for net in level:
                for cell, _ in graph.drivers[net]:
                    if not cell or cell in seen:
                        continue
                    seen.add(cell)
                    if "." in cell and classes[cell] != "clock_tree":
                        votes[units[cell]] += 1
                    elif classes[cell] not in ("register", "macro", "clock_tree"):
                        next_level += [input_net for _, input_net in graph.inputs[cell]]
            found = majority(votes)
            level = next_level
        port_units[port] = found or PORT_UNIT
        return port_units[port]

    def fanout(cell):
        return [load for _, net in graph.outputs[cell] for load in graph.loads[net]]

    # Other cells take the unit most of their loads lead to, depth first
    traced = 0
    state = {}
    for start in cells:
        if start in units:
            continue
        stack = [(start, iter(fanout(start)))]
        state[start] = "open"
        while stack:
            cell, loads = stack[-1]
            descended = False
            for load, _ in loads:
                if load and load not in units and load not in state:
                    state[load] = "open"
                    stack.append((load, iter(fanout(load))))
                    descended = True
                    break
            if descended:
                continue
            stack.pop()
            votes = Counter()
            for load, pin in fanout(cell):
                if not load:
                    unit = port_unit(pin)
                elif "." in load:
                    unit = load.split(".", 1)[0]
                else:
                    unit = units.get(load)
                if unit and unit != UNREACHED_UNIT:
                    votes[unit] += 1
            units[cell] = majority(votes) or UNREACHED_UNIT
            state[cell] = "done"
            traced += 1
    return units, traced


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def name_family(cell):
    for family, pattern, _, _ in NAME_FAMILIES:
        if pattern.search(cell):
            return family
    return None


def stage_commands(label):
    if FUNCTIONAL_ECO.match(label):
        return {"functional_eco"}
    return STAGE_COMMANDS[label]


def classify(cells, views, synth, clock_cells, stages):
    """Class and rule of every cell, with the cells not classed cleanly."""
    classes = {}
    rules = {}
    doubts = defaultdict(list)
    synth_compared = 0
    synth_differs = []

    def first_stage(cell):
        for label, names in stages:
            if cell in names:
                return label
        return None

    # Stages in which a cell became stronger than in the stage before
    def growth(cell, reference):
        grown = []
        previous = reference
        for label, names in stages:
            if cell in names:
                if stronger(names[cell], previous):
                    grown.append(label)
                previous = names[cell]
        return grown

    for cell, master in cells.items():
        view = views[master]
        kind = view["kind"]
        family = name_family(cell)
        in_synth = cell in synth
        stage = first_stage(cell) if stages else None
        commands = stage_commands(stage) if stage else set()
        if in_synth and "." not in cell and kind not in ("register", "macro", "gate"):
            synth_compared += 1
            if views[synth[cell]]["function"] != view["function"]:
                synth_differs.append(cell)

        if kind == "macro":
            found = ("macro", "LEF class BLOCK")
        elif kind == "gate":
            found = ("clock_gate", "Liberty clock_gating_integrated_cell")
        elif cell in clock_cells:
            found = ("clock_tree", "on a clock path from a clock port to a clock pin")
        elif kind == "register":
            found = ("register", "Liberty ff or latch group")
        elif family == "hold":
            found = ("hold", f"name {FAMILY_PATTERNS['hold']}")
        elif family == "load_slew":
            found = ("design_repair", f"name {FAMILY_PATTERNS['load_slew']}")
        elif family == "rebuffer" and stage and "repair_setup" not in commands \
                and "repair_design" in commands:
            found = ("design_repair", f"name {FAMILY_PATTERNS['rebuffer']}, first in the {stage} DEF")
        elif family == "port":
            found = ("port_buffer", f"name {FAMILY_PATTERNS['port']}")
        elif family == "rebuffer":
            where = f", first in the {stage} DEF" if stage else ""
            found = ("setup_buffer", f"name {FAMILY_PATTERNS['rebuffer']}{where}")
        elif in_synth and views[synth[cell]]["function"] == view["function"] \
                and stronger(master, synth[cell]):
            grown = growth(cell, synth[cell])
            by_timing = [label for label in grown if "repair_setup" in stage_commands(label)]
            if not stages:
                found = ("sized_up", "stronger than in synth.v, same function")
            elif by_timing:
                found = ("sized_up", f"stronger than in synth.v, same function, grown in the "
                                     f"{by_timing[0]} DEF")
            elif grown:
                found = ("logic", f"sized up in the {grown[0]} DEF, by repair_design alone")
            else:
                found = ("sized_up", "stronger than in synth.v, same function")
                doubts["stronger than in synth.v, but in no stage DEF grown"].append(cell)
        elif family == "remap":
            found = ("rebuilt", f"name {FAMILY_PATTERNS['remap']}")
        elif in_synth:
            found = ("logic", "in synth.v")
        elif kind == "tie":
            found = ("logic", "tie cell split off by repair_design")
        elif family == "eco":
            found = ("logic", f"functional ECO cell, name {FAMILY_PATTERNS['eco']}")
        elif stage and "functional_eco" in commands:
            found = ("logic", f"functional ECO cell, first in the {stage} DEF")
        elif "." in cell:
            found = ("logic", "hierarchical name missing from synth.v")
            doubts["hierarchical name missing from synth.v, from no known stage"].append(cell)
        else:
            found = ("logic", "no rule")
            doubts["generated name that no rule knows, counted as other logic"].append(cell)
        classes[cell], rules[cell] = found

        # Cross-checks of names, stages and masters
        expected = {"tie": {"repair_design"}}.get(kind, FAMILY_COMMANDS.get(family, set()))
        if stages and not in_synth and stage is None:
            doubts["in neither synth.v nor any stage DEF"].append(cell)
        elif stage and expected and not (expected & commands):
            doubts[f"named as {FAMILY_PATTERNS.get(family, 'a tie cell')}, "
                   f"but first in the {stage} DEF, which runs none of its commands"].append(cell)
        if family == "synthesis" and not in_synth:
            doubts[f"synthesis name {FAMILY_PATTERNS['synthesis']} missing from synth.v"].append(cell)
        if family == "clock" and classes[cell] != "clock_tree":
            doubts["clock tree name off the traced clock network"].append(cell)
        if classes[cell] in BUFFER_CLASSES and kind not in ("buffer", "inverter"):
            doubts[f"in {CLASS_TITLES[classes[cell]].lower()}, but not a buffer or inverter"].append(cell)

    if synth_differs:
        doubts["logic cell whose function differs from synth.v"] += synth_differs
    return classes, rules, doubts, (synth_compared, len(synth_differs))


# ------------------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------------------
class Sum:
    def __init__(self):
        self.cells = 0
        self.parts = [0.0, 0.0, 0.0, 0.0]

    def add(self, row):
        self.cells += 1
        for index in range(4):
            self.parts[index] += row[index]


def slack_summary(cells, setup, hold):
    worst_setup = []
    relaxed = [0] * len(SETUP_BOUNDS_PS)
    worst_hold = None
    for cell in cells:
        timed = [value for value in setup[cell] if value is not None]
        if timed:
            worst_setup.append(min(timed))
            for index, bound in enumerate(SETUP_BOUNDS_PS):
                if min(timed) > bound:
                    relaxed[index] += 1
        holds = [value for value in hold[cell] if value is not None]
        if holds and (worst_hold is None or min(holds) < worst_hold):
            worst_hold = min(holds)
    return {"timed": len(worst_setup),
            "worst": min(worst_setup) if worst_setup else None,
            "median": statistics.median(worst_setup) if worst_setup else None,
            "hold": worst_hold, "relaxed": relaxed}


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def simple_table(header, rows):
    """reStructuredText simple table, numbers right aligned."""
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    numeric = [column > 0 and all(re.match(r"^(-?[\d.]+|-)$", row[column]) for row in rows)
               for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.rjust(width) if right else cell.ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, width=88) + [""]


def heading(title, rule):
    return [title, rule * len(title), ""]


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def power_rows(groups, order, grand_total, fixed):
    rows = []
    for key, title in order:
        group = groups.get(key)
        if not group or not group.cells:
            continue
        internal, switching, leakage, total = (milliwatts(part) for part in group.parts)
        rows.append([title, str(group.cells), number(internal), number(switching), number(leakage),
                     number(total), f"{100 * total / grand_total:.1f}"])
    if fixed["mw"]:
        rows.append(["Fixed macro figures", str(fixed["macros"]), "-", "-", "-", number(fixed["mw"]),
                     f"{100 * fixed['mw'] / grand_total:.1f}"])
    return rows


def total_row(totals, grand_total):
    return ["Total", str(totals.cells)] + [number(milliwatts(part)) for part in totals.parts[:3]] + \
        [number(grand_total), "100.0"]


POWER_HEADER_ROW = ["Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                    "Total (mW)", "Share (%)"]


def write_document(path, facts):
    title = f"Power breakdown of {facts['module']}"
    grand_total = facts["grand_total"]
    fixed = facts["fixed"]
    lines = [".. " + "-" * 75,
             f".. {path.name}  Sign-off power by cell class, unit and flavour",
             ".. " + "-" * 75, "",
             ".. Generated by scripts/power_breakdown.py. Do not edit.", "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        f"The sign-off power of every cell of {facts['module']} is summed below by class, by "
        f"unit and by threshold flavour. The sign-off's power table gives "
        f"{grand_total - fixed['mw']:.3f} mW over {facts['totals'].cells} cells, and the fixed "
        f"figures of the macros add {fixed['mw']:.3f} mW, which makes {grand_total:.3f} mW against "
        f"the sign-off's {facts['report']['power_mw']:.3f} mW. The {facts['physical']} fill and "
        f"tap cells of the table carry no power and are left out.")
    labels = [label for label, _, _ in facts["stages"]]
    if not labels:
        lines += paragraph(
            "Note that no stage DEF was given, so the layout stage that made each cell is not "
            "known. Port, repair and hold buffers are classed by their names alone. Every "
            "``rebuffer<N>`` cell then counts as a setup repair buffer, although timing-driven "
            "global placement makes them too, and every cell stronger than in synth.v counts as "
            "sized up by timing repair.")
    elif "global_place" not in labels:
        lines += paragraph(
            "Note that no DEF of global placement was given, so the ``rebuffer<N>`` cells of its "
            "repair_design count as setup repair buffers of the first stage that holds them.")

    lines += heading("1 Power by class", "=")
    lines += paragraph(
        "Each cell is counted once, in the first class of the table that it falls in. Register "
        "internal power includes that of their clock pins. Section 6 gives the rule for each "
        "class.")
    rows = power_rows(facts["by_class"], CLASSES, grand_total, fixed)
    lines += simple_table(["Class"] + POWER_HEADER_ROW, rows + [total_row(facts["totals"], grand_total)])

    lines += paragraph("The table below splits the macro power into the power table's part and "
                       "the fixed figure added for each macro.")
    rows = []
    for master, entry in sorted(facts["macros"].items()):
        rows.append([master, str(entry["count"]), number(milliwatts(entry["power"])), number(entry["each"]),
                     number(entry["count"] * entry["each"]),
                     number(milliwatts(entry["power"]) + entry["count"] * entry["each"])])
    lines += simple_table(["Master", "Macros", "Table (mW)", "Fixed each (mW)", "Fixed (mW)",
                           "Total (mW)"], rows)

    lines += heading("2 Power by unit", "=")
    lines += paragraph(
        f"A cell with a hierarchical name belongs to the unit of its first name component. A "
        f"cell with a generated name takes the unit that most of its loads lead to, through "
        f"other such cells, up to the first cells with hierarchical names or an output port; "
        f"an output port takes the unit of the nearest named cells behind it. The cells of the "
        f"clock network form the unit \"{CLOCK_TREE_UNIT}\". Of {facts['totals'].cells} cells, "
        f"{facts['traced']} took their unit by tracing.")
    if PORT_UNIT in facts["by_unit"]:
        lines += paragraph(
            f"Cells that lead only to output ports with no named cell behind them, such as the tie "
            f"cells and buffers of constant outputs, form the unit \"{PORT_UNIT}\".")
    order = sorted(facts["by_unit"], key=lambda unit: -facts["by_unit"][unit].parts[3])
    rows = power_rows(facts["by_unit"], [(unit, unit) for unit in order], grand_total, fixed)
    lines += simple_table(["Unit"] + POWER_HEADER_ROW, rows + [total_row(facts["totals"], grand_total)])

    lines += heading("3 Power by flavour", "=")
    lines += paragraph("The flavour is read from the end of the cell name (_L, _R and _SL for LVT, "
                       "RVT and SLVT). Macros have none.")
    rows = power_rows(facts["by_flavour"], [(flavour, flavour) for flavour in FLAVOUR_ORDER],
                      grand_total, fixed)
    lines += simple_table(["Flavour"] + POWER_HEADER_ROW, rows + [total_row(facts["totals"], grand_total)])

    lines += heading("4 Class by flavour", "=")
    lines += paragraph("The table below gives the cells and total power (mW) of each class by "
                       "flavour, fixed macro figures aside.")
    header = ["Class"]
    for flavour in FLAVOUR_ORDER:
        header += [f"{flavour} cells", f"{flavour} mW"]
    rows = []
    for key, class_title in CLASSES:
        if not facts["by_class"].get(key):
            continue
        row = [class_title]
        for flavour in FLAVOUR_ORDER:
            group = facts["by_class_flavour"].get((key, flavour))
            row += [str(group.cells), number(milliwatts(group.parts[3]))] if group else ["0", "-"]
        rows.append(row)
    lines += simple_table(header, rows)

    lines += heading("5 Slack by class", "=")
    modes = ", ".join(facts["setup_modes"])
    lines += paragraph(
        f"Each cell's setup slack is its worst over the modes {modes} at SS, and its hold slack "
        f"its worst over the modes {', '.join(facts['hold_modes'])} at FF, both over the signal "
        f"pins of the cell. The class gives the worst and the median of these. The last columns "
        f"count the cells whose setup slack at SS exceeds the bound in every mode, the candidates "
        f"for slower or smaller cells; a mode in which no timed path passes a cell sets it no "
        f"bound. Cells with no timed path in any mode are left out.")
    header = ["Class", "Timed", "Worst setup (ps)", "Median setup (ps)", "Worst hold (ps)"] + \
        [f"Setup > {bound}" for bound in SETUP_BOUNDS_PS]
    rows = []
    for key, class_title in CLASSES:
        summary = facts["slack"].get(key)
        if not summary:
            continue
        rows.append([class_title, str(summary["timed"]), number(summary["worst"], 1),
                     number(summary["median"], 1), number(summary["hold"], 1)] +
                    [str(count) for count in summary["relaxed"]])
    lines += simple_table(header, rows)

    lines += heading("6 Classification", "=")
    lines += paragraph(
        "Macros, clock gates and registers are known by their LEF class and Liberty groups. The "
        "clock network is traced in the netlist, forward from the clock ports that the design's "
        "JSON names and backward from the clock pins of registers, clock gates and macros. A cell "
        "reached both ways is on a clock path. The select logic of the muxes is reached from the "
        "clock pins only, so it stays with the logic.")
    text = ("Repair buffers are known by the names that the placer's commands give new cells. A "
            "logic cell that stands in synth.v under the same name and with the same Liberty "
            "function, but with a larger drive strength, was sized up.")
    if labels:
        text += (" A ``rebuffer<N>`` cell is made by repair_design in global placement and by setup "
                 "repair in the later stages, so the first stage DEF that holds it decides. A sized "
                 "cell counts as sized up by timing repair if it grew in a stage that runs setup "
                 "repair. Placement repair runs repair_design as well, and the sizes of the two "
                 "cannot be told apart there.")
    lines += paragraph(text + " The table below gives the cells that each rule classed.")
    rows = []
    for key, class_title in CLASSES:
        for rule, count in sorted(facts["rules"].get(key, {}).items(), key=lambda item: -item[1]):
            rows.append([class_title, rule, str(count)])
    lines += simple_table(["Class", "Rule", "Cells"], rows)
    lines += paragraph("The clock network holds the cells below, by name.")
    rows = [[family, str(count)] for family, count in sorted(facts["clock_families"].items(),
                                                             key=lambda item: -item[1])]
    lines += simple_table(["Names", "Cells"], rows)
    if facts["stages"]:
        lines += paragraph("The stage DEFs were read in the order below. Each cell counts from the "
                           "first DEF that holds it.")
        rows = [[label, str(count), str(new)] for label, count, new in facts["stages"]]
        lines += simple_table(["Stage", "Cells", "New cells in netlist"], rows)

    lines += heading("7 Inputs and checks", "=")
    lines += paragraph("The table below gives the files read.")
    lines += simple_table(["Input", "File"], [[role, f"``{name}``"] for role, name in facts["inputs"]])
    lines += paragraph("The run stops on any failed check. The table below gives those that "
                       "passed.")
    lines += simple_table(["Check", "Result"], facts["checks"])
    text = ("The Liberty files of the slow corner and the LEF files that the flow settings name "
            "are read only for cell kinds, pins, directions and functions.")
    if labels:
        text += " Stage DEFs are read up to the end of their COMPONENTS section."
    lines += paragraph(text + " The sign-off groups below are given for comparison and are not "
                       "checked, because the sign-off forms its groups by its own rules.")
    lines += simple_table(["Sign-off figure", "Sign-off (mW)", "Here (mW)", "Classes here"],
                          facts["comparison"])

    lines += heading("8 Cells not classed cleanly", "=")
    if facts["doubts"]:
        lines += paragraph("The cells below were classed, but a cross-check of names, stages or "
                           "masters did not agree.")
        rows = [[reason, str(len(members)), f"``{members[0]}``"] for reason, members in facts["doubts"].items()]
        lines += simple_table(["Finding", "Cells", "Example"], rows)
    else:
        lines += paragraph("Every cross-check of names, stages and masters agreed.")
    path.write_text("\n".join(lines).rstrip("\n") + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def pairs(values, option):
    found = []
    for value in values:
        if "=" not in value:
            raise Failure(f"{option} {value}: LABEL=VALUE expected")
        label, _, text = value.partition("=")
        if label in (entry[0] for entry in found):
            raise Failure(f"{option} {label} is given twice")
        found.append((label, text))
    return found


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--synth", required=True, type=Path)
    parser.add_argument("--stage-def", action="append", default=[])
    parser.add_argument("--slack", action="append", default=[])
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--output", required=True, type=Path)
    options = parser.parse_args()
    checks = []

    # Options
    stage_files = pairs(options.stage_def, "--stage-def")
    for label, _ in stage_files:
        if label not in STAGE_COMMANDS and not FUNCTIONAL_ECO.match(label):
            raise Failure(f"--stage-def {label}: not a stage of the flow ({', '.join(STAGE_ORDER)}, eco<N>)")
    positions = [STAGE_ORDER.index(label) if label in STAGE_ORDER else len(STAGE_ORDER) + int(label[3:])
                 for label, _ in stage_files]
    if positions != sorted(positions):
        raise Failure("--stage-def: the stages must be given in the order of the flow")
    fixed_each = {}
    for master, text in pairs(options.macro_mw, "--macro-mw"):
        try:
            fixed_each[master] = float(text)
        except ValueError:
            raise Failure(f"--macro-mw {master}={text}: not a number")
    slack_files = pairs(options.slack, "--slack")
    if not slack_files:
        raise Failure("no --slack table given")

    # Inputs
    for path in [options.power, options.report, options.netlist, options.synth, options.design] + \
            [Path(text) for _, text in stage_files + slack_files]:
        if not path.is_file():
            raise Failure(f"missing file {path}")
    report = read_report(options.report)
    clock_ports = read_design_clocks(options.design)
    netlist = read_netlist(options.netlist)
    synth_netlist = read_netlist(options.synth)
    power = read_power(options.power)
    libraries, lefs = kit_files(options.settings)
    lef = {}
    for path in lefs:
        read_lef(path, lef)
    liberty = {}
    for path in libraries:
        read_liberty(path, liberty)

    cells = {name: master for name, (master, _) in netlist["instances"].items()}
    synth = {name: master for name, (master, _) in synth_netlist["instances"].items()}
    views = master_views(set(cells.values()) | set(synth.values()) | {row[0] for row in power.values()},
                         lef, liberty)
    physical_in_netlist = [cell for cell, master in cells.items() if views[master]["kind"] == "physical"]
    for cell in physical_in_netlist:
        del cells[cell]
    graph = Graph(netlist, views, options.netlist)
    for port in clock_ports:
        if netlist["ports"].get(port) != "input":
            raise Failure(f"{options.design}: clock port {port} is not an input of the netlist")
    checks.append(["Netlist parsed", f"{len(cells)} cells, {len(netlist['ports'])} port bits"])
    checks.append(["synth.v parsed", f"{len(synth)} cells"])

    # Power table against the netlist
    physical = 0
    missing = []
    for name, row in power.items():
        view = views[row[0]]
        if view["kind"] == "physical":
            physical += 1
            if row[4] != 0.0:
                raise Failure(f"{options.power}: physical cell {name} ({row[0]}) carries power")
        elif name not in cells:
            missing.append(name)
        elif cells[name] != row[0]:
            raise Failure(f"{options.power}: {name} is {row[0]}, the netlist has {cells[name]}")
    if missing:
        raise Failure(f"{options.power}: {plural(len(missing), 'instance')} that the netlist does not "
                      f"have, such as {missing[0]}")
    unpowered = [cell for cell in cells if cell not in power]
    if unpowered:
        raise Failure(f"{options.power}: {plural(len(unpowered), 'netlist instance')} missing, such as "
                      f"{unpowered[0]}")
    checks.append(["Power table against the netlist", f"{len(cells)} cells match, {physical} physical apart"])

    # Fixed macro figures and the total
    macros = {}
    for cell, master in cells.items():
        if views[master]["kind"] == "macro":
            entry = macros.setdefault(master, {"count": 0, "power": 0.0, "each": fixed_each.get(master, 0.0)})
            entry["count"] += 1
            entry["power"] += power[cell][4]
    for master in fixed_each:
        if master not in macros:
            raise Failure(f"--macro-mw {master}: the netlist has no macro of that master")
    fixed = {"macros": sum(entry["count"] for master, entry in macros.items() if master in fixed_each),
             "mw": sum(entry["count"] * entry["each"] for entry in macros.values())}
    table_total = milliwatts(sum(power[cell][4] for cell in cells))
    grand_total = table_total + fixed["mw"]
    difference = abs(grand_total - report["power_mw"]) / report["power_mw"]
    if difference > POWER_TOLERANCE:
        raise Failure(f"power total {table_total:.3f} mW plus {fixed['mw']:.3f} mW of fixed macro figures "
                      f"differs from power_mw {report['power_mw']:.3f} mW of {options.report} by "
                      f"{100 * difference:.2f}% (limit {100 * POWER_TOLERANCE:.1f}%)")
    checks.append(["Total against power_mw",
                   f"{grand_total:.3f} mW, sign-off {report['power_mw']:.3f} mW, {100 * difference:.3f}% apart"])

    # Slack tables against the netlist
    setup = defaultdict(list)
    hold = defaultdict(list)
    setup_modes = []
    hold_modes = []
    for label, text in slack_files:
        mode, corner, rows = read_slack(label, Path(text))
        unknown = [name for name in rows if name not in cells and name not in physical_in_netlist]
        if unknown:
            raise Failure(f"{text}: {plural(len(unknown), 'instance')} that the netlist does not have, "
                          f"such as {unknown[0]}; the table is of another netlist")
        absent = [cell for cell in cells if cell not in rows]
        if absent:
            raise Failure(f"{text}: {plural(len(absent), 'netlist instance')} missing, such as "
                          f"{absent[0]}; the table is of another netlist")
        for cell in cells:
            if rows[cell][0] != cells[cell]:
                raise Failure(f"{text}: {cell} is {rows[cell][0]}, the netlist has {cells[cell]}")
            if corner == "SS":
                setup[cell].append(rows[cell][1])
            else:
                hold[cell].append(rows[cell][2])
        (setup_modes if corner == "SS" else hold_modes).append(mode)
    if not setup_modes or not hold_modes:
        raise Failure("--slack: at least one SS table (setup) and one FF table (hold) are needed")
    if sorted(setup_modes) != sorted(hold_modes):
        raise Failure(f"--slack: SS tables of {', '.join(setup_modes)}, FF tables of {', '.join(hold_modes)}")
    checks.append(["Slack tables against the netlist", f"{len(slack_files)} tables, {len(cells)} cells each"])

    # Stage databases
    stages = []
    stage_rows = []
    for label, text in stage_files:
        components = read_def_components(Path(text), netlist["module"])
        stages.append((label, {name: master for name, master in components.items()
                               if master not in lef or not lef_physical(lef[master])}))
    if stages:
        seen = set()
        for label, names in stages:
            stage_rows.append((label, len(names), sum(1 for cell in cells if cell in names and
                                                      cell not in seen and cell not in synth)))
            seen.update(names)
        checks.append(["Stage DEFs read", f"{len(stages)} DEFs of {netlist['module']}"])

    # Classes, units and sums
    clock_cells = clock_network(graph, cells, views, clock_ports)
    classes, rules, doubts, (compared, differing) = classify(cells, views, synth, clock_cells, stages)
    if compared and differing > SYNTH_MISMATCH_LIMIT * compared:
        raise Failure(f"{options.synth}: {differing} of {compared} logic cells that share a name with "
                      f"the netlist have another function; it is not the netlist that the layout "
                      f"was built from")
    checks.append(["synth.v against the netlist",
                   f"{compared - differing} of {compared} shared logic names keep their function"])
    checks.append(["Clock ports are netlist inputs", ", ".join(clock_ports)])
    units, traced = assign_units(graph, cells, views, classes)
    if UNREACHED_UNIT in units.values():
        doubts["no named cell or port reached forward, unit unknown"] = \
            [cell for cell, unit in units.items() if unit == UNREACHED_UNIT]

    by_class = defaultdict(Sum)
    by_unit = defaultdict(Sum)
    by_flavour = defaultdict(Sum)
    by_class_flavour = defaultdict(Sum)
    totals = Sum()
    rule_counts = defaultdict(Counter)
    clock_families = Counter()
    for cell, master in cells.items():
        row = power[cell][1:]
        flavour = views[master]["flavour"]
        by_class[classes[cell]].add(row)
        by_unit[units[cell]].add(row)
        by_flavour[flavour].add(row)
        by_class_flavour[(classes[cell], flavour)].add(row)
        totals.add(row)
        rule_counts[classes[cell]][rules[cell]] += 1
        if classes[cell] == "clock_tree":
            family = name_family(cell)
            clock_families[FAMILY_PATTERNS[family] if family else f"``{cell.split('.', 1)[0]}.*``"] += 1

    slack = {}
    for key, _ in CLASSES:
        members = [cell for cell in cells if classes[cell] == key]
        if members:
            slack[key] = slack_summary(members, setup, hold)

    # Sign-off groups for comparison
    def class_mw(*keys):
        return sum(milliwatts(by_class[key].parts[3]) for key in keys if key in by_class)

    comparison = [
        ["clock_power_mw", number(report["clock_power_mw"]), number(class_mw("clock_tree", "clock_gate")),
         "clock tree and muxes, clock gates"],
        ["sequential_power_mw", number(report["sequential_power_mw"]), number(class_mw("register")),
         "registers"],
        ["combinational_power_mw", number(report["combinational_power_mw"]),
         number(class_mw(*[key for key in by_class if key not in ("macro", "register", "clock_tree",
                                                                    "clock_gate")])),
         "buffers and logic"],
        ["macro_power_mw", number(report["macro_power_mw"]), number(class_mw("macro") + fixed["mw"]),
         "macros with fixed figures"],
        ["internal_power_mw", number(report["internal_power_mw"]), number(milliwatts(totals.parts[0])), "all"],
        ["switching_power_mw", number(report["switching_power_mw"]), number(milliwatts(totals.parts[1])), "all"],
        ["leakage_power_mw", number(report["leakage_power_mw"]), number(milliwatts(totals.parts[2])), "all"],
    ]

    inputs = [["Power table", shown(options.power)], ["Sign-off report", shown(options.report)],
              ["Netlist", shown(options.netlist)], ["Synthesized netlist", shown(options.synth)],
              ["Clock ports", shown(options.design)], ["Flow settings", shown(options.settings)]]
    inputs += [[f"Stage DEF {label}", text] for label, text in stage_files]
    inputs += [[f"Slack {label}", text] for label, text in slack_files]
    facts = {
        "module": netlist["module"], "grand_total": grand_total, "fixed": fixed, "totals": totals,
        "physical": physical, "report": report, "macros": macros, "by_class": by_class,
        "by_unit": by_unit, "by_flavour": by_flavour, "by_class_flavour": by_class_flavour,
        "slack": slack, "setup_modes": setup_modes, "hold_modes": hold_modes,
        "rules": rule_counts, "clock_families": clock_families, "stages": stage_rows,
        "checks": checks, "comparison": comparison, "doubts": dict(doubts), "traced": traced,
        "inputs": inputs,
    }
    options.output.parent.mkdir(parents=True, exist_ok=True)
    write_document(options.output, facts)
    if not stages:
        print("note: no --stage-def given, so repair buffers are classed by their names alone")
    print(f"wrote {options.output}: {len(cells)} cells, {grand_total:.3f} mW, "
          f"{time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
