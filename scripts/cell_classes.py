#!/usr/bin/env python3
"""Cell counts of one level by class, unit and hold endpoint, from its netlist and DEF."""

import argparse
import collections
import gzip
import os
import re
import sys


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")


def read_text(path):
    with open_text(path) as handle:
        try:
            return handle.read()
        except (OSError, EOFError) as error:
            raise InputError(f"{path}: cannot read ({error})")


def unescape(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# Cell and macro views

class Master:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.pins = {}
        self.clock_pins = set()


def read_lef(path, masters):
    found = 0
    master = None
    pin = None
    skipping = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if skipping:
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                skipping = False
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            skipping = True
        elif words[0] == "MACRO" and len(words) == 2:
            master = masters.setdefault(words[1], Master(words[1]))
            found += 1
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.lef_class = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            master.pins.setdefault(pin, "INPUT")
        elif words[0] == "DIRECTION" and pin is not None:
            master.pins[pin] = words[1]
        elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
            master.clock_pins.add(pin)
        elif words[0] == "END" and len(words) == 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == master.name:
                master = None
    if not found:
        raise InputError(f"{path}: no MACRO in this LEF")


# Only the clock flags are taken from Liberty: the macros' LEFs mark no clock pins.
def read_liberty_clocks(path, masters):
    text = read_text(path)
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|\bclock\s*:\s*"?true"?')
    groups = []
    cells = 0
    for match in pattern.finditer(text):
        token = match.group(0)
        if match.group(1):
            groups.append((match.group(1), match.group(2)))
            cells += match.group(1) == "cell"
        elif token == "}":
            if not groups:
                raise InputError(f"{path}: unbalanced braces")
            groups.pop()
        else:
            cell = next((name for kind, name in reversed(groups) if kind == "cell"), None)
            pin = groups[-1][1] if groups and groups[-1][0] == "pin" else None
            if cell in masters and pin:
                masters[cell].clock_pins.add(pin)
    if not cells:
        raise InputError(f"{path}: no cell in this Liberty file")
    if groups:
        raise InputError(f"{path}: unbalanced braces")


# Netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
        self.index = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.index - 6):self.index + 4])
        raise InputError(f"{self.path}: {message} (near: {context})")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file" + (f", expected '{expected}'" if expected else ""))
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected a name, found '{token}'")
        return unescape(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        netlist = Netlist()
        while self.peek() is not None:
            if self.take() != "module":
                continue
            if netlist.module is not None:
                self.fail("more than one module: only flat netlists are read")
            netlist.module = self.name()
            self.header(netlist)
            self.body(netlist)
        if netlist.module is None:
            raise InputError(f"{self.path}: no module in this netlist")
        return netlist

    def header(self, netlist):
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    self.declaration(netlist, ansi=True)
                elif token == ",":
                    self.take()
                else:
                    self.name()
            self.take(")")
        self.take(";")

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declaration(self, netlist, ansi=False):
        kind = self.take()
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.name()
            if bits:
                netlist.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = kind
            if self.peek() != ",":
                break
            if ansi and self.tokens[self.index + 1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def body(self, netlist):
        while True:
            token = self.peek()
            if token is None:
                self.fail(f"module {netlist.module} has no endmodule")
            if token == "endmodule":
                self.take()
                return
            if token in DECLARATIONS:
                self.declaration(netlist)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(netlist)
                    self.take("=")
                    right = self.expression(netlist)
                    if len(left) != len(right):
                        self.fail("assign of unequal widths")
                    netlist.aliases.extend(zip(left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(netlist)

    def instance(self, netlist):
        master = self.name()
        if self.peek() == "#":
            self.skip_group()
        name = self.name()
        if self.peek() == "[":
            self.fail("instance arrays are not read")
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                self.fail("connections by position are not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            connections.append((pin, bits))
        self.take(")")
        self.take(";")
        netlist.instances.append((name, master, connections))

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = self.number()
                inner = self.expression(netlist)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            match = re.match(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
            width = int(match.group(1))
            value = int(match.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                        {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# Placed view

def read_def(path):
    components = {}
    declared = None
    design = None
    statement = ""
    with open_text(path) as handle:
        try:
            for line in handle:
                words = line.split()
                if declared is None:
                    if words[:1] == ["DESIGN"] and len(words) > 1:
                        design = words[1]
                    if words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if fields[0] != "-" or len(fields) < 3:
                    raise InputError(f"{path}: unreadable component '{' '.join(fields[:4])}'")
                source = "NETLIST"
                status = "UNPLACED"
                for position, word in enumerate(fields):
                    if word == "SOURCE":
                        source = fields[position + 1]
                    elif word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = word
                components[unescape(fields[1])] = (fields[2], source, status)
            else:
                raise InputError(f"{path}: no complete COMPONENTS section")
            if not any(line.split()[:2] == ["END", "DESIGN"] for line in handle):
                raise InputError(f"{path}: no END DESIGN, the file is cut short")
        except (OSError, EOFError, ValueError) as error:
            raise InputError(f"{path}: cannot read ({error})")
    if declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared}, section holds {len(components)}")
    return design, components


def read_summary(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                raise InputError(f"{path}: unreadable line '{line}'")
    if "cells" not in figures:
        raise InputError(f"{path}: no cells figure")
    return figures


# Units of each level, by instance or register name and by port or block pin

SLICE_UNITS = [
    (r"^reset$", "reset register"),
    (r"^(input_|credit_return|window)", "input register"),
    (r"^(buffer_|g_probe_entry)", "input buffer"),
    (r"^probe_credit", "probe credit"),
    (r"^(pointer|full)\[", "bucket state"),
    (r"^(g_match_bank|write_bank|write_row|read_bank|read_row|match_count|match_nonempty|match_room)",
     "match buffer"),
    (r"^(read_|event_overwrite|u_read_gate)", "read stage"),
    (r"^g_way_data", "table capture flops"),
    (r"^(compare_|u_compare_gate)", "compare stage"),
    (r"^(emit_|u_emit_gate)", "emit stage"),
    (r"^credit_(count|available)", "match credits"),
    (r"^(match_valid|match_record|u_output_gate)", "output register"),
    (r"^g_sram", "table macros"),
]
SLICE_PORTS = [
    (r"^probe_credit", "probe credit"),
    (r"^match_", "output register"),
    (r"^event_overwrite", "read stage"),
    (r"^scan_", "scan"),
]
TOP_UNITS = [
    (r"^u_ingest_", "ingest"),
    (r"^u_queue_", "queues"),
    (r"^u_pick\d+\.probe_bucket", "picks: bucket hash"),
    (r"^u_pick", "picks"),
    (r"^u_merge\.input_", "merge: input registers"),
    (r"^u_merge\.g_fifo", "merge: FIFOs"),
    (r"^u_merge\.(out_|skid_|m_axis_res|u_gate_out|u_gate_skid)", "merge: output and skid"),
    (r"^u_merge\.", "merge: round-robin and credits"),
    (r"^(u_reset_core|u_apb\.u_reset_sync|slice_reset_n)", "reset synchronizers"),
    (r"^u_apb\.", "APB registers"),
    (r"^(u_counters|overwrite_event)", "counters"),
    (r"^u_slice", "slices"),
]
TOP_PORTS = [
    (r"^s_axis_", "ingest"),
    (r"^m_axis_res_", "merge: output and skid"),
    (r"^apb_", "APB registers"),
    (r"^scan_", "scan"),
]
# Top's view of the slice pins, for the logic that drives them
TOP_BLOCK_PINS = [
    (r"^probe_", "picks"),
    (r"^match_credit", "merge: round-robin and credits"),
    (r"^cfg_window", "APB registers"),
    (r"^rst_n", "reset synchronizers"),
    (r"^scan_", "scan"),
]
LEVELS = {
    "hje_slice": (SLICE_UNITS, SLICE_PORTS, []),
    "hje": (TOP_UNITS, TOP_PORTS, TOP_BLOCK_PINS),
}


def first_match(rules, name, default):
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return default


def register_base(name):
    return re.sub(r"\$.*$", "", name)


def register_prefix(name):
    base = re.sub(r"\[\d+\]$", "", register_base(name))
    return re.sub(r"\[\d+\]", "[*]", base)


def collapsed_prefix(name):
    prefix = register_prefix(name)
    head, _, tail = prefix.rpartition(".")
    head = re.sub(r"^(u_[a-z_]*?)\d+(\.|$)", r"\1*\2", head)
    return (head + "." + tail) if head else tail


# Cell classes

CLASSES = ["logic", "flops", "clock gates", "taps", "tree buffers", "hold cells", "repair buffers", "ties"]

# Names the flow's steps give the cells they add: clock tree synthesis (clkbuf_, clkinv_,
# clkload), the macro clock buffers and shared hold padding of flow/lib/clock_tree.tcl,
# hold repair (holdN), design and setup repair (rebufferN, load_slewN, splitN and the
# like), buffer_ports (inputN, outputN), the top's scan port buffers, and gate remapping
# by setup repair (remapN), which keeps a logic function, and the top floorplan's mask ties.
STEPS = [
    (r"^(clkbuf_|clkinv_|clkload|cts_|macro_clock_buf_)", "clock tree", "tree buffers"),
    (r"^(hold\d+$|hold_drive_|hold_pad_)", "hold repair", "hold cells"),
    (r"^(input|output)\d+$", "port buffering", "repair buffers"),
    (r"^scan_port_buf_", "scan port buffers", "repair buffers"),
    (r"^(rebuffer|load_slew|max_cap|max_length|fanout|split|wire|gain|buffer|place)\d+$",
     "design and setup repair", "repair buffers"),
    (r"^remap\d+$", "setup repair (remapped gates)", "logic"),
    (r"^mask_tie_", "floorplan (write mask ties)", "ties"),
]


def master_kind(master):
    name = master.name
    lef_class = master.lef_class
    if lef_class.startswith(("BLOCK", "RING", "PAD")):
        return "macro"
    if "SPACER" in lef_class or name.startswith(("FILLER", "DECAP")):
        return "fill"
    if "WELLTAP" in lef_class or name.startswith("TAPCELL"):
        return "tap"
    if "TIEHIGH" in lef_class or "TIELOW" in lef_class or name.startswith(("TIEHI", "TIELO")):
        return "tie"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "gate"


class Design:
    def __init__(self, netlist, masters, level):
        self.netlist = netlist
        self.level = level
        self.unit_rules, self.port_rules, self.block_pin_rules = LEVELS.get(level, ([], [], []))
        self.names = []
        self.masters = []
        self.kinds = []
        self.pins = []
        missing = sorted({master for _, master, _ in netlist.instances if master not in masters})
        if missing:
            raise InputError(f"masters with no LEF: {', '.join(missing[:8])}")
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in netlist.aliases:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.drivers[root(bit)] = (-1, bit)
                else:
                    self.port_loads[root(bit)].append(bit)
        for index, (name, master_name, connections) in enumerate(netlist.instances):
            master = masters[master_name]
            self.names.append(name)
            self.masters.append(master)
            self.kinds.append(master_kind(master))
            pins = []
            for pin, bits in connections:
                for pin_bit, bit in self.bind(master, pin, bits, name):
                    if bit.startswith("1'b"):
                        continue
                    bit = root(bit)
                    direction = master.pins.get(pin_bit)
                    if direction is None:
                        raise InputError(f"{name}: {master_name} has no pin {pin_bit}")
                    pins.append((pin_bit, direction, bit))
                    if direction == "OUTPUT":
                        self.drivers[bit] = (index, pin_bit)
                    else:
                        self.loads[bit].append((index, pin_bit))
            self.pins.append(pins)

    def port_bits(self, name):
        if name in self.netlist.vectors:
            high, low = self.netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def bind(master, pin, bits, instance):
        if len(bits) == 1 and pin in master.pins:
            return [(pin, bits[0])]
        indices = sorted((int(match.group(1)) for other in master.pins
                          for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other)] if match),
                         reverse=True)
        if not bits:
            return []
        if len(indices) != len(bits):
            raise InputError(f"{instance}: {len(bits)} bits on pin {pin} of {master.name}, "
                             f"which has {len(indices) or 1}")
        return [(f"{pin}[{bit_index}]", bit) for bit_index, bit in zip(indices, bits)]

    def outputs(self, index):
        return [bit for _, direction, bit in self.pins[index] if direction == "OUTPUT"]

    def inputs(self, index):
        return [(pin, bit) for pin, direction, bit in self.pins[index] if direction != "OUTPUT"]

    def is_clock_pin(self, index, pin):
        master = self.masters[index]
        return pin in master.clock_pins or re.sub(r"\[\d+\]$", "", pin) in master.clock_pins

    def unit_of(self, index):
        return first_match(self.unit_rules, register_base(self.names[index]), "other")

    def endpoint_unit(self, index, pin):
        kind = self.kinds[index]
        if self.is_clock_pin(index, pin):
            return "clock"
        if pin in ("SE", "SI"):
            return "scan"
        if kind == "macro" and self.block_pin_rules and self.masters[index].name == "hje_slice":
            return first_match(self.block_pin_rules, pin, "slices")
        return self.unit_of(index)

    def is_endpoint(self, index):
        return self.kinds[index] in ("flop", "clock gate", "macro")


def step_of(name):
    for pattern, step, cell_class in STEPS:
        if re.search(pattern, name):
            return step, cell_class
    return None, None


def classify(design):
    classes = []
    steps = []
    notes = collections.Counter()
    for index, name in enumerate(design.names):
        kind = design.kinds[index]
        step, cell_class = step_of(name)
        if kind in ("macro", "fill", "tap"):
            cell_class = {"macro": "macros", "fill": "fill", "tap": "taps"}[kind]
            step = step or ("floorplan" if kind == "tap" else "fill" if kind == "fill" else "netlist")
        elif kind == "tie":
            cell_class = "ties"
        elif kind == "flop":
            cell_class = "flops"
        elif kind == "clock gate":
            cell_class = "clock gates"
        elif cell_class is None:
            step = "synthesis"
            if kind == "buffer":
                cell_class = "repair buffers"
                notes["synthesis buffers (ports)"] += 1
            else:
                cell_class = "logic"
        elif cell_class == "tree buffers" and kind not in ("buffer", "inverter"):
            notes[f"tree-named {kind}s"] += 1
        elif cell_class in ("repair buffers", "hold cells") and kind not in ("buffer", "inverter"):
            notes[f"{cell_class} on {kind} masters"] += 1
        if cell_class == "repair buffers" and design.masters[index].name.startswith("HB") and step != "synthesis":
            notes["repair buffers resized to delay cells (HB)"] += 1
        if cell_class == "logic" and step and step.startswith("setup repair"):
            notes["logic added by setup repair (remapN)"] += 1
        classes.append(cell_class)
        steps.append(step or "synthesis")
    return classes, steps, notes


# Clock network: buffers, inverters and clock gates from the clock ports to clock pins

def clock_network(design):
    roots = [bit for bit, driver in design.drivers.items() if driver[0] < 0]
    network = set()
    for root_bit in roots:
        seen = set()
        order = []
        pending = [root_bit]
        clock_root = False
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for index, pin in design.loads.get(bit, []):
                kind = design.kinds[index]
                if design.is_clock_pin(index, pin) and kind in ("flop", "macro"):
                    clock_root = True
                if kind in ("buffer", "inverter") or (kind == "clock gate" and design.is_clock_pin(index, pin)):
                    order.append((index, bit))
                    pending.extend(design.outputs(index))
        if clock_root:
            network.update(index for index, _ in order)
    # Keep only cells whose output cone ends at a clock pin
    reached = {}

    def ends_at_clock(index, depth=0):
        if index in reached:
            return reached[index]
        reached[index] = False
        result = False
        for bit in design.outputs(index):
            for load, pin in design.loads.get(bit, []):
                if design.is_clock_pin(load, pin) and design.kinds[load] in ("flop", "macro", "clock gate"):
                    result = True
                elif load in network and depth < 200 and ends_at_clock(load, depth + 1):
                    result = True
        reached[index] = result
        return result

    return {index for index in network if design.kinds[index] != "clock gate" and ends_at_clock(index)}


# Output-cone attribution: each combinational cell goes to the unit of the nearest endpoint
# (flop or clock gate input, macro or slice pin, output port) in its fan-out, by logic depth,
# with ties broken by the number of pins of each unit at that depth.

def attribute(design):
    units = {}
    votes = collections.defaultdict(collections.Counter)
    for bit, ports in design.port_loads.items():
        driver = design.drivers.get(bit)
        if driver and driver[0] >= 0 and not design.is_endpoint(driver[0]):
            for port in ports:
                votes[driver[0]][first_match(design.port_rules, port, "other")] += 1
    for index in range(len(design.names)):
        if not design.is_endpoint(index):
            continue
        for pin, bit in design.inputs(index):
            driver = design.drivers.get(bit)
            if driver and driver[0] >= 0 and not design.is_endpoint(driver[0]):
                votes[driver[0]][design.endpoint_unit(index, pin)] += 1
    frontier = votes
    while frontier:
        for index, counter in frontier.items():
            units[index] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        following = collections.defaultdict(collections.Counter)
        for index in frontier:
            for _, bit in design.inputs(index):
                driver = design.drivers.get(bit)
                if driver and driver[0] >= 0 and driver[0] not in units and not design.is_endpoint(driver[0]):
                    following[driver[0]][units[index]] += 1
        frontier = following
    return units


# Hold cells: the endpoints each feeds, through buffers and inverters, and the source ahead

def pin_bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def hold_groups(design, classes, units):
    passing = ("buffer", "inverter")
    groups = collections.Counter()
    endpoints = collections.defaultdict(set)
    sources = collections.defaultdict(collections.Counter)

    def endpoint_group(index, pin):
        kind = design.kinds[index]
        if kind == "macro":
            master = design.masters[index].name
            unit = first_match(design.unit_rules, design.names[index], master)
            if master == "hje_slice":
                label = "slice pins"
            elif "macro" in unit:
                label = unit
            else:
                label = f"{unit}, {master}"
            return f"{label}: {pin_bus(pin)}", f"{design.names[index]}/{pin}"
        if kind in ("flop", "clock gate"):
            role = {"SI": "scan input SI", "SE": "scan enable SE"}.get(pin, pin)
            return f"{design.unit_of(index)}: {role}", f"{design.names[index]}/{pin}"
        return f"logic of {units.get(index, 'unreached')}", f"{design.names[index]}/{pin}"

    def source_of(index):
        for _ in range(64):
            ins = design.inputs(index)
            if not ins:
                return "none"
            driver = design.drivers.get(ins[0][1])
            if driver is None:
                return "undriven"
            if driver[0] < 0:
                return "port " + re.sub(r"\[\d+\]$", "", driver[1])
            index = driver[0]
            kind = design.kinds[index]
            if kind == "macro":
                master = design.masters[index].name
                if master == "hje_slice":
                    return f"slice output {pin_bus(driver[1])}"
                return first_match(design.unit_rules, design.names[index], master) + " outputs"
            if kind in ("flop", "clock gate"):
                return "flops of " + design.unit_of(index)
            if kind not in passing:
                return f"logic of {units.get(index, 'unreached')}"
        return "long chain"

    for index, cell_class in enumerate(classes):
        if cell_class != "hold cells":
            continue
        reached = collections.Counter()
        pending = list(design.outputs(index))
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port in design.port_loads.get(bit, []):
                key = "output port " + pin_bus(port)
                reached[key] += 1
                endpoints[key].add(port)
            for load, pin in design.loads.get(bit, []):
                if design.kinds[load] in passing:
                    pending.extend(design.outputs(load))
                    continue
                key, endpoint = endpoint_group(load, pin)
                reached[key] += 1
                endpoints[key].add(endpoint)
        group = min(reached.items(), key=lambda item: (-item[1], item[0]))[0] if reached else "no endpoint"
        groups[group] += 1
        sources[group][source_of(index)] += 1
    return groups, endpoints, sources


# Report

def table(rows, header, aligns=None):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for position, row in enumerate([header] + rows):
        lines.append("  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
        if position == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def report(design, args, components):
    out = []
    classes, steps, notes = classify(design)
    counts = collections.Counter(classes)
    total = sum(counts[name] for name in CLASSES)
    out.append(f"Level {design.netlist.module}, stage {args.stage}")
    out.append(f"netlist {args.netlist}" + (f", DEF {args.def_file}" if args.def_file else ""))
    out.append("")

    # Classes
    out.append("Cells by class")
    rows = [[name, counts[name], percent(counts[name], total)] for name in CLASSES]
    rows.append(["total (fill aside)", total, "100.0%"])
    rows.append(["placed cells (taps and fill aside)", total - counts["taps"], ""])
    rows.append(["fill", counts["fill"], ""])
    out.append(table(rows, ["class", "cells", "share"]))
    macros = collections.Counter(design.masters[index].name for index, cell_class in enumerate(classes)
                                 if cell_class == "macros")
    out.append("")
    out.append("Macros and blocks, counted apart: " +
               (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"))
    if notes:
        out.append("")
        out.append("Within the classes")
        out.append(table([[name, count] for name, count in sorted(notes.items())], ["note", "cells"]))

    # Origin of each class
    out.append("")
    out.append("Cells by class and the step that made them (by instance name)")
    origin = collections.Counter((cell_class, step) for cell_class, step in zip(classes, steps)
                                 if cell_class in CLASSES)
    out.append(table([[cell_class, step, count] for (cell_class, step), count in
                      sorted(origin.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1]))],
                     ["class", "step", "cells"]))

    # Masters per class
    out.append("")
    out.append("Masters by class")
    by_master = collections.Counter((cell_class, re.sub(r"_ASAP7.*$", "", design.masters[index].name))
                                    for index, cell_class in enumerate(classes) if cell_class in CLASSES)
    rows = []
    for cell_class in CLASSES:
        entries = sorted(((count, master) for (name, master), count in by_master.items() if name == cell_class),
                         reverse=True)
        if entries:
            shown = ", ".join(f"{master} {count}" for count, master in entries[:8])
            if len(entries) > 8:
                shown += f", {len(entries) - 8} more masters {sum(count for count, _ in entries[8:])}"
            rows.append([cell_class, shown])
    out.append(table(rows, ["class", "masters"], ["<", "<"]))

    # Clock tree check
    network = clock_network(design)
    named = {index for index, cell_class in enumerate(classes) if cell_class == "tree buffers"}
    out.append("")
    out.append("Clock tree check: buffers and inverters from a clock port that end at clock pins")
    rows = [["named by the tree steps", len(named)],
            ["traced on clock nets", len(network)],
            ["named and traced", len(named & network)],
            ["named, not traced", len(named - network)],
            ["traced, not named", len(network - named)]]
    out.append(table(rows, ["tree buffers", "cells"]))
    stray = collections.Counter(f"{classes[index]} ({steps[index]})" for index in network - named)
    if stray:
        out.append(table([[name, count] for name, count in sorted(stray.items())], ["traced, not named, class", "cells"]))

    # Placed view
    if components is not None:
        out.append("")
        out.append("DEF components by class, source and placement status")
        index_of = {name: index for index, name in enumerate(design.names)}
        tally = collections.Counter()
        for name, (master, source, status) in components.items():
            tally[(classes[index_of[name]], source, status)] += 1
        order = CLASSES + ["fill", "macros"]
        out.append(table([[cell_class, source, status, count] for (cell_class, source, status), count in
                          sorted(tally.items(), key=lambda item: (order.index(item[0][0]), item[0][1:]))],
                         ["class", "source", "status", "cells"], ["<", "<", "<", ">"]))

    # Stage summary
    if args.summary:
        summary = read_summary(args.summary)
        buffer_masters = sum(1 for index, cell_class in enumerate(classes)
                             if cell_class in CLASSES and design.masters[index].name.startswith(("BUF", "HB")))
        mine = {"cells": total, "taps": counts["taps"], "buffers": buffer_masters, "flops": counts["flops"],
                "macros": counts["macros"],
                "slvt": sum(1 for index, cell_class in enumerate(classes)
                            if cell_class in CLASSES and design.masters[index].name.endswith("_SL"))}
        meaning = {"cells": "every class, fill aside",
                   "taps": "taps",
                   "buffers": "BUF and HB masters in any class, inverters aside",
                   "flops": "flops",
                   "macros": "macros and blocks",
                   "slvt": "SLVT masters"}
        out.append("")
        out.append(f"Against {args.summary}")
        rows = []
        for key in ("cells", "taps", "buffers", "flops", "macros", "slvt"):
            if key in summary:
                rows.append([key, int(summary[key]), mine[key], int(mine[key] - summary[key]), meaning[key]])
        out.append(table(rows, ["figure", "summary", "counted", "difference", "counted as"],
                         ["<", ">", ">", ">", "<"]))
        split = collections.Counter(classes[index] for index in range(len(classes))
                                    if design.masters[index].name.startswith(("BUF", "HB")))
        inverters = collections.Counter(classes[index] for index, kind in enumerate(design.kinds)
                                        if kind == "inverter")
        out.append("summary buffers by class: " + ", ".join(f"{name} {count}" for name, count in sorted(split.items())))
        out.append("inverters (not in the summary's buffers): " +
                   ", ".join(f"{name} {count}" for name, count in sorted(inverters.items())))

    # Units
    units = attribute(design)
    columns = ["flops", "clock gates", "logic", "repair buffers", "hold cells", "tree buffers", "ties"]
    grid = collections.defaultdict(collections.Counter)
    for index, cell_class in enumerate(classes):
        if cell_class in ("flops", "clock gates", "macros"):
            grid[design.unit_of(index)][cell_class] += 1
        elif cell_class in CLASSES and cell_class != "taps":
            grid[units.get(index, "unreached")][cell_class] += 1
    unit_names = sorted(grid)
    out.append("")
    out.append("Cells by unit. Flops, clock gates and macros are exact, by instance name. The other")
    out.append("columns are an estimate: each cell goes to the unit of the nearest flop, clock gate,")
    out.append("macro or slice pin or output port in its fan-out, by logic depth, ties broken by the")
    out.append("number of pins of each unit at that depth. Scan pins count as unit scan, clock pins")
    out.append("as unit clock, and cells whose fan-out reaches none of these as unreached.")
    rows = []
    for unit in unit_names:
        cells = grid[unit]
        row = [unit] + [cells[column] for column in columns]
        row.append(sum(cells[column] for column in columns))
        row.append(cells["macros"])
        rows.append(row)
    rows.sort(key=lambda row: -row[-2])
    rows.append(["total"] + [sum(row[position] for row in rows) for position in range(1, len(columns) + 3)])
    out.append(table(rows, ["unit"] + columns + ["cells", "macros"]))

    # Flops by register prefix
    out.append("")
    out.append("Flops by register (RTL path, generate indices and unit numbers collapsed)")
    prefixes = collections.Counter()
    copies = collections.defaultdict(set)
    for index, cell_class in enumerate(classes):
        if cell_class == "flops":
            name = design.names[index]
            key = (design.unit_of(index), collapsed_prefix(name))
            prefixes[key] += 1
            instance = re.match(r"(u_[a-z_]*\d+)\.", name)
            copies[key].add(instance.group(1) if instance else "")
    rows = [[unit, prefix, count, len(copies[(unit, prefix)])]
            for (unit, prefix), count in sorted(prefixes.items(), key=lambda item: (item[0][0], -item[1], item[0][1]))]
    if any(row[3] > 1 for row in rows):
        out.append(table(rows, ["unit", "register", "flops", "instances"], ["<", "<", ">", ">"]))
    else:
        out.append(table([row[:3] for row in rows], ["unit", "register", "flops"], ["<", "<", ">"]))

    # Hold cells
    hold_total = counts["hold cells"]
    if hold_total:
        groups, endpoints, sources = hold_groups(design, classes, units)
        out.append("")
        out.append(f"Hold cells by the endpoints they feed: {hold_total} cells, {percent(hold_total, total)} of the level")
        out.append("Each hold cell is followed through buffers and inverters to the pins it feeds and")
        out.append("counted in the group that holds most of them. Sources are traced back the same way.")
        rows = []
        for group, count in sorted(groups.items(), key=lambda item: -item[1]):
            main = ", ".join(f"{name} {number}" for name, number in sources[group].most_common(3))
            rows.append([group, count, len(endpoints.get(group, ())), main])
        out.append(table(rows, ["endpoint group", "hold cells", "endpoint pins", "fed from"],
                         ["<", ">", ">", "<"]))
    return "\n".join(out) + "\n"


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    return [os.path.join(platform, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of one level (hje_slice or hje) by class, by unit and, for hold "
                    "cells, by the endpoints they feed, and check the counts against the stage summary.",
        epilog="Prints plain text tables. Exits 2 when an input cannot be read or parsed, or when the DEF "
               "holds other instances than the netlist.")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the level (synthesis or flow stage)")
    parser.add_argument("--def", dest="def_file", help="DEF of the same stage, checked against the netlist")
    parser.add_argument("--summary", help="the stage's summary.txt, to compare its counts")
    parser.add_argument("--lef", nargs="+", default=[], metavar="LEF",
                        help="macro and block LEFs; the kit's L and SL cell LEFs under $PLATFORM_DIR are always read")
    parser.add_argument("--liberty", nargs="*", default=[], metavar="LIB",
                        help="Liberty files of the macros and blocks, for their clock pins")
    parser.add_argument("--stage", help="stage label for the report (default: the netlist's folder name)")
    parser.add_argument("--output", help="write the report here as well as to standard output")
    args = parser.parse_args()
    args.stage = args.stage or os.path.basename(os.path.dirname(os.path.abspath(args.netlist)))

    try:
        masters = {}
        for path in default_lefs() + args.lef:
            read_lef(path, masters)
        for path in args.liberty:
            read_liberty_clocks(path, masters)
        netlist = Parser(args.netlist).parse()
        try:
            design = Design(netlist, masters, netlist.module)
        except InputError as error:
            raise InputError(f"{args.netlist}: {error}")
        components = None
        if args.def_file:
            design_name, components = read_def(args.def_file)
            if design_name != netlist.module:
                raise InputError(f"{args.def_file}: design {design_name}, netlist module {netlist.module}")
            names = set(design.names)
            missing = names - set(components)
            extra = set(components) - names
            changed = sum(1 for name, master, _ in netlist.instances
                          if name in components and components[name][0] != master)
            if missing or extra or changed:
                raise InputError(f"{args.def_file}: differs from the netlist ({len(missing)} instances missing, "
                                 f"{len(extra)} extra, {changed} of another master)")
        text = report(design, args, components)
    except InputError as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 2
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
