#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and runs the scan shift simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MODEL = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
REPEATER = re.compile(r"^\s*(buf|not)\s*\(\s*Y\s*,\s*A\s*\)\s*;", re.MULTILINE)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.DOTALL)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
PART_SELECT = re.compile(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$")

# Kit flops get this clock-to-output delay in the simulation and every other cell none. A
# flop behind a clock gate or clock buffer sees its edge some delta cycles late, and the delay
# keeps it from taking its neighbour's new value in the same time step.
FLOP_DELAY_PS = 20


def plain(name):
    """Netlist or report name without Verilog or Tcl escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class KitCell:
    def __init__(self, path, ports, body):
        self.path = path
        self.ports = ports
        outputs = [name for direction, name in ports if direction == "output"]
        inputs = [name for direction, name in ports if direction == "input"]
        repeater = REPEATER.search(body)
        self.inverting = None
        if repeater and inputs == ["A"] and outputs == ["Y"]:
            self.inverting = repeater.group(1) == "not"


def kit_cells(model_dir):
    """The kit's own models. The platform's dff.v replaces some of them and is left out."""
    cells = {}
    for path in sorted(model_dir.glob("asap7sc7p5t_*.v")) + [model_dir / "empty.v"]:
        for match in MODEL.finditer(path.read_text()):
            ports = []
            for direction, names in DIRECTION.findall(match.group(3)):
                ports += [(direction, name.strip()) for name in names.split(",")]
            cells[match.group(1)] = KitCell(path, ports, match.group(3))
    return cells


def split_top(text, separator):
    """Splits at separators outside parentheses, braces and escaped names."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


class Netlist:
    """A flat netlist: ports, and each instance's pins as lists of bit nets, MSB first."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.name = None
        self.ports = {}
        self.instances = {}
        for statement in split_top(text, ";"):
            statement = statement.strip()
            if statement.startswith("module"):
                self.name = statement.split()[1].split("(")[0]
                continue
            if not statement or statement.startswith("endmodule"):
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                for bit, (left, right) in enumerate(zip(self.expand(target.strip()), self.expand(source.strip()))):
                    self.instances[f"assign {left} {bit}"] = ("assign", {"A": [right], "Y": [left]})
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                if direction != "wire":
                    for name in names.split(","):
                        bits = self.bus_bits(plain(name), msb, lsb)
                        self.ports[plain(name)] = (direction, bits)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise SystemExit(f"{path}: cannot read '{statement[:80]}'")
            cell, name, body = instance.groups()
            pins = {}
            for connection in split_top(body, ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin, expression = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.DOTALL).groups()
                pins[pin] = self.expand(expression.strip())
            self.instances[plain(name)] = (cell, pins)

    @staticmethod
    def bus_bits(name, msb, lsb):
        if msb is None:
            return [name]
        step = -1 if int(msb) >= int(lsb) else 1
        return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]

    def expand(self, expression):
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1], ","):
                bits += self.expand(part.strip())
            return bits
        part = PART_SELECT.match(expression)
        if part:
            return self.bus_bits(plain(part.group(1)), part.group(2), part.group(3))
        name = plain(expression)
        if name in self.ports and len(self.ports[name][1]) > 1:
            return list(self.ports[name][1])
        return [name] if name else []


class Chains:
    """Follows each chain from its scan_in port through repeaters, scan flops and hardened
    blocks to a scan_out port."""

    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.driven = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for index, net in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 or cell in blocks else pin
                    self.loads[net].append((name, pin_bit))
                    self.driven[(name, pin_bit)] = net

    def kit(self, cell):
        match = KIT_CELL.match(cell)
        return self.cells.get(match.group(1)) if match else None

    def next_stops(self, net):
        """Scan inputs and scan_out ports that a net reaches through repeaters, with the
        inversion on the way."""
        stops, pending, seen = [], [(net, False)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.netlist.instances[name][0]
                kit = self.kit(cell)
                if cell == "assign" and pin == "A":
                    pending.append((self.driven.get((name, "Y"), ""), inverted))
                elif kit and kit.inverting is not None and pin == "A":
                    pending.append((self.driven.get((name, "Y"), ""), inverted ^ kit.inverting))
                elif kit and cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (name, pin), inverted))
        return stops

    def trace(self, chain):
        """Returns length, inversion, flop names, and the fault if the trace stops. A fault
        inside a block is passed on, and the trace goes on behind the block."""
        net = f"scan_in[{chain}]"
        length, inverted, flops, block_fault = 0, False, [], None
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = f"after {flops[-1]}" if flops else "at its scan_in"
                what = "ends" if not stops else f"forks into {len(stops)} scan inputs"
                return length, inverted, flops, f"chain {chain} {what} {where} ({length} bits)"
            kind, target, through = stops[0]
            inverted ^= through
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return length, inverted, flops, f"chain {chain} reaches {target}"
                return length, inverted, flops, block_fault
            if kind == "flop":
                length += 1
                inverted ^= True
                flops.append(target)
                net = self.driven.get((target, "QN"), "")
            else:
                name, pin = target
                block = self.blocks[self.netlist.instances[name][0]]
                index = int(pin[len("scan_in["):-1])
                block_length, block_inverted, fault = block[index]
                if fault:
                    block_fault = f"chain {chain} passes {name}, whose {fault}"
                length += block_length
                inverted ^= block_inverted
                flops.append(f"{name}/chain {index}")
                net = self.driven.get((name, f"scan_out[{index}]"), "")


def read_report(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if line.strip():
            chain, name = line.split(maxsplit=1)
            chains[int(chain)].append(plain(name))
    return chains


def cell_wrapper(cell, vt, kit):
    """Cell of another threshold flavour on the kit's RVT model, flops with their delay."""
    names = ", ".join(name for _, name in kit.ports)
    header = f"module {cell}_ASAP7_75t_{vt}" + (f" ({names});" if names else ";")
    lines = [header] + [f"  {direction} {name};" for direction, name in kit.ports]
    is_flop = cell.startswith(("SDFH", "DFFH"))
    connections = []
    for direction, name in kit.ports:
        if is_flop and direction == "output":
            lines.append(f"  wire {name}_cell;")
            lines.append(f"  assign #{FLOP_DELAY_PS} {name} = {name}_cell;")
            connections.append(f".{name}({name}_cell)")
        else:
            connections.append(f".{name}({name})")
    if kit.ports:
        lines.append(f"  {cell}_ASAP7_75t_R u_cell ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def trace_level(label, netlist, report_path, cells, blocks, faults):
    tracer = Chains(netlist, cells, blocks)
    report = read_report(report_path) if report_path else {}
    chain_count = len(netlist.ports["scan_in"][1])
    results = []
    for chain in range(chain_count):
        length, inverted, flops, fault = tracer.trace(chain)
        expected = report.get(chain)
        known = fault is None
        if fault:
            faults.append(f"{label}: {fault}")
        if expected is not None:
            own_flops = [flop for flop in flops if "/chain " not in flop]
            if known and own_flops != expected:
                first = next((i for i, pair in enumerate(zip(own_flops, expected)) if pair[0] != pair[1]),
                             min(len(own_flops), len(expected)))
                faults.append(f"{label}: chain {chain} has {len(own_flops)} flops, the chain report "
                              f"{len(expected)}, first difference at position {first}")
            if not known:
                length = len(expected)
        results.append((length, inverted, fault))
        state = "inverted" if inverted else "not inverted"
        print(f"{label} chain {chain:2d}: {length:5d} bits, {state if known else 'inversion not known'}"
              + (f", report {len(expected)}" if expected is not None else ""))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", help="the flow's chain report of that netlist")
    parser.add_argument("--block-netlist", help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--block-chains", help="chain report of that block")
    parser.add_argument("--bench", required=True, help="testbench top file")
    parser.add_argument("--top", required=True, help="testbench top module")
    parser.add_argument("--models", default="models", help="folder of the macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", help="simulator command; without it only the trace runs")
    args = parser.parse_args()

    inputs = [args.netlist, args.chains, args.block_netlist, args.block_chains, args.bench]
    missing = [path for path in inputs if path and not Path(path).is_file()]
    if missing:
        raise SystemExit(f"missing: {' '.join(missing)}")

    cells = kit_cells(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell")
    netlists = [Path(args.netlist)]
    blocks = {}
    faults = []

    # Hardened block first, so that the level's trace can step over its chains
    if args.block_netlist:
        block = Netlist(args.block_netlist)
        blocks[block.name] = trace_level(block.name, block, args.block_chains, cells, {}, faults)
        netlists.append(Path(args.block_netlist))
    level = Netlist(args.netlist)
    results = trace_level(level.name, level, args.chains, cells, blocks, faults)

    # Chain table for the bench
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    words = []
    for length, inverted, fault in results:
        words.append(f"{(inverted << 31) | ((fault is not None) << 30) | length:08x}")
    table = out / "chains.hex"
    table.write_text("\n".join(words) + "\n")

    # Kit cells of all netlists on the RVT models
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", path.read_text(), re.MULTILINE))
    unknown = sorted(f"{cell}_ASAP7_75t_{vt}" for cell, vt in used if cell not in cells)
    if unknown:
        raise SystemExit(f"no kit model for {' '.join(unknown)}")
    wrappers = out / "kit_cells.v"
    wrappers.write_text("`timescale 1ps/1ps\n\n" + "\n".join(
        cell_wrapper(cell, vt, cells[cell]) for cell, vt in sorted(used)))
    kit_files = sorted({cells[cell].path for cell, _ in used})
    files = [Path(args.bench), Path("tb/hje_scan_check.sv"), *netlists,
             *sorted(Path(args.models).glob("*.sv")), wrappers, *kit_files]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    for fault in faults:
        print(f"fault: {fault}")

    if not args.simulator:
        return 1 if faults else 0
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", args.top, "--seed", "1",
                                             f"+chains={table}"]
    log = out / "shift.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN SHIFT")):
            print(line)
    passed = status == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines)
    if not passed:
        if not any(line.startswith("SCAN SHIFT") for line in lines):
            print("\n".join(lines[-10:]))
        print(f"scan shift simulation failed (exit {status}), see {log}")
    return 0 if passed and not faults else 1


if __name__ == "__main__":
    sys.exit(main())
