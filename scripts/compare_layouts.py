#!/usr/bin/env python3
"""Compares two layouts of one design section by section.

Prints, for each DEF section and for the netlists, whether the two are the same, and
for a section that differs how many of its entries differ. Exits non-zero if a section
named with --same differs or is missing from either layout.
"""

import argparse
import hashlib
import sys

SECTIONS = ["DIEAREA", "ROWS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"]


def read_def(path):
    sections = {"ROWS": [], "DIEAREA": []}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current:
                if line.startswith(f"END {current}"):
                    current = None
                else:
                    sections[current].append(line)
                continue
            if word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                current = word
                sections[current] = []
            elif word == "ROW":
                sections["ROWS"].append(line)
            elif word == "DIEAREA":
                sections["DIEAREA"].append(line)
    return sections


def entries(lines):
    found, current = {}, []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            words = text.split()
            found[words[1] if len(words) > 1 else text] = text
            current = []
    return found


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--netlist", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--same", nargs="*", default=[], help="sections that must not differ, or 'netlist'")
    args = parser.parse_args()

    old, new = (read_def(path) for path in args.defs)
    differs = set()
    for section in SECTIONS:
        if section not in old or section not in new:
            print(f"{section:12} missing")
            differs.add(section)
            continue
        if old[section] == new[section]:
            print(f"{section:12} same ({len(old[section])} lines)")
            continue
        differs.add(section)
        a, b = entries(old[section]), entries(new[section])
        changed = sum(1 for name in a if name in b and a[name] != b[name])
        print(f"{section:12} differs: {changed} entries changed, {len(set(a) - set(b))} only in the old, "
              f"{len(set(b) - set(a))} only in the new")
    if args.netlist:
        same = digest(args.netlist[0]) == digest(args.netlist[1])
        print(f"{'netlist':12} {'same' if same else 'differs'}")
        if not same:
            differs.add("netlist")
    broken = [name for name in args.same if name in differs]
    if broken:
        print(f"compare-layouts: FAIL: {', '.join(broken)} differ", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
