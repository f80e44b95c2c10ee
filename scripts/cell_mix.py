#!/usr/bin/env python3
"""Cell counts of a gate netlist by kind and threshold voltage, with the SLVT share."""

import argparse
import json
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def kind_of(master):
    if not master.endswith(tuple(VT_SUFFIX)):
        return "macro"
    for prefix, kind in (
        ("DFF", "flop"),
        ("SDF", "flop"),
        ("DHL", "latch"),
        ("DLL", "latch"),
        ("ICG", "clock gate"),
        ("BUF", "buffer"),
        ("INV", "buffer"),
        ("HB", "buffer"),
        ("TIE", "tie"),
        ("TAPCELL", "physical"),
        ("FILLER", "physical"),
        ("DECAP", "physical"),
    ):
        if master.startswith(prefix):
            return kind
    return "logic"


def vt_of(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


def count(paths):
    masters = Counter()
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", "", text)
        for master, _name in INSTANCE.findall(text):
            if master not in KEYWORDS:
                masters[master] += 1
    return masters


def summary(masters):
    kinds = Counter()
    vts = Counter()
    for master, number in masters.items():
        kinds[kind_of(master)] += number
        vt = vt_of(master)
        if vt and kind_of(master) != "physical":
            vts[vt] += number
    cells = sum(vts.values())
    return {
        "cells": cells,
        "kinds": dict(kinds),
        "vt": dict(vts),
        "slvt_pct": 100.0 * vts["SLVT"] / cells if cells else 0.0,
        "masters": dict(masters.most_common()),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share in percent")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    figures = summary(count(args.netlists))
    if not figures["cells"]:
        print("cell_mix: no standard cells found", file=sys.stderr)
        return 1

    print(f"standard cells  {figures['cells']}")
    for kind in ("logic", "buffer", "flop", "clock gate", "tie", "latch", "macro", "physical"):
        if kind in figures["kinds"]:
            print(f"  {kind:<14}{figures['kinds'][kind]}")
    for vt, number in sorted(figures["vt"].items()):
        print(f"{vt:<16}{number}  ({100.0 * number / figures['cells']:.1f}%)")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)

    if args.max_slvt is not None and figures["slvt_pct"] > args.max_slvt:
        print(f"cell_mix: SLVT share {figures['slvt_pct']:.1f}% is above {args.max_slvt}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
