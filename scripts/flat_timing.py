#!/usr/bin/env python3
"""Clock uncertainties from the limits, and the summary of the flat timing sessions."""

import argparse
import pathlib
import sys
import tomllib


def clock_entries(limits, mode):
    entries = limits.get("timing", {}).get("clock", [])
    return [entry for entry in entries if "modes" not in entry or mode in entry["modes"]]


def write_uncertainty(args):
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    entries = clock_entries(limits, args.mode)
    if not entries:
        sys.exit(f"{args.limits}: no clock entry for mode {args.mode}")
    lines = [f"# Clock uncertainties of {args.limits}, mode {args.mode} (ps)"]

    # The catch-all entry first, so that a named clock's own entry wins
    ordered = [entry for entry in entries if entry["name"] == "*"][:1]
    seen = set()
    for entry in entries:
        if entry["name"] != "*" and entry["name"] not in seen:
            seen.add(entry["name"])
            ordered.append(entry)
    for entry in ordered:
        hold, setup = (round(value * 1000.0, 3) for value in entry["uncertainty_ns"])
        target = "[all_clocks]" if entry["name"] == "*" else f"[get_clocks {{{entry['name']}}}]"
        lines.append(f"set_clock_uncertainty -setup {setup:g} {target}")
        lines.append(f"set_clock_uncertainty -hold {hold:g} {target}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


def read_results(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    return values


def summarize(args):
    out = pathlib.Path(args.dir)
    failures = []
    lines = []

    for name in args.inputs:
        if not pathlib.Path(name).is_file():
            failures.append(f"missing {name}")

    corners = {}
    crossing_rows = []
    for session in args.sessions:
        mode, corner = session.split("_")
        results_file = out / session / "results.txt"
        if not results_file.is_file():
            failures.append(f"{session} left no results (see {out / session}.log)")
            continue
        results = read_results(results_file)
        if "runtime_s" not in results:
            failures.append(f"{session} stopped before its end")
            continue
        corners.setdefault(corner, {})[mode] = results

        for check in ("setup", "hold"):
            wns = float(results[f"{check}_wns_ps"])
            lines.append(f"{check}_wns_{mode}_{corner}_ps {wns:.1f}")
            lines.append(f"{check}_tns_{mode}_{corner}_ps {float(results[f'{check}_tns_ps']):.1f}")
            if wns < 0:
                failures.append(f"{check} slack {wns:.1f} ps in {mode} at {corner}")
            if f"crossing_{check}_wns_ps" in results:
                lines.append(f"crossing_{check}_wns_{mode}_{corner}_ps {results[f'crossing_{check}_wns_ps']}")
            else:
                failures.append(f"no {check} path across a slice boundary in {mode} at {corner}")

        for key, value in results.items():
            if key.startswith("inside_"):
                lines.append(f"{key[:-3]}_{mode}_{corner}_ps {value}")
            if key.startswith("unannotated_") and key != "unannotated_unused_outputs":
                lines.append(f"{key}_{mode}_{corner} {value}")
                if int(value):
                    failures.append(f"{value} loaded nets without parasitics in {key[12:]} ({mode}, {corner})")
        if int(results.get("slices", 0)) != args.slices:
            failures.append(f"{session} found {results.get('slices', 0)} slice instances, not {args.slices}")

        # Clock skew of the paths across a slice boundary, worst five by size
        endpoints = int(results.get("crossing_endpoints", 0))
        lines.append(f"crossing_endpoints_{mode}_{corner} {endpoints}")
        if endpoints:
            for stat in ("max", "min", "setup_check_min"):
                lines.append(f"crossing_skew_{stat}_ps_{mode}_{corner} {results[f'crossing_skew_{stat}_ps']}")
            skew_file = out / session / "crossing_skew.txt"
            rows = [row.split() for row in skew_file.read_text().splitlines() if not row.startswith("#")]
            for rank, row in enumerate(rows[:5], 1):
                lines.append(f"crossing_skew_worst_{mode}_{corner} {rank} {row[0]} {row[3]} {row[5]}")
        else:
            failures.append(f"no crossing endpoint in {mode} at {corner}")

        crossing_file = out / session / "crossing.txt"
        if crossing_file.is_file():
            crossing_rows += [f"{mode} {corner} {row}" for row in crossing_file.read_text().splitlines()]

    # Insertion delay and skew of the core clock, per corner (the functional session's tree)
    for corner, modes in sorted(corners.items()):
        results = modes.get(args.latency_mode) or next(iter(modes.values()))
        prefix = f"latency_{args.clock}_"
        regions = sorted({key[len(prefix):].rsplit("_", 2)[0] for key in results
                          if key.startswith(prefix) and key.endswith("_min_ps")})
        for region in regions:
            for stat in ("min", "max", "mean"):
                lines.append(f"latency_{region}_{stat}_{corner}_ps {results[f'{prefix}{region}_{stat}_ps']}")
        if "top" not in regions:
            failures.append(f"no {args.clock} flops of the top at {corner}")
            continue
        top_mean = float(results[f"{prefix}top_mean_ps"])
        top_low = float(results[f"{prefix}top_min_ps"])
        top_high = float(results[f"{prefix}top_max_ps"])
        for region in regions:
            if region == "top":
                continue
            mean = float(results[f"{prefix}{region}_mean_ps"])
            low = float(results[f"{prefix}{region}_min_ps"])
            high = float(results[f"{prefix}{region}_max_ps"])
            # Mean is the slice's flops against the top's, negative when the slice is clocked
            # earlier; worst is the largest gap between any top flop and any flop of the slice.
            lines.append(f"skew_mean_{region}_vs_top_{corner}_ps {mean - top_mean:.1f}")
            lines.append(f"skew_worst_{region}_vs_top_{corner}_ps {max(high - top_low, top_high - low):.1f}")

    for corner, modes in sorted(corners.items()):
        lines.append(f"runtime_{corner}_s {sum(int(results['runtime_s']) for results in modes.values())}")

    (out / "crossing.txt").write_text(
        "# mode corner check rank slack_ps start_region startpoint end_region endpoint\n"
        + "\n".join(crossing_rows) + "\n")

    for failure in failures:
        lines.append(f"# {failure}")
    lines.append("verdict " + ("FLAT FAIL" if failures else "FLAT PASS"))
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    uncertainty = commands.add_parser("uncertainty")
    uncertainty.add_argument("--limits", required=True)
    uncertainty.add_argument("--mode", required=True)
    uncertainty.add_argument("--out", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--dir", required=True)
    summary.add_argument("--sessions", nargs="+", required=True)
    summary.add_argument("--inputs", nargs="*", default=[])
    summary.add_argument("--slices", type=int, required=True)
    summary.add_argument("--clock", default="clk")
    summary.add_argument("--latency-mode", default="func")

    args = parser.parse_args()
    if args.command == "uncertainty":
        write_uncertainty(args)
        return 0
    return summarize(args)


if __name__ == "__main__":
    sys.exit(main())
