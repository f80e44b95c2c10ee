#!/usr/bin/env python3
"""Engine targets that sign-off does not measure, on the sign-off outputs and final layouts."""

import argparse
import bisect
import csv
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# Targets from the specification
SUPPLY_V = 0.70
ENGINE_DROP_SHARE = 0.03
RAILS = ("VDD", "VSS")
SLICE_INSTANCE = re.compile(r"u_slice\d+$")
SLICES = 4
CLOCK_SKEW_MAX_PS = 80.0
PROBE_LATENCY_MAX_CYCLES = 8

# Limits as printed
UTILIZATION_LIMIT = "%.0f+-%.0f" % (100 * floorplan.SLICE_UTILIZATION,
                                   100 * floorplan.UTILIZATION_TOLERANCE)
SLVT_LIMIT = "<=%.0f" % (100 * floorplan.SLVT_SHARE_MAX)
CHANNEL_LIMIT = "<=%.0f" % floorplan.CHANNEL_MAX_UM
ASPECT_LIMIT = "%.1f..%.1f" % floorplan.ASPECT_RANGE
M7_LIMIT = ">=%.1f" % (100 * floorplan.M7_RESERVED_SHARE)

# Crossing skew is judged in the main mode at both corners
CROSSING_MODE = "func"
CROSSING_CORNERS = ("ss", "ff")

# Insertion delay of a level's registers in the flat-timing summary
FLAT_LATENCY = re.compile(r"latency_(top|u_slice\d+)_(min|max|mean)_(\w+?)_ps$")


class InputError(Exception):
    pass


class Results:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def target(self, name, value, limit, passed, detail=""):
        line = "TARGET %s %s %s %s" % (name, value, limit, "PASS" if passed else "FAIL")
        self.emit(line)
        if detail:
            self.emit("  " + detail)
        if not passed:
            self.failures += 1

    def missing(self, name, limit, error):
        self.target(name, "missing", limit, False, str(error))

    def emit(self, line):
        print(line)
        self.lines.append(line)

    def write(self, path):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


# IR drop

def read_supply(log_path):
    """The net's own voltage as the analysis set it (0 for a ground net)."""
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (log_path, error.strerror))
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not match:
        raise InputError("no supply voltage in %s" % log_path)
    return float(match.group(1))


def read_drops(csv_path, supply):
    """Drop in volts of every instance terminal in a voltage file, by instance."""
    drops = {}
    try:
        with open(csv_path, newline="") as handle:
            rows = csv.DictReader(handle)
            if rows.fieldnames is None or not {"Instance", "Voltage"} <= set(rows.fieldnames):
                raise InputError("%s has no Instance and Voltage columns" % csv_path)
            for row in rows:
                drop = abs(float(row["Voltage"]) - supply)
                instance = row["Instance"]
                if drop > drops.get(instance, -1.0):
                    drops[instance] = drop
    except OSError as error:
        raise InputError("cannot read %s: %s" % (csv_path, error.strerror))
    except (ValueError, TypeError) as error:
        raise InputError("unreadable voltage in %s: %s" % (csv_path, error))
    if not drops:
        raise InputError("%s holds no terminals" % csv_path)
    return drops


def rail_drops(signoff_dir, rail):
    log = os.path.join(signoff_dir, "ir", rail + ".log")
    supply = read_supply(log)
    if min(abs(supply), abs(supply - SUPPLY_V)) > 1e-3:
        raise InputError("%s ran at %.3f V, not at 0 or %.2f V" % (log, supply, SUPPLY_V))
    return read_drops(os.path.join(signoff_dir, "ir", rail + ".voltage.csv"), supply)


def worst(drops, names):
    name = max(names, key=lambda instance: drops[instance])
    return name, drops[name]


