#!/usr/bin/env python3
"""M7 obstructions of the top's abstract LEF against the chip's reserved M7 stripes."""

import argparse
import bisect
import collections
import re
import sys
from fractions import Fraction

LAYER = "M7"
SHOWN = 20
SUPPLY_USES = ("POWER", "GROUND")
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')

Shape = collections.namedtuple("Shape", "owner use except_pg spacing rule_width box line")
Track = collections.namedtuple("Track", "centre y0 y1")


class Unjudged(Exception):
    pass


def number(word, where):
    try:
        return Fraction(word)
    except ValueError:
        raise Unjudged("%s: %r is not a number" % (where, word)) from None


def um(value):
    return "%.3f" % float(value)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_text(box):
    return "(%s %s %s %s)" % tuple(um(value) for value in box)


# LEF reading

class Words:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unjudged("cannot read %s: %s" % (path, error.strerror)) from None
        self.path = path
        breaks = [match.start() for match in re.finditer("\n", text)]
        self.words = []
        for match in TOKEN.finditer(text):
            if not match.group().startswith("#"):
                self.words.append((match.group(), bisect.bisect_left(breaks, match.start()) + 1))
        self.index = 0
        self.inside = "the file"

    def at_end(self):
        return self.index >= len(self.words)

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def where(self, line=None):
        return "%s line %d" % (self.path, self.line() if line is None else line)

    def peek(self):
        if self.at_end():
            raise Unjudged("%s ends inside %s" % (self.path, self.inside))
        return self.words[self.index][0]

    def next(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        """Words up to the next semicolon, without it, and the line of the first."""
        line = self.line()
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words, line
            words.append(word)

    def skip_block(self):
        while self.next() != "END":
            pass


def read_tech(path):
    words = Words(path)
    tokens = [word for word, _ in words.words]
    start = None
    # Via and via rule bodies name the layer too, but always as "LAYER M7 ;"
    for i in range(len(tokens) - 2):
        if tokens[i] == "LAYER" and tokens[i + 1] == LAYER and tokens[i + 2] != ";":
            start = i + 2
            break
    if start is None:
        raise Unjudged("%s: no LAYER %s definition" % (path, LAYER))
    words.index = start
    words.inside = "LAYER %s" % LAYER

    direction = width = table = None
    while words.peek() != "END":
        statement, line = words.statement()
        if not statement:
            continue
        if statement[0] == "DIRECTION" and len(statement) == 2:
            direction = statement[1]
        elif statement[0] == "WIDTH" and len(statement) == 2:
            width = number(statement[1], words.where(line))
        elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
            table = read_spacing_table(statement[2:], words.where(line))

    if direction != "VERTICAL":
        raise Unjudged("%s: LAYER %s direction is %s, and only a vertical layer is handled" % (path, LAYER, direction))
    if width is None:
        raise Unjudged("%s: LAYER %s has no WIDTH" % (path, LAYER))
    if table is None:
        raise Unjudged("%s: LAYER %s has no SPACINGTABLE PARALLELRUNLENGTH" % (path, LAYER))
    return Rules(width, *table)


def read_spacing_table(words, where):
    if "WIDTH" not in words:
        raise Unjudged("%s: spacing table without WIDTH rows" % where)
    split = words.index("WIDTH")
    lengths = [number(word, where) for word in words[:split]]
    rows = []
    for chunk in " ".join(words[split:]).split("WIDTH")[1:]:
        values = [number(word, where) for word in chunk.split()]
        if len(values) != len(lengths) + 1:
            raise Unjudged("%s: spacing table row WIDTH %s has %d spacings for %d lengths"
                           % (where, chunk.strip(), len(values) - 1, len(lengths)))
        rows.append((values[0], values[1:]))
    if not lengths or rows != sorted(rows) or lengths != sorted(lengths):
        raise Unjudged("%s: spacing table not in ascending order" % where)
    return lengths, rows


class Rules:
    def __init__(self, width, lengths, rows):
        self.width = width
        self.lengths = lengths
        self.rows = rows
        self.largest = max(max(spacings) for _, spacings in rows)

    def spacing(self, width, run):
        """Spacing for the wider shape's width and the run, by the last row and column reached."""
        spacings = self.rows[0][1]
        for row_width, row in self.rows:
            if width >= row_width:
                spacings = row
        column = 0
        for k, length in enumerate(self.lengths):
            if run > length:
                column = k
        return spacings[column]

    def required(self, shape, run):
        if shape.spacing is not None:
            return shape.spacing
        width = shape.rule_width if shape.rule_width is not None else shape.box[2] - shape.box[0]
        return self.spacing(max(width, self.width), run)


class Macro:
    def __init__(self, path, name):
        self.name = name
        self.pins = []
        self.obstructions = []
        self.has_obs = False
        self.origin = (0, 0)
        self.size = None
        self.read(Words(path))

    def read(self, words):
        tokens = [word for word, _ in words.words]
        starts = [i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == self.name]
        if not starts:
            raise Unjudged("%s: no MACRO %s" % (words.path, self.name))
        words.index = starts[0] + 2
        words.inside = "MACRO %s" % self.name

        while True:
            line = words.line()
            word = words.next()
            if word == "END":
                name = words.next()
                if name != self.name:
                    raise Unjudged("%s: END %s inside MACRO %s" % (words.where(line), name, self.name))
                return
            if word == "PIN":
                self.read_pin(words, words.next())
            elif word == "OBS":
                self.has_obs = True
                self.obstructions += self.read_geometry(words, "OBS")
            elif word == "DENSITY":
                words.skip_block()
            else:
                statement, _ = words.statement()
                if word == "ORIGIN":
                    self.origin = tuple(number(value, words.where(line)) for value in statement)
                elif word == "SIZE":
                    if len(statement) != 3 or statement[1] != "BY":
                        raise Unjudged("%s: cannot read SIZE" % words.where(line))
                    self.size = (number(statement[0], words.where(line)), number(statement[2], words.where(line)))

    def read_pin(self, words, name):
        use = "SIGNAL"
        shapes = []
        while True:
            line = words.line()
            word = words.next()
            if word == "END":
                closing = words.next()
                if closing != name:
                    raise Unjudged("%s: END %s inside PIN %s" % (words.where(line), closing, name))
                break
            if word == "PORT":
                shapes += self.read_geometry(words, name)
            else:
                statement, _ = words.statement()
                if word == "USE" and statement:
                    use = statement[0]
        self.pins += [shape._replace(use=use) for shape in shapes]

    def read_geometry(self, words, owner):
        shapes = []
        layer = None
        options = {}
        while words.peek() != "END":
            statement, line = words.statement()
            where = words.where(line)
            keyword = statement[0] if statement else ""
            if keyword == "LAYER" and len(statement) >= 2:
                layer = statement[1]
                options = read_layer_options(statement[2:], where)
            elif keyword == "RECT":
                if layer is None:
                    raise Unjudged("%s: RECT before any LAYER" % where)
                if layer != LAYER:
                    continue
                values = statement[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise Unjudged("%s: cannot read %s" % (where, " ".join(statement)))
                x0, y0, x1, y1 = (number(value, where) for value in values)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                shapes.append(Shape(owner, None, options.get("EXCEPTPGNET", False), options.get("SPACING"),
                                    options.get("DESIGNRULEWIDTH"), box, line))
            elif keyword in ("POLYGON", "PATH"):
                if layer == LAYER:
                    raise Unjudged("%s: %s %s shapes are not read" % (where, LAYER, keyword))
            elif keyword == "VIA":
                raise Unjudged("%s: VIA shapes are not read" % where)
            elif keyword not in ("WIDTH", "CLASS"):
                raise Unjudged("%s: cannot read %s" % (where, " ".join(statement) or ";"))
        words.next()
        return shapes


def read_layer_options(words, where):
    options = {}
    i = 0
    while i < len(words):
        if words[i] == "EXCEPTPGNET":
            options["EXCEPTPGNET"] = True
            i += 1
        elif words[i] in ("SPACING", "DESIGNRULEWIDTH") and i + 1 < len(words):
            options[words[i]] = number(words[i + 1], where)
            i += 2
        else:
            raise Unjudged("%s: cannot read LAYER option %s" % (where, " ".join(words[i:])))
    return options


# DEF reading

class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.track_lines = []
        self.blockage_words = []
        self.read()
        if self.dbu is None:
            raise Unjudged("%s: no UNITS DISTANCE MICRONS" % path)
        if self.die is None:
            raise Unjudged("%s: no DIEAREA" % path)
        self.tracks = self.read_tracks()
        self.stripes = self.read_blockages()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unjudged("cannot read %s: %s" % (self.path, error.strerror)) from None
        section = None
        statement = []
        with handle:
            for line_number, text in enumerate(handle, 1):
                words = text.split()
                if not words or words[0].startswith("#"):
                    continue
                if section:
                    if (words[0] == "END" and words[1:2] == [section]) or (section == "BEGINEXT" and words[0] == "ENDEXT"):
                        section = None
                    elif section == "BLOCKAGES":
                        self.blockage_words += [(word, line_number) for word in words]
                    continue
                if not statement and words[0] in DEF_SECTIONS:
                    section = words[0]
                    continue
                for word in words:
                    if word == ";":
                        self.header(statement, line_number)
                        statement = []
                    else:
                        statement.append(word)

    def header(self, words, line):
        where = "%s line %d" % (self.path, line)
        if not words:
            return
        if words[0] == "DESIGN" and len(words) == 2:
            self.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
            self.dbu = int(number(words[3], where))
        elif words[0] == "DIEAREA":
            values = [int(number(word, where)) for word in words[1:] if word not in ("(", ")")]
            if len(values) < 4 or len(values) % 2:
                raise Unjudged("%s: cannot read DIEAREA" % where)
            xs, ys = values[0::2], values[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "TRACKS" and words[1:2] == ["X"] and "LAYER" in words and LAYER in words[words.index("LAYER") + 1:]:
            if len(words) < 7 or words[3] != "DO" or words[5] != "STEP":
                raise Unjudged("%s: cannot read %s" % (where, " ".join(words)))
            self.track_lines.append(tuple(int(number(words[k], where)) for k in (2, 4, 6)))

    def micron(self, value, axis):
        return Fraction(value - self.die[axis], self.dbu)

    def size(self):
        return (Fraction(self.die[2] - self.die[0], self.dbu), Fraction(self.die[3] - self.die[1], self.dbu))

    def read_tracks(self):
        if not self.track_lines:
            raise Unjudged("%s: no TRACKS X line for %s" % (self.path, LAYER))
        centres = set()
        for start, count, step in self.track_lines:
            centres.update(self.micron(start + i * step, 0) for i in range(count))
        return sorted(centres)

    def read_blockages(self):
        stripes = []
        statement = []
        for word, line in self.blockage_words:
            if word != ";":
                statement.append((word, line))
                continue
            words = [w for w, _ in statement]
            where = "%s line %d" % (self.path, statement[0][1] if statement else line)
            statement = []
            if words[:2] == ["-", "PLACEMENT"]:
                continue
            if words[:2] != ["-", "LAYER"] or len(words) < 3:
                raise Unjudged("%s: cannot read blockage %s" % (where, " ".join(words)))
            if words[2] != LAYER:
                continue
            except_pg, boxes = self.read_layer_blockage(words[3:], where)
            if not except_pg:
                stripes += boxes
        if statement:
            raise Unjudged("%s: BLOCKAGES ends inside a statement" % self.path)
        return stripes

    def read_layer_blockage(self, words, where):
        except_pg = False
        boxes = []
        i = 0
        while i < len(words):
            word = words[i]
            if word in ("+", "SLOTS", "FILLS", "PUSHDOWN"):
                i += 1
            elif word == "EXCEPTPGNET":
                except_pg = True
                i += 1
            elif word in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                i += 2
            elif word == "RECT" and words[i + 1:i + 9:4] == ["(", "("] and words[i + 4:i + 9:4] == [")", ")"]:
                x0, y0, x1, y1 = (int(number(words[k], where)) for k in (i + 2, i + 3, i + 6, i + 7))
                boxes.append((self.micron(min(x0, x1), 0), self.micron(min(y0, y1), 1),
                              self.micron(max(x0, x1), 0), self.micron(max(y0, y1), 1)))
                i += 9
            else:
                raise Unjudged("%s: cannot read %s blockage at %s" % (where, LAYER, " ".join(words[i:])))
        return except_pg, boxes


# Checks

class Check:
    def __init__(self, design, macro, rules):
        self.design = design
        self.macro = macro
        self.rules = rules
        self.tracks = self.reserved_tracks()
        self.centres = [track.centre for track in self.tracks]
        self.violations = collections.OrderedDict(
            (kind, []) for kind in ("M7 OBS over a reserved stripe", "M7 OBS over a pin",
                                    "M7 OBS too near a reserved track", "M7 pin too near a reserved track"))
        self.supply_under_except = 0
        self.closest = {}

    def reserved_tracks(self):
        half = self.rules.width / 2
        centres = self.design.tracks
        tracks = set()
        for x0, y0, x1, y1 in self.design.stripes:
            for centre in centres[bisect.bisect_left(centres, x0 + half):bisect.bisect_right(centres, x1 - half)]:
                tracks.add(Track(centre, y0, y1))
        if not tracks:
            raise Unjudged("no %s track lies wholly inside a reserved stripe" % LAYER)
        return sorted(tracks)

    def run(self):
        for shape in self.macro.obstructions:
            for stripe in self.design.stripes:
                if overlap(shape.box, stripe):
                    self.violations["M7 OBS over a reserved stripe"].append(
                        "OBS %s at LEF line %d covers the stripe %s" % (box_text(shape.box), shape.line, box_text(stripe)))
            for pin in self.macro.pins:
                if overlap(shape.box, pin.box):
                    # A supply pin stays open to the chip's supply routes under an EXCEPTPGNET obstruction
                    if shape.except_pg and pin.use in SUPPLY_USES:
                        self.supply_under_except += 1
                        continue
                    self.violations["M7 OBS over a pin"].append(
                        "pin %s %s at LEF line %d lies under the OBS %s at line %d"
                        % (pin.owner, box_text(pin.box), pin.line, box_text(shape.box), shape.line))
        for shape in self.macro.obstructions:
            self.clearance(shape, "obstruction", "M7 OBS too near a reserved track")
        for shape in self.macro.pins:
            self.clearance(shape, "pin", "M7 pin too near a reserved track")
        return not any(self.violations.values())

    def clearance(self, shape, kind, violation):
        half = self.rules.width / 2
        x0, y0, x1, y1 = shape.box
        reach = (shape.spacing if shape.spacing is not None else self.rules.largest) + half
        low = bisect.bisect_left(self.centres, x0 - reach)
        high = bisect.bisect_right(self.centres, x1 + reach)
        name = "OBS" if shape.owner == "OBS" else "pin %s" % shape.owner

        # Nearest reserved tracks on either side, for the summary
        left = bisect.bisect_left(self.centres, x0) - 1
        right = bisect.bisect_right(self.centres, x1)
        while left >= 0 and self.run_length(self.tracks[left], shape) <= 0:
            left -= 1
        while right < len(self.tracks) and self.run_length(self.tracks[right], shape) <= 0:
            right += 1
        nearest = [k for k in (left, right) if 0 <= k < len(self.tracks)]
        nearest += [k for k in range(max(left + 1, 0), min(right, len(self.tracks)))
                    if self.run_length(self.tracks[k], shape) > 0]
        for k in sorted(set(range(low, high)) | set(nearest)):
            track = self.tracks[k]
            run = self.run_length(track, shape)
            if run <= 0:
                continue
            gap = max(x0 - (track.centre + half), (track.centre - half) - x1)
            required = self.rules.required(shape, run)
            best = self.closest.get(kind)
            if best is None or gap < best[0]:
                self.closest[kind] = (gap, required, "%s %s at LEF line %d, track at x %s"
                                      % (name, box_text(shape.box), shape.line, um(track.centre)))
            if gap < required:
                distance = "overlaps the reserved track" if gap < 0 else "is %s um from the reserved track" % um(gap)
                self.violations[violation].append("%s %s at LEF line %d %s at x %s, needs %s"
                                                  % (name, box_text(shape.box), shape.line, distance,
                                                     um(track.centre), um(required)))

    @staticmethod
    def run_length(track, shape):
        return min(track.y1, shape.box[3]) - max(track.y0, shape.box[1])

    def summary(self):
        stripes = self.design.stripes
        widths = sorted({stripe[2] - stripe[0] for stripe in stripes})
        print("macro %s against %s, die %s x %s um" % (self.macro.name, self.design.path, *map(um, self.design.size())))
        print("reserved stripes: %d, widths %s um" % (len(stripes), " ".join(um(width) for width in widths)))
        print("reserved tracks: %d of %d" % (len(self.tracks), len(self.design.tracks)))
        print("M7 OBS rects: %d, M7 pin shapes: %d" % (len(self.macro.obstructions), len(self.macro.pins)))
        for kind, article in (("obstruction", "an"), ("pin", "a")):
            if kind in self.closest:
                gap, required, where = self.closest[kind]
                shown = "overlap" if gap < 0 else um(gap) + " um"
                print("smallest clearance from a reserved track to %s %s: %s, needs %s (%s)"
                      % (article, kind, shown, um(required), where))
            else:
                print("smallest clearance from a reserved track to %s %s: no shape beside a track" % (article, kind))
        if self.supply_under_except:
            print("supply pin shapes under EXCEPTPGNET obstructions, allowed: %d" % self.supply_under_except)
        for kind, found in self.violations.items():
            print("%s: %d" % (kind, len(found)))
            for text in found[:SHOWN]:
                print("  " + text)
            if len(found) > SHOWN:
                print("  and %d more" % (len(found) - SHOWN))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_path", metavar="DEF", required=True, help="DEF of the block with its blockages")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the M7 layer")
    parser.add_argument("--macro", help="macro name, by default the DEF's design")
    arguments = parser.parse_args()

    try:
        rules = read_tech(arguments.tech_lef)
        design = Design(arguments.def_path)
        if not design.stripes:
            raise Unjudged("%s: no reserved %s stripe (plain LAYER %s blockage)" % (design.path, LAYER, LAYER))
        name = arguments.macro or design.name
        if not name:
            raise Unjudged("%s: no DESIGN name, and no --macro given" % design.path)
        macro = Macro(arguments.lef, name)
        if not macro.has_obs:
            raise Unjudged("%s: MACRO %s has no OBS" % (arguments.lef, name))
        if not macro.obstructions:
            raise Unjudged("%s: MACRO %s has no %s rect in its OBS" % (arguments.lef, name, LAYER))
        if any(macro.origin):
            raise Unjudged("%s: MACRO %s has ORIGIN %s, and only 0 0 is handled"
                           % (arguments.lef, name, " ".join(um(value) for value in macro.origin)))
        if macro.size and any(abs(a - b) > Fraction(1, 1000) for a, b in zip(macro.size, design.size())):
            raise Unjudged("%s: MACRO %s is %s x %s um, the DEF's die %s x %s um"
                           % (arguments.lef, name, *map(um, macro.size), *map(um, design.size())))
        check = Check(design, macro, rules)
        passed = check.run()
    except Unjudged as error:
        print("check-lef-m7: cannot judge: %s" % error, file=sys.stderr)
        print("LEF M7 CHECK FAIL")
        return 2

    check.summary()
    print("LEF M7 CHECK %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
