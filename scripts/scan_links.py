#!/usr/bin/env python3
"""Summarizes the scan chain links' hold in shift mode at the fast corner (scan_links.tcl).

For each link it takes the launch and capture clock arrivals at the two clock pins, the
launch flop's clock-to-output, the wire delay to the scan input (with any cells on it),
the library hold time, the clock uncertainty, the reconvergence credit and the slack, and
splits the links by what their two clock pins share: the same leaf net, the same clock gate
under different leaves, or neither. Times are in ps, as the timer reports them with the
on-chip variation derates applied (early on the launch side, late on the capture side).
"""

import argparse
import json
import statistics
import sys

PS = 1e12


def link_figures(record):
    checks = record["report"].get("checks", [])
    if len(checks) != 1:
        raise SystemExit(f"link into {record['capture']}: {len(checks)} paths in the report")
    path = checks[0]
    launch_clock = path["source_clock_path"][-1]["arrival"] * PS
    capture_clock = path["target_clock_path"][-1]["arrival"] * PS
    source = path["source_path"]
    output = source[0]["arrival"] * PS
    arrival = path["data_arrival_time"] * PS
    hold_time = -path["margin"] * PS
    crpr = -path["crpr"] * PS
    required = path["required_time"] * PS
    uncertainty = required - capture_clock + crpr - hold_time
    if record["launch_net"] == record["capture_net"]:
        share = "leaf"
    elif set(record["launch_gates"]) & set(record["capture_gates"]) and \
            record["launch_gates"][0] == record["capture_gates"][0]:
        share = "gate"
    else:
        share = "none"
    return {
        "launch": record["launch"], "capture": record["capture"], "share": share,
        "startpoint": path["startpoint"],
        "launch_clock": launch_clock, "capture_clock": capture_clock,
        "clock_to_output": output - launch_clock, "wire": arrival - output,
        "cells_on_wire": len(source) - 2,
        "hold_time": hold_time, "uncertainty": uncertainty, "crpr": crpr,
        "required": required, "arrival": arrival, "slack": path["slack"] * PS,
        "skew": launch_clock - capture_clock + crpr,
    }


def read_links(path):
    links = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            try:
                record = json.loads(line)
            except json.JSONDecodeError as error:
                raise SystemExit(f"{path}:{number}: {error}")
            links.append(link_figures(record))
    if not links:
        raise SystemExit(f"{path}: no links")
    return links


def percentiles(values):
    values = sorted(values)
    if not values:
        return "-"
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return (f"min {values[0]:7.1f}  p10 {pick(0.1):7.1f}  median {pick(0.5):7.1f}  "
            f"p90 {pick(0.9):7.1f}  max {values[-1]:7.1f}")


UNDERATED = {}


def plain(link, key):
    """The same figure without the derates, where that run was given."""
    other = UNDERATED.get(link["capture"])
    return f" (without derates {other[key]:.1f})" if other else ""


def describe(link, margin, title):
    lines = [f"{title}: {link['launch']} -> {link['capture']} ({link['share']})",
             f"  launch clock arrival   {link['launch_clock']:7.1f} ps (early derate)" + plain(link, "launch_clock"),
             f"  capture clock arrival  {link['capture_clock']:7.1f} ps (late derate)" + plain(link, "capture_clock"),
             f"  clock-to-output        {link['clock_to_output']:7.1f} ps" + plain(link, "clock_to_output"),
             f"  wire to SI             {link['wire']:7.1f} ps ({link['cells_on_wire']} cells on the way)",
             f"  library hold time      {link['hold_time']:7.1f} ps",
             f"  hold uncertainty       {link['uncertainty']:7.1f} ps",
             f"  flow's hold margin     {margin:7.1f} ps",
             f"  reconvergence credit   {link['crpr']:7.1f} ps" + plain(link, "crpr"),
             f"  slack                  {link['slack']:7.1f} ps (sign-off's terms), "
             f"{link['slack'] - margin:.1f} ps against the flow's margin"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("links", help="JSON lines from scan_links.tcl")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--underated", help="the same links written with SCAN_LINKS_DERATE=0")
    args = parser.parse_args()

    links = read_links(args.links)
    underated = {}
    if args.underated:
        underated = {link["capture"]: link for link in read_links(args.underated)}
        missing = [link["capture"] for link in links if link["capture"] not in underated]
        if missing or len(underated) != len(links):
            raise SystemExit(f"{args.underated}: not the same links ({len(missing)} missing)")
        UNDERATED.update(underated)

    print(f"scan links {args.label}: {len(links)}, shift mode, fast corner, before hold repair")
    print(f"flow's hold margin {args.margin:.1f} ps; skew = launch - capture clock arrival + reconvergence credit")
    print()
    print(f"{'share':6} {'links':>6} {'short':>6} {'short ps':>9}   skew (ps, derated, with credit)")
    for share in ("leaf", "gate", "none", "all"):
        group = [link for link in links if share == "all" or link["share"] == share]
        short = [link for link in group if link["slack"] < args.margin]
        need = sum(args.margin - link["slack"] for link in short)
        print(f"{share:6} {len(group):6d} {len(short):6d} {need:9.0f}   {percentiles([l['skew'] for l in group])}")
    print()
    print("skew without the reconvergence credit (launch - capture, derated):")
    for share in ("leaf", "gate", "none"):
        group = [link for link in links if link["share"] == share]
        print(f"{share:6} {percentiles([l['skew'] - l['crpr'] for l in group])}")
    print()
    if underated:
        print("skew without derates (launch - capture, with the credit):")
        for share in ("leaf", "gate", "none"):
            group = [link for link in links if link["share"] == share]
            print(f"{share:6} {percentiles([underated[l['capture']]['skew'] for l in group])}")
        print("on-chip variation's part of the skew (skew derated - skew without derates):")
        for share in ("leaf", "gate", "none"):
            group = [link for link in links if link["share"] == share]
            print(f"{share:6} {percentiles([l['skew'] - underated[l['capture']]['skew'] for l in group])}")
        print("slack without derates:")
        for share in ("leaf", "gate", "none"):
            group = [link for link in links if link["share"] == share]
            short = [l for l in group if underated[l['capture']]['slack'] < args.margin]
            print(f"{share:6} {len(short):6d} short  {percentiles([underated[l['capture']]['slack'] for l in group])}")
        print()
    print("slack:")
    for share in ("leaf", "gate", "none"):
        group = [link for link in links if link["share"] == share]
        print(f"{share:6} {percentiles([l['slack'] for l in group])}")
    print()
    print("clock-to-output:", percentiles([l["clock_to_output"] for l in links]))
    print("wire to SI:     ", percentiles([l["wire"] for l in links]))
    print("hold time:      ", percentiles([l["hold_time"] for l in links]))
    print()
    worst = min(links, key=lambda link: link["slack"])
    print(describe(worst, args.margin, "worst link"))
    short = sorted((link for link in links if link["slack"] < args.margin), key=lambda link: link["slack"])
    if short:
        print(describe(short[len(short) // 2], args.margin, "median short link"))
    ordered = sorted(links, key=lambda link: link["slack"])
    print(describe(ordered[len(ordered) // 2], args.margin, "median link"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
