#!/usr/bin/env python3
"""Pin order of a placed block, edge by edge, for the blocks beside it."""

import argparse
import csv
import sys
from decimal import ROUND_HALF_UP, Decimal

EDGES = ("west", "south", "east", "north")
SUPPLY_USES = ("POWER", "GROUND")
GEOMETRY = ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")
ORDER_RULE = ("Order counts from the south on the west and east edges "
              "and from the west on the south and north edges.")

# Result port
RESULT_BITS = 384
RECORD_BITS = 192


class DefError(Exception):
    pass


# Same convention as OpenDB (FW is MXR90, FE is MYR90)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def read_points(tokens, start):
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return points, index


def parse_pin(tokens):
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "direction": "", "use": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
            continue
        if keyword == "PORT" or (port is None and keyword in GEOMETRY):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = read_points(tokens, index)
            if len(points) < 2:
                raise DefError("pin %s has a %s without points" % (name, keyword))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            via = tokens[index]
            points, index = read_points(tokens, index + 1)
            x, y = points[0]
            port["shapes"].append((via, x, y, x, y))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, index = read_points(tokens, index)
            if tokens[index] not in ORIENTATIONS:
                raise DefError("pin %s has an unknown orientation %s" % (name, tokens[index]))
            port["place"] = (points[0][0], points[0][1], tokens[index])
            index += 1
    return pin


def read_def(path):
    design = ""
    dbu = None
    die = None
    declared = None
    statements = []
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    points, _ = read_points(tokens_of(line), 1)
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current.extend(tokens_of(line))
            if current[-1] == ";":
                statements.append(current[:-1])
                current = []
        else:
            if declared is None:
                raise DefError("%s has no PINS section" % path)
            raise DefError("%s has no END PINS" % path)
    if dbu is None or die is None:
        raise DefError("%s lacks UNITS or DIEAREA ahead of PINS" % path)
    if current:
        raise DefError("%s ends its PINS section inside a statement" % path)
    if len(statements) != declared:
        raise DefError("%s declares %d pins and holds %d" % (path, declared, len(statements)))
    pins = []
    for statement in statements:
        try:
            pins.append(parse_pin(statement))
        except (IndexError, KeyError, ValueError):
            raise DefError("%s has a pin statement it cannot read: %s"
                           % (path, " ".join(statement[:2]))) from None
    return {"design": design, "dbu": dbu, "die": die, "pins": pins}


