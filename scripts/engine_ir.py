#!/usr/bin/env python3
"""Static drop of the whole engine, with the slices' grids and cells and the top's grid.

Sign-off's IR check analyses each level alone: a slice fed at its M6 pins, and the top with
each slice's current drawn at the middle of its pins. Neither sees how a slice's current
reaches the top's M7 straps along the slice's own M6 pins where the top has no strap
above it. This script builds the inputs of one analysis of the flat engine and reads its
results (scripts/engine_ir.tcl runs the analysis itself):

  flatten   writes one DEF of the top with each slice's placed cells, macros and supply
            wiring in place of the slice instance, and nothing else (no signal nets)
  powers    writes the power of every instance of that DEF, in watts, from sign-off's
            power reports of the top and of the slice (each slice copy at its slice's own
            run, as sign-off's top analysis also counts it)
  sources   writes the feed points: the supply pins of the named layer, along their whole
            length at a fixed step, as sign-off feeds a block over its pins' highest layer
  summary   reads the voltage of every instance pin, reports each rail's worst drop, where
            it lies and the drop along a cut west to east across a slice, draws a drop map,
            and fails if a rail's drop is over the limit or anything is missing

Every step fails on input that it cannot read in full.
"""

import argparse
import math
import re
import struct
import sys
import tomllib
import zlib

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)((?:\s+-?\d+)?)\s*\)")