def check_ir(results, slice_dir, top_dir):
    limit_mv = 1000 * ENGINE_DROP_SHARE * SUPPLY_V
    limit = "<=%.2f" % limit_mv
    for rail in RAILS:
        name = "ir_%s_mv" % rail
        own_name = "ir_top_own_%s_mv" % rail
        try:
            slice_drops = rail_drops(slice_dir, rail)
            top_drops = rail_drops(top_dir, rail)
        except InputError as error:
            results.missing(name, limit, error)
            results.missing(own_name, limit, error)
            continue

        slice_pins = [instance for instance in top_drops if SLICE_INSTANCE.match(instance)]
        own = [instance for instance in top_drops if not SLICE_INSTANCE.match(instance)]
        slice_worst, slice_v = worst(slice_drops, slice_drops)
        slice_mv = 1000 * slice_v
        if len(slice_pins) != SLICES:
            results.missing(name, limit, "the top's %s file has %d slice instances, not %d"
                            % (rail, len(slice_pins), SLICES))
        else:
            pin_worst, pin_mv = worst(top_drops, slice_pins)
            total = slice_mv + 1000 * pin_mv
            results.target(name, "%.2f" % total, limit, total <= limit_mv,
                           "slice %.2f mV at %s, top %.2f mV at %s, %.2f%% of %.2f V"
                           % (slice_mv, slice_worst, 1000 * pin_mv, pin_worst,
                              100 * total / (1000 * SUPPLY_V), SUPPLY_V))

        # A top cell sees only the top's drop, which must stay within the engine's share.
        if not own:
            results.missing(own_name, limit, "the top's %s file has no instances of its own" % rail)
            continue
        own_worst, own_v = worst(top_drops, own)
        results.target(own_name, "%.2f" % (1000 * own_v), limit, 1000 * own_v <= limit_mv,
                       "at %s, %.2f%% of %.2f V" % (own_worst, 100 * own_v / SUPPLY_V, SUPPLY_V))


# Layouts

def read_layout(level, def_path, lef_paths, settings_path):
    try:
        lef = floorplan.Lef(lef_paths)
        design = floorplan.Def(def_path)
        settings = floorplan.read_settings(settings_path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (error.filename, error.strerror))
    except (AttributeError, ValueError, IndexError) as error:
        raise InputError("unreadable layout %s: %s" % (def_path, error))
    unknown = sorted({c.master for c in design.components.values()} - set(lef.size))
    if unknown:
        raise InputError("no LEF for %s" % " ".join(unknown[:5]))
    return floorplan.Checker(level, design, lef, settings)


def check_slvt(results, name, layout):
    limit = SLVT_LIMIT
    cells = layout.cells()
    slvt = sum(1 for c in cells if c.master.endswith("_SL"))
    if not cells:
        results.missing(name, limit, "no standard cells in the layout")
        return
    share = slvt / len(cells)
    results.target(name, "%.1f" % (100 * share), limit, share <= floorplan.SLVT_SHARE_MAX,
                   "%d of %d cells" % (slvt, len(cells)))


def check_slice(results, layout, signoff_dir):
    name = "slice_utilization_pct"
    target = floorplan.SLICE_UTILIZATION
    tolerance = floorplan.UTILIZATION_TOLERANCE
    limit = UTILIZATION_LIMIT

    # The placed-stage allowance does not apply, so a layout without a tree is the wrong input.
    design = layout.design
    clock = design.pins.get("clk")
    loads = len(design.nets.get(clock.net, [])) - 1 if clock else 0
    if not clock or loads > 4:
        results.missing(name, limit, "the clk port drives %d pins directly, so the layout has no clock tree"
                        % loads)
    else:
        macros = layout.macros()
        core = layout.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = sum(layout.lef.area(c.master) for c in layout.cells())
        macro_area = sum(layout.lef.area(c.master) for c in macros)
        utilization = cell_area / (core_area - macro_area)
        with_macros = (cell_area + macro_area) / core_area
        results.target(name, "%.1f" % (100 * utilization), limit, abs(utilization - target) <= tolerance,
                       "%.1f um2 of cells over %.1f um2 of core less %d macros, %.1f%% with the macros, "
                       "sign-off's utilisation_pct %s"
                       % (cell_area, core_area - macro_area, len(macros), 100 * with_macros,
                          signoff_utilization(signoff_dir)))
    check_slvt(results, "slvt_share_slice_pct", layout)


def signoff_utilization(signoff_dir):
    path = os.path.join(signoff_dir, "report.json")
    try:
        with open(path) as handle:
            value = json.load(handle)["figures"]["utilisation_pct"]
    except (OSError, ValueError, KeyError, TypeError):
        return "not in %s" % path
    return "%.1f%%" % value


