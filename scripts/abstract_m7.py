#!/usr/bin/env python3
"""Rewrite a top's abstract LEF so that its M7 obstruction leaves the chip's stripes free."""

import argparse
import re
import sys

LAYER = "M7"


def fail(message):
    print(f"abstract_m7: {message}", file=sys.stderr)
    sys.exit(2)


# Technology: the layer's track width and the spacing for that width
def read_layer_rules(path):
    text = open(path).read()
    block = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}\b", text, re.S | re.M)
    if not block:
        fail(f"no LAYER {LAYER} in {path}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+((?:\s+WIDTH\s+[\d.]+\s+[\d.]+)+)\s*;",
                      block.group(1))
    if not width or not table:
        fail(f"no WIDTH or SPACINGTABLE for {LAYER} in {path}")
    rows = [(float(low), float(spacing))
            for low, spacing in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
    return float(width.group(1)), rows


def spacing_for(rows, width):
    spacing = rows[0][1]
    for low, value in rows:
        if width >= low - 1e-9:
            spacing = value
    return spacing


# DEF: die, tracks and the reserved stripes
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    tracks = re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not (units and die and tracks and section):
        fail(f"{path} lacks units, die area, {LAYER} tracks or blockages")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    start, count, step = (int(value) for value in tracks.groups())
    centres = [(start + index * step) / scale for index in range(count)]

    # A layer blockage without EXCEPTPGNET is a stripe; the column's blockage has the keyword
    stripes = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if words[:3] != ["-", "LAYER", LAYER] or "EXCEPTPGNET" in words:
            continue
        numbers = [int(value) for value in re.findall(r"-?\d+", entry.split("RECT", 1)[1])]
        if len(numbers) != 4:
            fail(f"unexpected blockage in {path}: {entry.strip()}")
        stripes.append((numbers[0] / scale, numbers[2] / scale))
    if not stripes:
        fail(f"no {LAYER} stripe in {path}")
    return die_box, centres, sorted(stripes)


# LEF: the macro's pin shapes on the layer, and the span of its obstruction section
def read_macro(text, macro):
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not found:
        fail(f"no MACRO {macro}")
    body = found.group(1)
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == LAYER:
                pins.append(tuple(float(value) for value in words[-4:]))
    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    if not obs:
        fail(f"MACRO {macro} has no OBS")
    start = found.start(1) + obs.start(2)
    end = found.start(1) + obs.end(2)
    return pins, start, end


# Free intervals of [low, high] after removing a list of intervals
def subtract(low, high, cuts):
    free = []
    position = low
    for cut_low, cut_high in sorted(cuts):
        if cut_high <= position or cut_low >= high:
            continue
        if cut_low > position:
            free.append((position, cut_low))
        position = max(position, cut_high)
    if position < high:
        free.append((position, high))
    return free


def kept_bands(die, centres, stripes, width):
    # Bands over the block's own tracks: each runs from the first kept wire's west edge to
    # the last one's east edge, so the space to the nearest stripe wire is one track gap.
    pitch = centres[1] - centres[0]
    kept = [centre for centre in centres
            if not any(low <= centre - width / 2 + 1e-9 and centre + width / 2 <= high + 1e-9
                       for low, high in stripes)
            and die[0] <= centre - width / 2 + 1e-9 and centre + width / 2 <= die[2] + 1e-9]
    bands = []
    for centre in kept:
        if bands and centre - bands[-1][1] < pitch + 1e-9:
            bands[-1][1] = centre
        else:
            bands.append([centre, centre])
    return [(low - width / 2, high + width / 2) for low, high in bands]


def obstruction(die, bands, holes):
    rects = []
    for band_low, band_high in bands:
        inside = [hole for hole in holes if hole[0] < band_high and hole[2] > band_low]
        edges = sorted({band_low, band_high} | {min(max(x, band_low), band_high)
                                                for hole in inside for x in (hole[0], hole[2])})
        previous = None
        for left, right in zip(edges, edges[1:]):
            if right - left < 1e-9:
                continue
            cuts = [(hole[1], hole[3]) for hole in inside if hole[0] < right - 1e-9 and hole[2] > left + 1e-9]
            spans = subtract(die[1], die[3], cuts)
            if not spans:
                previous = None
                continue
            if previous and previous[1] == spans and abs(previous[0][-1][2] - left) < 1e-9:
                for rect, (y_low, y_high) in zip(previous[0], spans):
                    rect[2] = right
            else:
                previous = ([[left, y_low, right, y_high] for y_low, y_high in spans], spans)
                rects.extend(previous[0])
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with the layers fully covered")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="hje")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, rows = read_layer_rules(args.tech_lef)
    die, centres, stripes = read_def(args.def_file)
    text = open(args.lef).read()
    pins, start, end = read_macro(text, args.macro)

    # Pins stay outside the obstruction by their own spacing, and a pin at the die's edge
    # keeps its track open to that edge.
    holes = []
    for x_low, y_low, x_high, y_high in pins:
        gap = spacing_for(rows, max(width, x_high - x_low))
        holes.append((x_low - gap, die[1] if y_low - gap <= die[1] else y_low - gap,
                      x_high + gap, die[3] if y_high + gap >= die[3] else y_high + gap))

    origin_x, origin_y = die[0], die[1]
    bands = kept_bands(die, centres, stripes, width)
    rects = obstruction(die, bands, holes)

    # Replace the layer's statement in OBS, keep the other layers as written
    obs = text[start:end]
    pattern = re.compile(rf"^(\s*)LAYER {LAYER} ;\n(?:\s*RECT[^\n]*\n)+", re.M)
    match = pattern.search(obs)
    if not match:
        fail(f"no LAYER {LAYER} in the OBS of {args.lef}")
    indent = match.group(1)
    lines = [f"{indent}LAYER {LAYER} DESIGNRULEWIDTH {width:g} ;\n"]
    for x_low, y_low, x_high, y_high in rects:
        lines.append(f"{indent}  RECT {x_low - origin_x:.3f} {y_low - origin_y:.3f} "
                     f"{x_high - origin_x:.3f} {y_high - origin_y:.3f} ;\n")
    obs = obs[:match.start()] + "".join(lines) + obs[match.end():]
    open(args.out, "w").write(text[:start] + obs + text[end:])

    reserved = sum(1 for centre in centres
                   if any(low <= centre - width / 2 + 1e-9 and centre + width / 2 <= high + 1e-9
                          for low, high in stripes))
    print(f"{args.out}: {LAYER} obstruction in {len(rects)} rectangles over {len(bands)} bands, "
          f"{len(stripes)} stripes with {reserved} of {len(centres)} tracks left free, "
          f"{len(pins)} pin shapes kept clear")


if __name__ == "__main__":
    main()
