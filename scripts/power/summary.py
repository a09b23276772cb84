#!/usr/bin/env python3
"""Power ratios of the bench runs"""

import argparse
import re
import sys

GROUP = re.compile(r"^POWER GROUP (\S+) (\S+) internal (\S+) switching (\S+) leakage (\S+) total (\S+)$")
PART = re.compile(r"^POWER PART (\S+) (\S+) (\S+)$")
COUNT = re.compile(r"^(saif|unannotated)\s+(\d+)$")
CELLS = re.compile(r"^POWER CELLS (\S+) (\d+)$")
WIRES = re.compile(r"^Found (\d+) unannotated drivers\.$")
FLOATING = re.compile(r"^POWER FLOATING (\S+) (\d+)$")


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_log(path, run):
    groups = {}
    parts = {}
    counts = {}
    try:
        with open(path) as log:
            for line in log:
                line = line.strip()
                match = GROUP.match(line)
                if match and match.group(1) == run:
                    groups[match.group(2)] = [float(value) * 1e3 for value in match.group(3, 4, 5, 6)]
                match = PART.match(line)
                if match and match.group(1) == run:
                    parts[match.group(2)] = float(match.group(3)) * 1e3
                match = COUNT.match(line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
                match = CELLS.match(line)
                if match and match.group(1) == run:
                    counts["cells"] = int(match.group(2))
                match = FLOATING.match(line)
                if match and match.group(1) == run:
                    counts["floating"] = int(match.group(2))
                match = WIRES.match(line)
                if match:
                    counts["drivers"] = int(match.group(1))
    except OSError as error:
        fail(f"{run}: {error}")
    for group in ("total", "macro"):
        if group not in groups:
            fail(f"{run}: no {group} power in {path}")
    if not parts:
        fail(f"{run}: no power by level in {path}")
    if "saif" not in counts or "unannotated" not in counts:
        fail(f"{run}: no activity annotation counts in {path}")
    if "cells" not in counts or "drivers" not in counts or "floating" not in counts:
        fail(f"{run}: no cell count, parasitic annotation count or floating output count in {path}")
    if counts["floating"] > counts["drivers"]:
        fail(f"{run}: {counts['floating']} floating outputs but only {counts['drivers']} unannotated drivers")
    return groups, parts, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--limit", nargs=2, action="append", default=[], metavar=("RUN", "RATIO"))
    parser.add_argument("--coverage", type=float, required=True)
    parser.add_argument("--unextracted", type=float, required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    limits = {run: float(ratio) for run, ratio in args.limit}
    if "full" not in args.runs:
        fail("no full run to divide by")

    # Read each run's groups, take the macros off, and check the annotation
    failures = []
    cells = {}
    macros = {}
    levels = {}
    for run in args.runs:
        groups, parts, counts = read_log(f"{args.out}/{run}.power.log", run)
        cells[run] = [total - macro for total, macro in zip(groups["total"], groups["macro"])]
        macros[run] = groups["macro"][3]
        levels[run] = parts
        if abs(sum(parts.values()) - cells[run][3]) > 1e-3 * cells[run][3]:
            fail(f"{run}: the levels add up to {sum(parts.values()):.3f} mW, not {cells[run][3]:.3f} mW")
        coverage = counts["saif"] / max(counts["saif"] + counts["unannotated"], 1)
        internal, switching, leakage, total = cells[run]
        print(f"power: {run}: cells {total:.3f} mW (internal {internal:.3f}, switching {switching:.3f}, "
              f"leakage {leakage:.4f}), macros {macros[run]:.3f} mW, "
              f"{counts['saif']} of {counts['saif'] + counts['unannotated']} pins annotated ({coverage:.1%})")
        if coverage < args.coverage:
            failures.append(f"{run}: {coverage:.1%} of the pins have activity, fewer than {args.coverage:.0%}")
        unextracted = counts["drivers"] - counts["floating"]
        print(f"power: {run}: {unextracted} of {counts['cells']} cells drive a net without parasitics, "
              f"besides {counts['floating']} outputs that drive no net")
        if unextracted > args.unextracted * counts["cells"]:
            failures.append(f"{run}: {unextracted} drivers without parasitics, more than "
                            f"{args.unextracted:.0%} of the cells")

    # Divide by the full run
    full = cells["full"][3]
    if full <= 0:
        fail("full: no cell power")
    ratios = {run: cells[run][3] / full for run in args.runs}
    for run, limit in limits.items():
        verdict = "PASS" if ratios[run] <= limit else "FAIL"
        print(f"POWER RATIO {run}/full {ratios[run]:.1%} limit {limit:.0%} {verdict}")
        if verdict == "FAIL":
            failures.append(f"{run}/full is {ratios[run]:.1%}, above {limit:.0%}")

    # Write the table
    names = sorted(levels["full"])
    if any(sorted(levels[run]) != names for run in args.runs):
        fail("the runs' power by level names different levels")
    lines = ["Standard-cell power at TT, from the gate-level bench runs",
             "Written by make power-ratios (scripts/power/run.sh), do not edit.",
             "",
             f"Activity: {args.activity}/RUN.saif, read_saif -scope {args.scope}"]
    try:
        with open(f"{args.activity}/windows.txt") as windows:
            lines.append("Windows in the bench's event time (core cycles from reset):")
            lines += [f"  {line.rstrip()}" for line in windows]
    except OSError:
        lines.append("Windows: not recorded with this activity")
    lines += ["",
              f"{'run':<8} {'cell power mW':>14} {'macro power mW':>15} {'ratio to full':>14} {'limit':>6}"]
    for run in args.runs:
        limit = f"{limits[run]:.0%}" if run in limits else ""
        lines.append(f"{run:<8} {cells[run][3]:>14.3f} {macros[run]:>15.3f} {ratios[run]:>14.1%} {limit:>6}")
    lines += ["", "Cell power by level, mW", "",
              f"{'run':<8}" + "".join(f" {name:>9}" for name in names)]
    for run in args.runs:
        lines.append(f"{run:<8}" + "".join(f" {levels[run][name]:>9.3f}" for name in names))
    lines += ["",
              "Cell power is the total less the macro group. Fill, decap and tap cells have no Liberty",
              "in the kit and are not counted. The simulation has no delays, so glitches are not counted.",
              "The macros' power rests on their typical-only views and is an estimate."]
    with open(f"{args.out}/report.txt", "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"power: table in {args.out}/report.txt")
    print("\n".join(lines))

    if failures:
        for failure in failures:
            print(f"POWER FAIL: {failure}")
        sys.exit(1)
    print("POWER PASS: idle and partial cell power within their limits")


if __name__ == "__main__":
    main()