def fail(message):
    print(f"engine-ir: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_sections(path):
    """Header lines and the named sections of a DEF, each as its list of lines."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header, sections, order = [], {}, []
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split()[0] if line.split() else ""
        if word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "ROWS_", "BLOCKAGES",
                    "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS", "PINPROPERTIES"):
            end = index + 1
            while end < len(lines) and not lines[end].startswith(f"END {word}"):
                end += 1
            if end == len(lines):
                fail(f"{path}: section {word} has no end")
            sections[word] = lines[index + 1:end]
            order.append(word)
            index = end + 1
            continue
        if word == "END" and line.strip() == "END DESIGN":
            break
        header.append(line)
        index += 1
    return header, sections


def entries(lines):
    """The entries of a section: text from '- ' up to its closing ';'."""
    result, current = [], []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and current:
            fail("an entry has no closing ';'")
        current.append(line)
        if stripped.endswith(";"):
            result.append("\n".join(current))
            current = []
    if current:
        fail("the last entry has no closing ';'")
    return result


def shift_points(text, dx, dy):
    def move(match):
        x, y, ext = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{ext} )"
    return POINT.sub(move, text)


def split_wiring(entry):
    """Header and wiring of a special net entry; the wiring starts at '+ ROUTED' or '+ FIXED'."""
    body = entry.rstrip().rstrip(";")
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|SHIELD)\b", body)
    if not match:
        return body, ""
    return body[:match.start()], body[match.start():]


def die_area(header):
    for line in header:
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            return tuple(int(v) for v in match.groups())
    fail("no DIEAREA")


def dbu_of(header):
    for line in header:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    fail("no UNITS")


def flatten(args):
    top_header, top = read_sections(args.top_def)
    slice_header, piece = read_sections(args.slice_def)
    for name, sections in (("top", top), ("slice", piece)):
        for section in ("COMPONENTS", "SPECIALNETS"):
            if section not in sections:
                fail(f"the {name} DEF has no {section}")
    if dbu_of(top_header) != dbu_of(slice_header):
        fail("the two DEFs have different units")

    # Slice instances in the top, and the rest of the top's components
    components, slices = [], []
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in entries(top["COMPONENTS"]):
        match = component.search(entry)
        if not match:
            fail(f"unplaced or unread component: {entry.strip()[:80]}")
        if match.group(2) == args.slice_master:
            if match.group(5) != "N":
                fail(f"{match.group(1)} is placed {match.group(5)}; only N is handled")
            slices.append((match.group(1), int(match.group(3)), int(match.group(4))))
        else:
            components.append(entry)
    if len(slices) != args.slices:
        fail(f"{len(slices)} instances of {args.slice_master} in the top, expected {args.slices}")

    # The slice's own vias get a prefix, so that they can't meet a top via of the same name
    via_names = set()
    slice_vias = []
    for entry in entries(piece.get("VIAS", [])):
        name = entry.split()[1]
        via_names.add(name)
        slice_vias.append(entry.replace(f"- {name} ", f"- slice_{name} ", 1))
    top_vias = entries(top.get("VIAS", []))

    def rename_vias(text):
        return re.sub(r"\S+", lambda m: f"slice_{m.group(0)}" if m.group(0) in via_names else m.group(0), text)

    slice_components = entries(piece["COMPONENTS"])
    for name, dx, dy in slices:
        for entry in slice_components:
            parts = entry.strip().split(None, 2)
            if len(parts) < 3 or parts[0] != "-":
                fail(f"unread slice component: {entry.strip()[:80]}")
            if "PLACED" not in entry and "FIXED" not in entry:
                fail(f"unplaced slice component {parts[1]}")
            components.append(shift_points(f"    - {name}.{parts[1]} {parts[2]}", dx, dy))

    nets = {}
    for entry in entries(top["SPECIALNETS"]):
        net = entry.split()[1]
        head, wiring = split_wiring(entry)
        nets[net] = [head, [wiring] if wiring else []]
    for entry in entries(piece["SPECIALNETS"]):
        net = entry.split()[1]
        if net not in nets:
            fail(f"the slice's supply net {net} is not a special net of the top")
        _, wiring = split_wiring(entry)
        if not wiring:
            fail(f"the slice's net {net} has no wiring")
        wiring = re.sub(r"^\+\s+(ROUTED|FIXED|COVER)", "NEW", wiring.strip())
        wiring = rename_vias(wiring)
        for name, dx, dy in slices:
            nets[net][1].append(shift_points(wiring, dx, dy))

    pins = []
    for entry in entries(top.get("PINS", [])):
        match = re.search(r"\+\s+NET\s+(\S+)", entry)
        if match and match.group(1) in nets:
            pins.append(entry)
    if not pins:
        fail("the top has no supply pins")

    with open(args.out, "w") as out:
        for line in top_header:
            if line.strip().startswith(("ROW ", "TRACKS ", "GCELLGRID ")):
                continue
            out.write(line + "\n")
        vias = top_vias + slice_vias
        out.write(f"VIAS {len(vias)} ;\n" + "".join(v + "\n" for v in vias) + "END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "".join(c + "\n" for c in components)
                  + "END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n" + "".join(p + "\n" for p in pins) + "END PINS\n")
        out.write(f"SPECIALNETS {len(nets)} ;\n")
        for net, (head, wirings) in nets.items():
            out.write(head.rstrip() + "\n" + "\n".join(w.rstrip() for w in wirings) + " ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    slice_box = die_area(slice_header)
    with open(args.out + ".slices", "w") as out:
        for name, dx, dy in slices:
            out.write(f"{name} {dx + slice_box[0]} {dy + slice_box[1]} {dx + slice_box[2]} {dy + slice_box[3]}\n")
    print(f"flattened {len(slices)} copies of {args.slice_master}: {len(components)} components, "
          f"{len(vias)} via definitions")


def read_tsv(path, macro_mw):
    """Each instance's power in watts, with the macros' added power."""
    powers = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if not {"instance", "cell", "total_w"} <= set(head):
            fail(f"{path}: no instance and total_w columns")
        name_col, total_col = head.index("instance"), head.index("total_w")
        cell_col = head.index("cell")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                value = float(fields[total_col])
            except ValueError:
                fail(f"{path}:{number}: unread power {fields[total_col]!r}")
            if not math.isfinite(value) or value < 0:
                fail(f"{path}:{number}: power {value}")
            powers[fields[name_col]] = value + macro_mw.get(fields[cell_col], 0.0) * 1e-3
    if not powers:
        fail(f"{path}: no instance")
    return powers


def powers(args):
    # The power that the specification adds to each macro, as the limits files give it
    macro_mw = {}
    for path in args.limits:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        for cell, value in limits.get("power", {}).get("macro_mw", {}).items():
            if macro_mw.get(cell, value) != value:
                fail(f"{path}: {cell} at {value} mW, {macro_mw[cell]} mW elsewhere")
            macro_mw[cell] = float(value)
    if not macro_mw:
        fail("no macro power in the limits files")
    top = read_tsv(args.top_tsv, macro_mw)
    names = []
    for line in open(args.slices_file):
        names.append(line.split()[0])
    rows = []
    for name, value in top.items():
        if name in names:
            continue
        rows.append((name, value))
    piece = read_tsv(args.slice_tsv, macro_mw) if args.slice_tsv else {}
    for slice_name in names:
        if slice_name not in top:
            fail(f"the top's power report has no {slice_name}")
        for name, value in piece.items():
            rows.append((f"{slice_name}.{name}", value))
    with open(args.out, "w") as out:
        for name, value in rows:
            out.write(f"{name}\t{value:.6e}\n")
    total = sum(value for _, value in rows)
    print(f"{len(rows)} instances, {total * 1e3:.2f} mW in all "
          f"(top {sum(top.values()) * 1e3:.2f} mW, {len(names)} x slice {sum(piece.values()) * 1e3:.2f} mW); "
          f"macros at " + ", ".join(f"{cell} +{value} mW" for cell, value in sorted(macro_mw.items())))


def sources(args):
    header, sections = read_sections(args.def_file)
    dbu = dbu_of(header)
    count = 0
    with open(args.out, "w") as out:
        for entry in entries(sections.get("PINS", [])):
            match = re.search(r"\+\s+NET\s+(\S+)", entry)
            if not match or match.group(1) != args.net:
                continue
            # Shapes are given relative to the pin's placement point
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if not place or place.group(3) != "N":
                fail(f"pin of {args.net} not placed N: {entry.strip()[:80]}")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                if layer != args.layer:
                    continue
                x1, x2 = sorted((px + int(x1), px + int(x2)))
                y1, y2 = sorted((py + int(y1), py + int(y2)))
                width, height = x2 - x1, y2 - y1
                length, across = max(width, height), min(width, height)
                steps = max(1, int(length / (args.step * dbu)))
                for k in range(steps + 1):
                    t = k / steps
                    if width >= height:
                        x, y = x1 + t * width, (y1 + y2) / 2
                    else:
                        x, y = (x1 + x2) / 2, y1 + t * height
                    out.write(f"{x / dbu:.4f},{y / dbu:.4f},{across / dbu:.4f},{args.volts}\n")
                    count += 1
    if count == 0:
        fail(f"no {args.net} pin on {args.layer}")
    print(f"{count} feed points of {args.net} on {args.layer}")


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if fraction <= b:
            t = (fraction - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def summary(args):
    header, sections = read_sections(args.def_file)
    lx, ly, ux, uy = die_area(header)
    dbu = dbu_of(header)
    slices = {}
    if args.slices_file:
        for line in open(args.slices_file):
            name, *box = line.split()
            slices[name] = tuple(int(v) / dbu for v in box)
    limit_mv = args.limit_pct / 100 * args.supply * 1e3
    lines = []
    failed = []
    maps = {}
    for spec in args.rail:
        net, kind, path = spec.split(":", 2)
        points = []
        with open(path) as handle:
            head = handle.readline().strip().split(",")
            want = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
            if head != want:
                fail(f"{path}: header {head}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split(",")
                if len(fields) != 6:
                    fail(f"{path}:{number}: {len(fields)} fields")
                try:
                    x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                except ValueError:
                    fail(f"{path}:{number}: unread line")
                drop = (args.supply - volts) if kind == "power" else volts
                points.append((fields[0], x, y, drop * 1e3))
        if len(points) < args.min_pins:
            fail(f"{path}: {len(points)} pins, expected at least {args.min_pins}")
        worst = max(points, key=lambda p: p[3])
        pct = worst[3] / (args.supply * 1e3) * 100
        where = "the top" if slices else "the block"
        for name, (sx, sy, ex, ey) in slices.items():
            if sx <= worst[1] <= ex and sy <= worst[2] <= ey:
                where = f"{name}, {worst[1] - sx:.1f} um from its west edge and {worst[2] - sy:.1f} um from its south edge"
        verdict = "pass" if worst[3] <= limit_mv else "FAIL"
        if verdict == "FAIL":
            failed.append(net)
        lines.append(f"{verdict} drop/{net}: {worst[3]:.2f} mV ({pct:.2f}%, at most {args.limit_pct}% = "
                     f"{limit_mv:.1f} mV) at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f}) in {where}; "
                     f"{len(points)} pins")
        if args.cut:
            name = args.cut
            if name not in slices:
                fail(f"no slice {name} for the cut")
            sx, sy, ex, ey = slices[name]
            # A cut of a few rows' height across the slice, west to east, at the height where
            # cells stand across most of its width (below the tables, which show one pin each)
            inside = [p for p in points if sx <= p[1] <= ex and sy <= p[2] <= ey]
            best = None
            y = sy + args.cut_height / 2
            while y <= ey - args.cut_height / 2:
                covered = {int((p[1] - sx) // args.cut_step) for p in inside if abs(p[2] - y) <= args.cut_height / 2}
                if best is None or len(covered) > best[0]:
                    best = (len(covered), y)
                y += args.cut_height
            if best is None:
                fail(f"no pin in {name}")
            middle = best[1]
            band = [p for p in inside if abs(p[2] - middle) <= args.cut_height / 2]
            bins = {}
            for _, x, _, drop in band:
                b = int((x - sx) // args.cut_step)
                bins[b] = max(bins.get(b, 0.0), drop)
            if len(bins) < (ex - sx) / args.cut_step - 1:
                fail(f"the cut across {name} has pins in only {len(bins)} of its steps")
            row = ", ".join(f"{b * args.cut_step:.0f}:{bins[b]:.1f}" for b in sorted(bins))
            lines.append(f"cut {net} across {name} at y {middle:.2f} um (+-{args.cut_height / 2:g} um), worst drop "
                         f"in mV by um from its west edge in steps of {args.cut_step:g} um: {row}")
        maps[net] = points
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.map:
        scale = args.map_scale
        width = int((ux - lx) / dbu * scale) + 1
        height = int((uy - ly) / dbu * scale) + 1
        gap = 8
        canvas_width = width * len(maps) + gap * (len(maps) - 1)
        pixels = bytearray([255] * (canvas_width * height * 3))
        # Macros show one pin each: their whole outline takes that pin's drop
        sizes = {}
        for path in args.lef or []:
            name = None
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
        boxes = {}
        placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for entry in entries(sections.get("COMPONENTS", [])):
            match = placed.search(entry)
            if match and match.group(2) in sizes:
                size_x, size_y = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    size_x, size_y = size_y, size_x
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                boxes[match.group(1)] = (x, y, x + size_x, y + size_y)
        for index, (net, points) in enumerate(maps.items()):
            grid = {}
            for name, x, y, drop in points:
                if name in boxes:
                    bx1, by1, bx2, by2 = boxes[name]
                    for px in range(int(bx1 * scale), int(bx2 * scale)):
                        for py in range(int(by1 * scale), int(by2 * scale)):
                            grid[(px, py)] = max(grid.get((px, py), 0.0), drop)
                    continue
                key = (int(x * scale), int(y * scale))
                grid[key] = max(grid.get(key, 0.0), drop)
            for (px, py), drop in grid.items():
                if 0 <= px < width and 0 <= py < height:
                    r, g, b = colour(drop / limit_mv)
                    offset = ((height - 1 - py) * canvas_width + index * (width + gap) + px) * 3
                    pixels[offset:offset + 3] = bytes((r, g, b))
        png(args.map, pixels, canvas_width, height)
        print(f"drop map {args.map}: {' and '.join(maps)}, west to east, colour from 0 (blue) to "
              f"{limit_mv:.1f} mV (red)")
    if failed:
        fail(f"drop over {args.limit_pct}% on {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("flatten")
    p.add_argument("--top-def", required=True)
    p.add_argument("--slice-def", required=True)
    p.add_argument("--slice-master", default="hje_slice")
    p.add_argument("--slices", type=int, default=4)
    p.add_argument("--out", required=True)
    p = sub.add_parser("powers")
    p.add_argument("--top-tsv", required=True)
    p.add_argument("--slice-tsv")
    p.add_argument("--slices-file", required=True)
    p.add_argument("--limits", action="append", required=True, help="limits file with [power] macro_mw")
    p.add_argument("--out", required=True)
    p = sub.add_parser("sources")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--net", required=True)
    p.add_argument("--layer", required=True)
    p.add_argument("--step", type=float, default=1.0)
    p.add_argument("--volts", type=float, required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("summary")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--slices-file")
    p.add_argument("--rail", action="append", required=True, help="NET:power|ground:VOLTAGE_CSV")
    p.add_argument("--supply", type=float, required=True)
    p.add_argument("--limit-pct", type=float, required=True)
    p.add_argument("--min-pins", type=int, default=1)
    p.add_argument("--cut")
    p.add_argument("--cut-step", type=float, default=5.0)
    p.add_argument("--cut-height", type=float, default=5.4)
    p.add_argument("--map")
    p.add_argument("--map-scale", type=float, default=1.0)
    p.add_argument("--lef", nargs="*", help="LEFs of the macros, whose outlines the map fills")
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    {"flatten": flatten, "powers": powers, "sources": sources, "summary": summary}[args.command](args)


if __name__ == "__main__":
    main()
