#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level and its flow settings."""

import argparse
import collections
import re
import sys

# Targets from the specification
SLICE_UTILIZATION = 0.52
# Before the clock tree the slice lacks the tree and the hold cells, which add three
# points from placement to the final stage in release 1.1 (49.4% to 52.3%; five points on
# release 1.0's trial netlist, whose chains took far more hold cells), so a placed slice
# aims that much lower. With the tree a slice must lie within one point of 52%. Before it
# two points are allowed, since repair and the tree add a point more or less from run to
# run.
TREE_ALLOWANCE = 0.03
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_TOLERANCE = 0.02
SLVT_SHARE_MAX = 0.35
CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.0, 1.3)
M7_RESERVED_SHARE = 1.0 / 3.0
M7_RESERVED_TOLERANCE = 0.01
TOP_LAYER = {"hje_slice": "M6", "hje": "M7"}
SLICE_CHAINS = 4
TOP_OWN_CHAINS = {0: "pclk", 1: "clk", 2: "clk", 3: "clk", 4: "clk"}
SCAN_EN_PORT_LOADS = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

Component = collections.namedtuple("Component", "name master x y orient status")
Pin = collections.namedtuple("Pin", "name net direction use layers box")


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = collections.defaultdict(dict)
        self.site = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    self.kind[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]

    def area(self, master):
        width, height = self.size[master]
        return width * height

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        self.special_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = tuple(int(number) / self.dbu for number in numbers)
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))
        for layer in re.findall(r"\+ (?:ROUTED|FIXED|NEW|SHIELD \S+) (\w+)|\n\s+NEW (\w+)", self.section(text, "SPECIALNETS")):
            self.special_layers.update(name for name in layer if name)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        return [statement.strip() for statement in body.split(";\n") if statement.strip().startswith("-")]

    def read_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
                self.components[name] = Component(name, master, x / self.dbu, y / self.dbu, orient, status)
            else:
                self.components[name] = Component(name, master, None, None, None, "UNPLACED")

    def read_pins(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name = unescape(words[1])
            net = unescape(re.search(r"\+ NET (\S+)", statement).group(1))
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            box = None
            if layers and place:
                x, y = int(place.group(1)), int(place.group(2))
                _, lx, ly, ux, uy = layers[0]
                box = ((x + int(lx)) / self.dbu, (y + int(ly)) / self.dbu,
                       (x + int(ux)) / self.dbu, (y + int(uy)) / self.dbu)
            self.pins[name] = Pin(name, net, direction.group(1) if direction else "",
                                  use.group(1) if use else "SIGNAL", sorted({layer[0] for layer in layers}), box)

    def read_nets(self, body):
        for statement in self.statements(body):
            name = unescape(statement.split()[1])
            # Connections come before the first option; routed points follow in parentheses too.
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = connections

    def read_blockages(self, body):
        for statement in self.statements(body):
            layer = re.search(r"- LAYER (\w+)", statement)
            kind = layer.group(1) if layer else "PLACEMENT"
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                self.blockages.append((kind, tuple(int(value) / self.dbu for value in box)))

    def rows_box(self):
        return (min(row[0] for row in self.rows) / self.dbu, min(row[1] for row in self.rows) / self.dbu,
                max(row[2] for row in self.rows) / self.dbu, max(row[3] for row in self.rows) / self.dbu)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Checker:
    def __init__(self, level, design, lef, settings, revision="base"):
        self.level = level
        self.revision = revision
        self.design = design
        self.lef = lef
        self.settings = settings
        self.tables = None
        self.failures = 0
        # instance and pin of every net connection, by net
        self.pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def report(self, rule, passed, detail):
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", rule, detail))
        if not passed:
            self.failures += 1

    def box(self, component):
        width, height = self.lef.size[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        """The die less the flow's core margin, or else the rows' bounding box."""
        if "core_margin" in self.settings:
            margin = float(self.settings["core_margin"])
            lx, ly, ux, uy = self.design.die
            return (lx + margin, ly + margin, ux - margin, uy - margin)
        return self.design.rows_box()

    def macros(self):
        return [c for c in self.design.components.values() if self.lef.is_block(c.master)]

    def cells(self):
        return [c for c in self.design.components.values()
                if not self.lef.is_block(c.master) and not re.match(r"(FILLER|DECAP)", c.master)]

    # Rules for both levels

    def check_placed(self):
        unplaced = [c.name for c in self.design.components.values() if c.status == "UNPLACED"]
        self.report("placed", not unplaced, "%d instances, %d unplaced" % (len(self.design.components), len(unplaced)))

    def check_slvt(self):
        cells = self.cells()
        slvt = sum(1 for c in cells if c.master.endswith("_SL"))
        share = slvt / max(1, len(cells))
        self.report("slvt_share", share <= SLVT_SHARE_MAX, "%.1f%% of %d cells (at most %.0f%%)"
                    % (100 * share, len(cells), 100 * SLVT_SHARE_MAX))

    def check_layers(self):
        top = TOP_LAYER[self.level]
        limit = LAYERS.index(top)
        setting = self.settings.get("max_routing_layer")
        self.report("routing_setting", setting == top, "max_routing_layer %s (must be %s)" % (setting, top))
        used = set(self.design.special_layers)
        for pin in self.design.pins.values():
            used.update(pin.layers)
        used.update(kind for kind, _ in self.design.blockages if kind != "PLACEMENT")
        above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > limit)
        self.report("routing_layers", not above, "pins, grid and blockages on %s; above %s: %s"
                    % (" ".join(sorted(used)), top, " ".join(above) or "none"))
        supply = sorted({layer for pin in self.design.pins.values() if pin.use in ("POWER", "GROUND") for layer in pin.layers})
        self.report("supply_pins", supply == [top], "supply pins on %s (must be %s)" % (" ".join(supply) or "none", top))

    def check_keepouts(self):
        halo = float(self.settings.get("macro_halo", "0"))
        blocks = [self.box(c) for c in self.macros()]
        grown = [(b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001) for b in blocks]
        inside = []
        for cell in self.cells():
            if cell.x is None:
                continue
            box = self.box(cell)
            if any(box[0] < g[2] and box[2] > g[0] and box[1] < g[3] and box[3] > g[1] for g in grown):
                inside.append(cell.name)
        self.report("macro_keepout", not inside, "%d cells within %.2f um of a macro%s"
                    % (len(inside), halo, (", such as " + inside[0]) if inside else ""))

    def edge_of(self, pin):
        lx, ly, ux, uy = self.design.die
        box = pin.box
        if box is None:
            return None
        edges = []
        if abs(box[1] - ly) < 0.01:
            edges.append("south")
        if abs(box[3] - uy) < 0.01:
            edges.append("north")
        if abs(box[0] - lx) < 0.01:
            edges.append("west")
        if abs(box[2] - ux) < 0.01:
            edges.append("east")
        return edges[0] if len(edges) == 1 else None

    def signal_pins(self):
        return [pin for pin in self.design.pins.values() if pin.use not in ("POWER", "GROUND")]

    # Scan

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins[pin].direction == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.design.components[inst].master
            if self.lef.pins[master].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.design.components[source[0]].master
            following = "CLK" if master.startswith("ICG") else "A"
            net = self.pin_net.get((source[0], following))
        return None

    def behind_buffers(self, net):
        """Pins and ports that a net reaches directly or through buffers and inverters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    reached.append((inst, pin))
                elif re.match(r"(BUF|HB|INV|CKINV|CKBUF)", self.design.components[inst].master) and pin == "A":
                    pending.append(self.pin_net.get((inst, "Y")))
                else:
                    reached.append((inst, pin))
        return reached

    def chain_from(self, net, ports):
        """Follows a chain from a net through scan inputs, buffers and inverters to an output port."""
        flops = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            reached = self.behind_buffers(net)
            ends = [pin for inst, pin in reached if inst == "PIN" and pin in ports]
            if ends:
                return flops, ends[0]
            steps = [inst for inst, pin in reached
                     if inst != "PIN" and pin == "SI" and self.design.components[inst].master.startswith("SDFH")]
            if len(steps) != 1:
                return flops, "fork at net %s" % net if steps else None
            flops.append(steps[0])
            net = self.pin_net.get((steps[0], "QN"))
        return flops, None

    def check_chains(self, own_chains):
        scan_flops = {c.name for c in self.design.components.values() if c.master.startswith("SDFH")}
        plain = sorted(c.name for c in self.design.components.values()
                       if c.master.startswith("DFF") and not self.is_synchronizer(c.name))
        self.report("scan_coverage", not plain, "%d scan flops, %d plain flops outside the synchronizers%s"
                    % (len(scan_flops), len(plain), (", such as " + plain[0]) if plain else ""))
        in_chains = collections.Counter()
        outputs = {"scan_out[%d]" % k for k in own_chains}
        for chain, clock in sorted(own_chains.items()):
            start = self.design.pins.get("scan_in[%d]" % chain)
            if start is None:
                self.report("chain_%d" % chain, False, "no scan_in[%d] port" % chain)
                continue
            flops, end = self.chain_from(start.net, outputs)
            in_chains.update(flops)
            clocks = collections.Counter(self.clock_port(flop) for flop in flops)
            wrong = sum(count for port, count in clocks.items() if port != clock)
            last = flops[-1] if flops else None
            ends_right = end == "scan_out[%d]" % chain
            synchronizer_end = last is not None and self.is_synchronizer(last)
            self.report("chain_%d" % chain, ends_right and flops and not wrong and not synchronizer_end,
                        "%d flops on %s, ends at %s, %d on another clock" % (len(flops), clock, end, wrong))
        missing = len(scan_flops - set(in_chains))
        twice = sum(1 for count in in_chains.values() if count > 1)
        self.report("chains_cover", missing == 0 and twice == 0,
                    "%d scan flops in no chain, %d in more than one" % (missing, twice))

    def is_synchronizer(self, name):
        patterns = self.settings.get("scan_excluded_flops", "").split()
        return any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in patterns)

    def check_scan_enable(self):
        """scan_en reaches every SE pin through a buffer tree, not from the port itself."""
        port_net = self.design.pins["scan_en"].net
        port_loads = sum(1 for inst, pin in self.design.nets.get(port_net, []) if inst != "PIN")
        reached = {inst for inst, pin in self.behind_buffers(port_net) if pin == "SE"}
        enables = {inst for (inst, pin) in self.pin_net if pin == "SE"}
        self.report("scan_en_tree", port_loads <= SCAN_EN_PORT_LOADS and reached == enables,
                    "port drives %d pins (at most %d), tree reaches %d of %d SE pins"
                    % (port_loads, SCAN_EN_PORT_LOADS, len(reached), len(enables)))

    # Slice rules

    def check_slice(self):
        macros = sorted(self.macros(), key=lambda c: c.x)
        cell_area = sum(self.lef.area(c.master) for c in self.cells())
        macro_area = sum(self.lef.area(c.master) for c in macros)
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = cell_area / (core_area - macro_area)
        target = float(self.settings.get("target_utilization", "0"))
        self.report("utilization_setting", abs(target - SLICE_UTILIZATION) < 1e-6,
                    "target_utilization %s (must be %.2f)" % (self.settings.get("target_utilization"), SLICE_UTILIZATION))
        clock_loads = len(self.design.nets.get(self.design.pins["clk"].net, [])) - 1
        tree = clock_loads <= 4
        aim = SLICE_UTILIZATION if tree else SLICE_UTILIZATION - TREE_ALLOWANCE
        tolerance = UTILIZATION_TOLERANCE if tree else PLACED_UTILIZATION_TOLERANCE
        low, high = aim - tolerance, aim + tolerance
        self.report("utilization", low <= utilization <= high,
                    "%.1f%% of the core less macros, %s (%.0f to %.0f%%); %.1f%% with macros"
                    % (100 * utilization, "with the clock tree" if tree else "before the clock tree",
                       100 * low, 100 * high, 100 * (cell_area + macro_area) / core_area))

        sides = collections.Counter(self.edge_of(pin) for pin in self.signal_pins())
        self.report("pin_sides", set(sides) == {"south"}, "signal pins by edge: %s" % dict(sides))

        # Pairs along x: MY (FN in DEF) then R0 (N), way k of R beside way k of S
        ways = len(macros) // 2
        order = sorted(macros, key=lambda c: int(re.search(r"\[(\d+)\]", c.name).group(1)))
        problems = []
        for index in range(0, len(macros), 2):
            left, right = macros[index], macros[index + 1]
            if (left.orient, right.orient) != ("FN", "N"):
                problems.append("%s %s, %s %s" % (left.name, left.orient, right.name, right.orient))
            elif {order.index(left), order.index(right)} != {index // 2, index // 2 + ways}:
                problems.append("%s and %s are not one way of each table" % (left.name, right.name))
            if abs(left.y - right.y) > 0.001:
                problems.append("%s and %s not in one row" % (left.name, right.name))
        self.report("macro_pairs", not problems and len(macros) % 2 == 0,
                    "%d macros in %d mirrored pairs%s" % (len(macros), len(macros) // 2,
                                                          ("; " + problems[0]) if problems else ""))
        if self.tables is not None:
            self.report("tables", len(macros) == self.tables, "%d table macros (must be %d)" % (len(macros), self.tables))

        self.check_chains({k: "clk" for k in range(SLICE_CHAINS)})

    # Top rules

    def check_top(self):
        slices = sorted((c for c in self.macros() if c.master == "hje_slice"), key=lambda c: (c.y, c.x))
        boxes = [self.box(c) for c in slices]
        wrong = [c.name for c in slices if c.orient != "N"]
        self.report("slice_orientation", len(slices) == 4 and not wrong,
                    "%d slices, %d not in R0" % (len(slices), len(wrong)))
        if len(slices) == 4:
            south, north = sorted(boxes[:2]), sorted(boxes[2:])
            gaps = [south[1][0] - south[0][2], north[1][0] - north[0][2],
                    north[0][1] - south[0][3], north[1][1] - south[1][3]]
            self.report("slice_channels", all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps),
                        "channels %s um (at most %.0f)" % (", ".join("%.2f" % gap for gap in gaps), CHANNEL_MAX_UM))
            band_top = min(box[1] for box in boxes)
        else:
            band_top = self.design.die[3]
        lx, ly, ux, uy = self.design.die
        aspect = (ux - lx) / (uy - ly)
        self.report("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                    "%.1f x %.1f um, width over height %.3f" % (ux - lx, uy - ly, aspect))

        misplaced = []
        for pin in self.signal_pins():
            edge = self.edge_of(pin)
            if pin.name.startswith("s_axis_"):
                expected = "west"
            elif pin.name.startswith("m_axis_res_"):
                expected = "north" if self.revision == "eco" else "east"
            else:
                expected = "south"
            if expected == "north":
                # The revision's result pins lie over the east column kept for their routes
                in_place = bool(pin.box) and pin.box[0] >= ux - float(self.settings["eco_column_width"]) - 0.001
            else:
                in_place = expected == "south" or (pin.box and pin.box[3] <= band_top)
            if edge != expected or not in_place:
                misplaced.append("%s on %s" % (pin.name, edge))
        self.report("pin_sides", not misplaced, "%d signal pins, %d off their edge or beside the slices%s"
                    % (len(self.signal_pins()), len(misplaced), (", such as " + misplaced[0]) if misplaced else ""))

        self.check_reservation()
        self.check_eco_room()
        self.check_chains(TOP_OWN_CHAINS)
        self.check_slice_chains(slices)

    def check_reservation(self):
        lx, ly, ux, uy = self.design.die
        stripes = sorted(box for kind, box in self.design.blockages
                         if kind == "M7" and box[1] <= ly + 0.01 and box[3] >= uy - 0.01)
        # The last stripe may be cut short by the east edge
        widths = {round(box[2] - box[0], 3) for box in stripes if box[2] < ux - 0.001}
        pitches = {round(b[0] - a[0], 3) for a, b in zip(stripes, stripes[1:])}
        share = sum(box[2] - box[0] for box in stripes) / (ux - lx)
        regular = len(widths) == 1 and len(pitches) == 1
        self.report("m7_reservation", regular and abs(share - M7_RESERVED_SHARE) <= M7_RESERVED_TOLERANCE,
                    "%d full-height M7 blockages, widths %s, pitches %s, %.1f%% of the width"
                    % (len(stripes), sorted(widths), sorted(pitches), 100 * share))

    def check_eco_room(self):
        lx, ly, ux, uy = self.design.die
        core_top = self.core()[3]
        strips = [box for kind, box in self.design.blockages if kind == "PLACEMENT" and box[3] >= core_top - 0.01]
        inside = []
        for cell in self.cells():
            if cell.master.startswith("TAPCELL"):
                continue
            box = self.box(cell)
            if any(box[0] < s[2] and box[2] > s[0] and box[1] < s[3] and box[3] > s[1] for s in strips):
                inside.append(cell.name)
        columns = [box for kind, box in self.design.blockages
                   if kind == "M7" and box[2] >= ux - 0.5 and box[3] >= uy - 0.5 and box[1] > ly + 0.01]
        if self.revision == "eco":
            # The revision's own buffers may use the rows, and the column is open for its routes
            others = [name for name in inside if not name.startswith("eco_result_")]
            self.report("eco_rows", bool(strips) and not others,
                        "%d north placement blockages, %d cells of the revision and %d others inside"
                        % (len(strips), len(inside) - len(others), len(others)))
            self.report("eco_tracks", not columns, "%d M7 blockages left up the east column" % len(columns))
            return
        self.report("eco_rows", bool(strips) and not inside,
                    "%d north placement blockages, %d cells other than taps inside" % (len(strips), len(inside)))
        self.report("eco_tracks", bool(columns), "%d M7 blockages up the east column" % len(columns))

    def check_slice_chains(self, slices):
        problems = []
        for component in sorted(slices, key=lambda c: c.name):
            number = int(re.search(r"(\d+)$", component.name).group(1))
            for chain in range(SLICE_CHAINS):
                port = 5 + SLICE_CHAINS * number + chain
                net_in = self.pin_net.get((component.name, "scan_in[%d]" % chain))
                net_out = self.pin_net.get((component.name, "scan_out[%d]" % chain))
                reaches_in = self.reaches(self.design.pins["scan_in[%d]" % port].net, net_in)
                reaches_out = self.reaches(net_out, self.design.pins["scan_out[%d]" % port].net)
                if not (reaches_in and reaches_out):
                    problems.append("scan_in/out[%d] and %s chain %d" % (port, component.name, chain))
        self.report("slice_chains", not problems and len(slices) == 4,
                    "%d slice chains threaded%s" % (4 * SLICE_CHAINS - len(problems), ("; " + problems[0]) if problems else ""))

    def reaches(self, start, goal):
        """True if goal is start or lies behind buffers or inverters on it."""
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            if net == goal:
                return True
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst != "PIN" and re.match(r"(BUF|HB|INV)", self.design.components[inst].master) and pin == "A":
                    pending.append(self.pin_net.get((inst, "Y")))
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="default: flow/LEVEL/setup.tcl")
    parser.add_argument("--config", help="a derivative's configuration, whose flow/CONFIG/setup.tcl sets "
                        "what it changes over the level's settings (default: the level's own)")
    parser.add_argument("--tables", type=int, help="the slice's table macros, where checked")
    parser.add_argument("--revision", choices=("base", "eco"), default="base",
                        help="eco: the top's ECO revision, with the result port on the north edge")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        design = Def(args.def_file)
        settings = read_settings(args.settings or "flow/%s/setup.tcl" % args.level)
        if args.config and args.config != args.level:
            settings.update(read_settings("flow/%s/setup.tcl" % args.config))
    except (OSError, AttributeError, ValueError) as error:
        print("FAIL read                   %s" % error)
        return 1
    missing = sorted({c.master for c in design.components.values()} - set(lef.size))
    if missing:
        print("FAIL lef                    no LEF for %s" % " ".join(missing))
        return 1

    checker = Checker(args.level, design, lef, settings, args.revision)
    checker.tables = args.tables
    checker.check_placed()
    checker.check_keepouts()
    checker.check_layers()
    checker.check_slvt()
    checker.check_scan_enable()
    if args.level == "hje_slice":
        checker.check_slice()
    else:
        checker.check_top()
    print("%d rules failed" % checker.failures if checker.failures else "all rules passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
