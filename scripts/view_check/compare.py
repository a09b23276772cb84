#!/usr/bin/env python3
"""Port-by-port slack of a timing model against its own netlist"""

import argparse
import os
import re
import sys
import time

CHECKS = ("setup", "hold")
WORST = 5


def read_slacks(path, faults):
    """{(port, check, transition): (slack or None, far end)} of a session's table"""
    if not os.path.isfile(path):
        faults.append(f"no {path}")
        return None
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in CHECKS or fields[3] not in ("rise", "fall"):
                faults.append(f"{path}:{number}: cannot parse '{line.strip()}'")
                continue
            port, direction, check, transition, slack, far_end = fields
            if slack == "none":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    faults.append(f"{path}:{number}: cannot parse slack '{slack}'")
                    continue
            slacks[(port, check, transition)] = (value, far_end, direction)
    if not slacks:
        faults.append(f"{path} has no port slacks")
    return slacks


def bounded_ports(path, faults):
    """Ports named by a set_max_delay -ignore_clock_latency of the block's constraints, as the harness took them.

    Such a bound counts the path from the port without the clock's insertion delay inside the block. A
    Liberty model has no such check: its setup arc folds that insertion delay in, so the model's slack on
    these ports differs from flat timing by the insertion delay itself, and the two are not compared.
    """
    if not os.path.isfile(path):
        faults.append(f"no {path}")
        return set()
    ports = set()
    with open(path) as notes:
        for line in notes:
            if "set_max_delay" in line and "-ignore_clock_latency" in line:
                for objects in re.findall(r"(?:-from|-to) (\{[^}]*\}|\S+)", line):
                    ports.update(re.findall(r"port=([^ {}]+)", objects))
    return ports


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--inputs", nargs="*", default=[])
    arguments = parser.parse_args()
    block = arguments.block
    limit = arguments.limit

    lines = [f"{block} timing model against its own netlist, port by port", ""]
    lines.append("Inputs:")
    for path in arguments.inputs:
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) if os.path.exists(path) else "missing"
        lines.append(f"  {path} ({stamp})")
    lines.append("")
    lines.append("Slack in ps at each harness flop, by the transition at the block's port. Difference is model less")
    lines.append(f"flat, so a positive figure means the model is optimistic; it may be at most {limit:g} ps.")
    lines.append("")

    faults = []
    misses = []
    summary_rows = []
    worst_rows = []
    extra_checks = []
    not_compared = []
    for mode in arguments.modes.split():
        bounded = bounded_ports(os.path.join(arguments.out, f"{mode}_translation.txt"), faults)
        if bounded:
            not_compared.append(f"{mode}: setup on {', '.join(sorted(bounded))}, bounded by set_max_delay "
                                "-ignore_clock_latency in the block's constraints")
        for corner in arguments.corners.split():
            session = os.path.join(arguments.out, f"{mode}_{corner}")
            flat = read_slacks(f"{session}_flat.tsv", faults)
            model = read_slacks(f"{session}_model.tsv", faults)
            if flat is None or model is None:
                continue
            if set(flat) != set(model):
                faults.append(f"{mode} {corner}: the flat and model tables list different ports")
                continue
            for check in CHECKS:
                keys = sorted(key for key in flat if key[1] == check)
                compared = []
                missing = []
                for key in keys:
                    if check == "setup" and key[0] in bounded:
                        continue
                    flat_slack, flat_end, direction = flat[key]
                    model_slack, model_end, _ = model[key]
                    if flat_slack is None and model_slack is None:
                        continue
                    if model_slack is None:
                        missing.append(key)
                        continue
                    if flat_slack is None:
                        extra_checks.append(f"{mode} {corner} {check}: {key[0]} {key[2]} timed on the model alone "
                                            f"({model_slack:.2f} ps)")
                        continue
                    compared.append((model_slack - flat_slack, key, flat_slack, model_slack, flat_end, direction))
                compared.sort(key=lambda entry: -entry[0])
                over = [entry for entry in compared if entry[0] > limit]
                if missing:
                    port, _, transition = missing[0]
                    misses.append(f"{block} {mode} {corner} {check}: model has no {check} check on {port} {transition}, "
                                  f"which flat timing has ({len(missing)} port transitions)")
                if over:
                    difference, (port, _, transition), *_ = over[0]
                    misses.append(f"{block} {mode} {corner} {check}: model {difference:.2f} ps optimistic on {port} "
                                  f"{transition}, {len(over)} of {len(compared)} port transitions over {limit:g} ps")
                if compared:
                    most = compared[0][0]
                    least = compared[-1][0]
                    summary_rows.append([mode, corner, check, len(compared), f"{most:+.2f}", f"{least:+.2f}",
                                         len(over), len(missing)])
                else:
                    summary_rows.append([mode, corner, check, 0, "-", "-", 0, len(missing)])
                for difference, (port, _, transition), flat_slack, model_slack, flat_end, direction in compared[:WORST]:
                    worst_rows.append([mode, corner, check, port, transition, f"{flat_slack:.2f}", f"{model_slack:.2f}",
                                       f"{difference:+.2f}", flat_end])

    lines.append("Largest difference each way, by mode, corner and check:")
    lines += table(["mode", "corner", "check", "ports", "most optimistic", "most pessimistic", f"over {limit:g} ps",
                    "missing in model"], summary_rows)
    lines.append("")
    lines.append(f"The {WORST} most optimistic port transitions of each check, with the far end of the worst flat path:")
    lines += table(["mode", "corner", "check", "port", "edge", "flat", "model", "difference", "flat path end"], worst_rows)
    if not_compared:
        lines.append("")
        lines.append("Not compared, since a Liberty model has no check that ignores the clock's insertion delay inside")
        lines.append("the block (its setup arc folds that delay in); the block's own sign-off times these bounds:")
        lines += [f"  {line}" for line in not_compared]
    if extra_checks:
        lines.append("")
        lines.append(f"Checks on the model alone, which flat timing does not have ({len(extra_checks)}, the first 10):")
        lines += [f"  {line}" for line in extra_checks[:10]]
    report = os.path.join(arguments.out, "report.txt")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"view check: wrote {report}")

    for fault in faults:
        print(f"VIEW CHECK FAIL: {block}: {fault}")
    for miss in misses:
        print(f"VIEW CHECK FAIL: {miss}")
    if faults or misses:
        sys.exit(1)
    print(f"VIEW CHECK PASS: {block} model at most {limit:g} ps optimistic on every port, modes {arguments.modes}, "
          f"corners {arguments.corners}")


if __name__ == "__main__":
    main()