def check_engine(results, layout, def_path):
    slices = sorted((c for c in layout.macros() if c.master == "hje_slice"), key=lambda c: (c.y, c.x))
    name = "slice_channel_max_um"
    limit = CHANNEL_LIMIT
    if len(slices) != SLICES:
        results.missing(name, limit, "%d hje_slice instances in the layout, not %d" % (len(slices), SLICES))
    else:
        boxes = [layout.box(c) for c in slices]
        south, north = sorted(boxes[:2]), sorted(boxes[2:])
        gaps = [south[1][0] - south[0][2], north[1][0] - north[0][2],
                north[0][1] - south[0][3], north[1][1] - south[1][3]]
        widest = max(gaps)
        results.target(name, "%.2f" % widest, limit, min(gaps) >= 0 and widest <= floorplan.CHANNEL_MAX_UM,
                       "columns %.2f and %.2f um, rows %.2f and %.2f um" % tuple(gaps))

    lx, ly, ux, uy = layout.design.die
    aspect = (ux - lx) / (uy - ly)
    low, high = floorplan.ASPECT_RANGE
    results.target("engine_aspect", "%.3f" % aspect, ASPECT_LIMIT, low <= aspect <= high,
                   "%.2f x %.2f um" % (ux - lx, uy - ly))

    check_slvt(results, "slvt_share_top_pct", layout)
    check_m7(results, layout, def_path)


# M7 reservation

def read_m7(def_path):
    """M7 track positions and every M7 shape of the layout's own nets, in DEF units."""
    tracks = None
    shapes = []
    section = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "TRACKS" and words[-2:] == ["M7", ";"] and words[1] == "X":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks = [start + step * index for index in range(count)]
            elif words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section and "M7" in words:
                # Wires without a width of their own have the default, half the track pitch.
                default = (tracks[1] - tracks[0]) // 2 if tracks and len(tracks) > 1 else 32
                shapes.extend(wire_shapes(words, section == "SPECIALNETS", default))
    if tracks is None:
        raise InputError("no vertical M7 tracks in %s" % def_path)
    return tracks, shapes