def edge_of(die, box):
    lx, ly, ux, uy = die
    gaps = {"west": box[0] - lx, "east": ux - box[2], "south": box[1] - ly, "north": uy - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def signal_pins(layout, path):
    """One row per signal pin, centres in half database units."""
    rows = {}
    for pin in layout["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        name = pin["name"]
        ports = [port for port in pin["ports"] if port["shapes"] and port["place"]]
        if not ports or len(ports) != len(pin["ports"]):
            raise DefError("pin %s in %s has no shape or place" % (name, path))

        # The first shape of the first port stands for the pin
        if len(ports) > 1 or len(ports[0]["shapes"]) > 1:
            print("pin order: pin %s has several shapes, the first one is listed" % name,
                  file=sys.stderr)
        layer, x1, y1, x2, y2 = ports[0]["shapes"][0]
        px, py, orient = ports[0]["place"]
        corners = [ORIENTATIONS[orient](x1, y1), ORIENTATIONS[orient](x2, y2)]
        box = (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
               px + max(c[0] for c in corners), py + max(c[1] for c in corners))
        edge, gap = edge_of(layout["die"], box)
        if gap > 0:
            print("pin order: pin %s stops %d units short of the %s edge" % (name, gap, edge),
                  file=sys.stderr)
        rows[name] = {"name": name, "direction": pin["direction"], "layer": layer, "edge": edge,
                      "x2": box[0] + box[2], "y2": box[1] + box[3]}
    if not rows:
        raise DefError("no signal pin in %s" % path)
    return rows


def number_along_edges(rows):
    def key(row):
        along = row["y2"] if row["edge"] in ("west", "east") else row["x2"]
        return (EDGES.index(row["edge"]), along, row["layer"], row["name"])

    ordered = sorted(rows.values(), key=key)
    counts = dict.fromkeys(EDGES, 0)
    for row in ordered:
        counts[row["edge"]] += 1
        row["order"] = counts[row["edge"]]
    return ordered, counts


def microns(half_units, dbu):
    value = Decimal(half_units) / Decimal(2 * dbu)
    return str(value.quantize(Decimal("0.001"), rounding=ROUND_HALF_UP))


def moved_pins(rows, base_rows):
    moved = []
    for name, row in rows.items():
        old = base_rows.get(name)
        if old is None:
            continue
        if (row["edge"], row["layer"], row["x2"], row["y2"]) != \
                (old["edge"], old["layer"], old["x2"], old["y2"]):
            moved.append((row, old))
    return moved


def fixed_table(heading, lines):
    widths = [max(len(cell) for cell in column) for column in zip(heading, *lines)]
    numeric = [all(cell.lstrip("-").replace(".", "").isdigit() for cell in column)
               for column in zip(*lines)] if lines else [False] * len(heading)
    text = []
    for cells in [heading] + lines:
        parts = [cell.rjust(width) if right else cell.ljust(width)
                 for cell, width, right in zip(cells, widths, numeric)]
        text.append("  ".join(parts).rstrip() + "\n")
    return text


def write_tables(args):
    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    rows = signal_pins(layout, args.def_path)
    ordered, counts = number_along_edges(rows)

    moved = only_base = only_revision = None
    if args.base:
        base_layout = read_def(args.base)
        if base_layout["dbu"] != dbu:
            raise DefError("%s and %s use different database units" % (args.def_path, args.base))
        base_rows = signal_pins(base_layout, args.base)
        moved = moved_pins(rows, base_rows)
        moved.sort(key=lambda pair: (EDGES.index(pair[0]["edge"]), pair[0]["order"]))
        only_base = sorted(set(base_rows) - set(rows))
        only_revision = sorted(set(rows) - set(base_rows))

    # Pin table
    lx, ly, ux, uy = layout["die"]
    out = ["# Pins of %s from %s by scripts/pin_order.py, die %s x %s um. %s Centres are in um.\n"
           % (layout["design"], args.def_path, microns(2 * (ux - lx), dbu),
              microns(2 * (uy - ly), dbu), ORDER_RULE)]
    lines = [[row["edge"], str(row["order"]), row["name"], row["direction"], row["layer"],
              microns(row["x2"], dbu), microns(row["y2"], dbu)] for row in ordered]
    out += fixed_table(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"], lines)

    # Moved pins
    if args.base:
        out.append("\n# Pins moved against %s (edge, layer or centre changed): %d\n"
                   % (args.base, len(moved)))
        lines = [[new["name"], old["edge"], old["layer"], microns(old["x2"], dbu),
                  microns(old["y2"], dbu), new["edge"], new["layer"], microns(new["x2"], dbu),
                  microns(new["y2"], dbu)] for new, old in moved]
        out += fixed_table(["pin", "old_edge", "old_layer", "old_x_um", "old_y_um",
                            "new_edge", "new_layer", "new_x_um", "new_y_um"], lines)
        for label, names in (("only in the base", only_base), ("only in this revision", only_revision)):
            if names:
                out.append("# Pins %s: %d\n" % (label, len(names)))
                out += ["# %s\n" % name for name in names]

    with open(args.out, "w") as handle:
        handle.writelines(out)

    # One CSV row per pin, with the base columns filled for a moved pin
    if args.csv:
        old_of = {new["name"]: old for new, old in moved or []}
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            heading = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um"]
            if args.base:
                heading += ["moved", "base_edge", "base_layer", "base_x_um", "base_y_um"]
            writer.writerow(heading)
            for row in ordered:
                cells = [row["edge"], row["order"], row["name"], row["direction"], row["layer"],
                         microns(row["x2"], dbu), microns(row["y2"], dbu)]
                if args.base:
                    old = old_of.get(row["name"])
                    if old:
                        cells += ["yes", old["edge"], old["layer"], microns(old["x2"], dbu),
                                  microns(old["y2"], dbu)]
                    else:
                        cells += ["no", "", "", "", ""]
                writer.writerow(cells)

    summary = ", ".join("%d %s" % (counts[edge], edge) for edge in EDGES)
    if args.base:
        summary += ", %d moved" % len(moved)
        if only_base or only_revision:
            summary += ", %d only in the base, %d only in this revision" % (
                len(only_base), len(only_revision))
    print("pin order: %s" % summary)


def north_order():
    records = RESULT_BITS // RECORD_BITS
    keep_bits = RECORD_BITS // 8
    names = ["m_axis_res_tvalid", "m_axis_res_tready"]
    for record in range(records):
        names += ["m_axis_res_tkeep[%d]" % bit
                  for bit in range(record * keep_bits, (record + 1) * keep_bits)]
        names += ["m_axis_res_tdata[%d]" % bit
                  for bit in range(record * RECORD_BITS, (record + 1) * RECORD_BITS)]
    return names


def write_north_order(args):
    names = north_order()
    with open(args.out, "w") as handle:
        handle.write("# Result pins on the north edge of the ECO revision, west to east, "
                     "written by scripts/pin_order.py north-order.\n")
        handle.write("# Each tkeep bit qualifies one byte of tdata, but the 24 bits of a record "
                     "always carry one value (tkeep[23:0] for record 0 in tdata[191:0], "
                     "tkeep[47:24] for record 1 in tdata[383:192]). Each record's keep bits "
                     "are therefore kept as one group just west of its data, with tvalid and "
                     "tready at the west end.\n")
        handle.writelines(name + "\n" for name in names)
    print("pin order: %d north pins in %s" % (len(names), args.out))


def main(argv):
    if argv[:1] == ["north-order"]:
        parser = argparse.ArgumentParser(prog="pin_order.py north-order",
                                         description="Order of the result pins on the north edge.")
        parser.add_argument("--out", required=True)
        args = parser.parse_args(argv[1:])
        write_north_order(args)
        return 0

    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="pin_order.py north-order --out FILE writes the "
                                            "north pin order of the ECO revision.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", help="DEF of the base revision, to list the pins that moved")
    parser.add_argument("--csv", help="also write the pins as CSV")
    args = parser.parse_args(argv)
    try:
        write_tables(args)
    except (OSError, ValueError, DefError) as error:
        print("pin order: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