def wire_shapes(words, special, width):
    """Extents of the M7 wires on one routing line, as (x_low, x_high)."""
    index = words.index("M7")
    rest = words[index + 1:]
    if special and rest and rest[0].isdigit():
        width = int(rest[0])
    points = []
    boxes = []
    position = 0
    while position < len(rest):
        word = rest[position]
        if word == "(" and rest[position + 3] == ")":
            x, y = rest[position + 1], rest[position + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            position += 4
        elif word == "RECT" and rest[position + 1] == "(":
            base = points[-1] if points else (0, 0)
            low, high = int(rest[position + 2]), int(rest[position + 4])
            boxes.append((base[0] + low, base[0] + high))
            position += 7
        else:
            position += 1
    half = width // 2
    for first, second in zip(points, points[1:]):
        boxes.append((min(first[0], second[0]) - half, max(first[0], second[0]) + half))
    if len(points) == 1 and not boxes:
        boxes.append((points[0][0] - half, points[0][0] + half))
    return boxes


def check_m7(results, layout, def_path):
    name = "m7_reserved_pct"
    share = floorplan.M7_RESERVED_SHARE
    limit = M7_LIMIT
    try:
        tracks, shapes = read_m7(def_path)
    except (OSError, InputError, ValueError, IndexError) as error:
        results.missing(name, limit, error)
        return
    dbu = layout.design.dbu
    lx, ly, ux, uy = layout.design.die
    stripes = [(round(box[0] * dbu), round(box[2] * dbu)) for kind, box in layout.design.blockages
               if kind == "M7" and box[1] <= ly + 0.01 and box[3] >= uy - 0.01]
    pins = [(round(pin.box[0] * dbu), round(pin.box[2] * dbu)) for pin in layout.design.pins.values()
            if pin.box and pin.layers == ["M7"]]

    # A chip wire on a track needs half its width and one spacing clear on each side. On M7
    # both are half the track pitch.
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 64
    wire = pitch // 4
    keep = pitch - wire
    reserved = {t for t in tracks if any(low <= t - wire and t + wire <= high for low, high in stripes)}
    crossed = set()
    for low, high in shapes + pins:
        index = bisect.bisect_right(tracks, low - keep)
        while index < len(tracks) and tracks[index] < high + keep:
            crossed.add(tracks[index])
            index += 1
    crossed &= reserved
    free = len(reserved) - len(crossed)

    # At least a third of the tracks
    needed = math.ceil(len(tracks) * share)
    results.target(name, "%.2f" % (100 * free / len(tracks)), limit, free >= needed,
                   "%d of %d M7 tracks under %d full-height blockages, %d of them crossed by the "
                   "top's own M7 shapes, %d free tracks needed"
                   % (len(reserved), len(tracks), len(stripes), len(crossed), needed))


# Flat timing

def read_summary(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and not words[0].startswith("#"):
                    try:
                        figures[words[0]] = float(words[1])
                    except ValueError:
                        pass
    except OSError as error:
        raise InputError("no flat-timing summary at %s (%s), so make flat-timing must run first"
                         % (path, error.strerror))
    return figures


def flat_latencies(figures, path):
    """Insertion delay (min, max, mean) in ps by corner and region, with the top's and a slice's."""
    latencies = {}
    for key, value in figures.items():
        match = FLAT_LATENCY.match(key)
        if match:
            region, stat, corner = match.groups()
            latencies.setdefault(corner, {}).setdefault(region, {})[stat] = value
    for corner, regions in latencies.items():
        slices = sorted(region for region in regions if SLICE_INSTANCE.match(region))
        if "top" not in regions or len(slices) != SLICES:
            raise InputError("%s has insertion delays at %s for %s, not the top and %d slices"
                             % (path, corner, " ".join(sorted(regions)), SLICES))
        incomplete = [region for region, stats in regions.items() if set(stats) != {"min", "max", "mean"}]
        if incomplete:
            raise InputError("%s lacks a minimum, maximum or mean at %s for %s"
                             % (path, corner, " ".join(incomplete)))
    if not latencies:
        raise InputError("no latency_REGION_STAT_CORNER_ps figures in %s" % path)
    return latencies


def crossing_skews(figures, path):
    """Skew range (max, min) and endpoint count of the crossing paths by corner, in the main mode."""
    skews = {}
    for corner in CROSSING_CORNERS:
        suffix = "%s_%s" % (CROSSING_MODE, corner)
        keys = ["crossing_endpoints_" + suffix, "crossing_skew_max_ps_" + suffix, "crossing_skew_min_ps_" + suffix]
        missing = [key for key in keys if key not in figures]
        if missing:
            raise InputError("%s lacks %s" % (path, " ".join(missing)))
        if figures[keys[0]] < 1:
            raise InputError("%s has no crossing endpoint in %s at %s" % (path, CROSSING_MODE, corner))
        skews[corner] = (figures[keys[1]], figures[keys[2]], int(figures[keys[0]]))
    return skews


def worst_crossing(path, corner):
    """Launch and capture clock pins of the first-ranked crossing path, if the summary lists it."""
    name = "crossing_skew_worst_%s_%s" % (CROSSING_MODE, corner)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == name and words[1] == "1":
                return words[3], words[4]
    return None


def check_flat(results, path):
    limit = "<=%.0f" % CLOCK_SKEW_MAX_PS
    names = ("flat_clock_skew_ps", "flat_insertion_offset_ps")
    try:
        figures = read_summary(path)
    except InputError as error:
        for name in names:
            results.missing(name, limit, error)
        return

    # Skew of the paths that cross a slice boundary, either sign, at both corners
    try:
        skews = crossing_skews(figures, path)
    except InputError as error:
        results.missing(names[0], limit, error)
    else:
        skew, corner = max((max(abs(high), abs(low)), corner) for corner, (high, low, _) in skews.items())
        ranges = ", ".join("%.1f to %.1f ps over %d endpoints at %s" % (low, high, count, where)
                           for where, (high, low, count) in sorted(skews.items()))
        detail = "%s %s" % (CROSSING_MODE, ranges)
        worst = worst_crossing(path, corner)
        if worst:
            detail += ", worst at %s from %s to %s" % ((corner,) + worst)
        results.target(names[0], "%.1f" % skew, limit, skew <= CLOCK_SKEW_MAX_PS, detail)

    try:
        latencies = flat_latencies(figures, path)
    except InputError as error:
        results.missing(names[1], limit, error)
        return

    # Any top register against any register of a slice, whether a path joins them or not.
    # This bounds the crossing skew from above and is not judged.
    pairs = []
    offsets = []
    for corner, regions in sorted(latencies.items()):
        top = regions["top"]
        for region, stats in sorted(regions.items()):
            if region == "top":
                continue
            pairs.append((max(top["max"] - stats["min"], stats["max"] - top["min"]), corner, region))
            offsets.append((abs(stats["mean"] - top["mean"]), corner, region))
    spread, corner, region = max(pairs)
    top = latencies[corner]["top"]
    stats = latencies[corner][region]
    results.emit("INFO flat_clock_skew_all_pairs_ps %.1f %s at %s: top registers %.1f to %.1f ps, "
                 "slice registers %.1f to %.1f ps"
                 % (spread, region, corner, top["min"], top["max"], stats["min"], stats["max"]))
    offset, corner, region = max(offsets)
    results.target(names[1], "%.1f" % offset, limit, offset <= CLOCK_SKEW_MAX_PS,
                   "%s at %s: mean insertion %.1f ps against the top's %.1f ps"
                   % (region, corner, latencies[corner][region]["mean"], latencies[corner]["top"]["mean"]))


# Probe latency

LATENCY_FIGURE = re.compile(r"^FIGURE probe_pop_to_record_cycles (\d+)\s*$", re.M)
LATENCY_VERDICT = re.compile(r"^LATENCY (PASS|FAIL)\s*$", re.M)
PORT_LATENCY_FIGURE = re.compile(r"^FIGURE probe_latency_cycles (\d+)\s*$", re.M)


def check_latency(results, latency_log, signoff_dir):
    name = "probe_pop_to_record_cycles"
    limit = "<=%d" % PROBE_LATENCY_MAX_CYCLES
    try:
        with open(latency_log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        results.missing(name, limit, "no probe latency log at %s (%s), so make probe-latency must run first"
                        % (latency_log, error.strerror))
    else:
        values = [int(value) for value in LATENCY_FIGURE.findall(text)]
        verdicts = LATENCY_VERDICT.findall(text)
        if not values:
            results.missing(name, limit, "no FIGURE probe_pop_to_record_cycles in %s" % latency_log)
        elif verdicts != ["PASS"]:
            # The bench also fails on a wrong or missing record and on contention
            found = " and ".join("LATENCY " + verdict for verdict in verdicts) or "no verdict"
            results.target(name, max(values), limit, False, "%s has %s instead of one LATENCY PASS"
                           % (latency_log, found))
        else:
            value = max(values)
            results.target(name, value, limit, value <= PROBE_LATENCY_MAX_CYCLES,
                           "worst slice, from %s" % latency_log)

    # The sign-off bench counts from the ingest port to the result port, which the target
    # does not cover, so its figure is shown and not judged.
    figures = []
    for log in sorted(glob.glob(os.path.join(signoff_dir, "bench", "*.log"))):
        with open(log, errors="replace") as handle:
            figures.extend((int(value), os.path.basename(log)) for value in PORT_LATENCY_FIGURE.findall(handle.read()))
    if figures:
        value, log = max(figures)
        results.emit("INFO probe_port_to_port_cycles %d from ingest acceptance to the result port, "
                     "not judged, from %s" % (value, log))
    else:
        results.emit("INFO probe_port_to_port_cycles missing, no FIGURE probe_latency_cycles in %s/bench/*.log"
                     % signoff_dir)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off output folder")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", nargs="+", required=True)
    parser.add_argument("--top-lef", nargs="+", required=True)
    parser.add_argument("--slice-settings", default="flow/hje_slice/setup.tcl")
    parser.add_argument("--top-settings", default="flow/hje/setup.tcl")
    parser.add_argument("--flat", required=True, help="the flat-timing summary")
    parser.add_argument("--latency-log", default="build/latency/probe_latency.log",
                        help="the log of make probe-latency")
    parser.add_argument("--out", help="also write the lines to this file")
    args = parser.parse_args(argv)

    results = Results()
    check_ir(results, args.slice_signoff, args.top_signoff)

    try:
        layout = read_layout("hje_slice", args.slice_def, args.slice_lef, args.slice_settings)
    except InputError as error:
        results.missing("slice_utilization_pct", UTILIZATION_LIMIT, error)
        results.missing("slvt_share_slice_pct", SLVT_LIMIT, error)
    else:
        check_slice(results, layout, args.slice_signoff)

    try:
        layout = read_layout("hje", args.top_def, args.top_lef, args.top_settings)
    except InputError as error:
        results.missing("slice_channel_max_um", CHANNEL_LIMIT, error)
        results.missing("engine_aspect", ASPECT_LIMIT, error)
        results.missing("slvt_share_top_pct", SLVT_LIMIT, error)
        results.missing("m7_reserved_pct", M7_LIMIT, error)
    else:
        check_engine(results, layout, args.top_def)

    check_flat(results, args.flat)
    check_latency(results, args.latency_log, args.top_signoff)

    results.emit("%d targets failed" % results.failures if results.failures else "all targets passed")
    if args.out:
        results.write(args.out)
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
