# Flat timing report

import argparse
import os
import sys
import time


def read_result(path):
    figures = {}
    with open(path) as result:
        for line in result:
            key, value = line.split()
            figures[key] = float(value)
    return figures


def read_rows(path):
    with open(path) as table:
        return [line.rstrip("\n").split("\t") for line in table if line.strip()]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def difference(flat, view):
    try:
        return f"{float(flat) - float(view):+.2f}"
    except ValueError:
        return "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--min-setup", type=float, help="lowest setup WNS in ps that passes, 0 if not given")
    parser.add_argument("--min-hold", type=float, help="lowest hold WNS in ps that passes, 0 if not given")
    arguments = parser.parse_args()

    lines = ["Flat timing of mir_top with its four mir_slice copies", ""]
    lines.append("Inputs:")
    for path in arguments.inputs:
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) if os.path.exists(path) else "missing"
        lines.append(f"  {path} ({stamp})")
    lines.append("")

    # Collect the flat figures and the verdict
    faults = []
    rows = []
    view_rows = []
    boundary_rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            session = f"{mode}_{corner}"
            flat_path = os.path.join(arguments.out, f"{session}_flat.result")
            view_path = os.path.join(arguments.out, f"{session}_abstract.result")
            compare_path = os.path.join(arguments.out, f"{session}_compare.tsv")
            missing = [path for path in (flat_path, view_path, compare_path) if not os.path.exists(path)]
            if missing:
                faults.append(f"{session}: no {', '.join(missing)}")
                continue
            flat = read_result(flat_path)
            view = read_result(view_path)
            rows.append([mode, corner, f"{flat['setup_wns']:.2f}", f"{flat['setup_tns']:.2f}",
                         f"{flat['hold_wns']:.2f}", f"{flat['hold_tns']:.2f}",
                         f"{int(flat['setup_failing'])} / {int(flat['hold_failing'])}",
                         int(flat["unconstrained"])])
            view_rows.append([mode, corner, f"{view['setup_wns']:.2f}", f"{view['hold_wns']:.2f}",
                              f"{flat['mean_arrival']:.1f}", f"{view['mean_arrival']:.1f}"])
            for check, direction, flat_slack, view_slack, start, end, *crossings in read_rows(compare_path):
                boundary_rows.append([mode, corner, check, direction, flat_slack, view_slack,
                                      difference(flat_slack, view_slack), start, ", ".join(crossings), end])
            if flat["setup_failing"] > 0 or flat["setup_wns"] < 0:
                faults.append(f"{session}: setup fails at {int(flat['setup_failing'])} endpoints, WNS {flat['setup_wns']:.2f} ps")
            if flat["hold_failing"] > 0 or flat["hold_wns"] < 0:
                faults.append(f"{session}: hold fails at {int(flat['hold_failing'])} endpoints, WNS {flat['hold_wns']:.2f} ps")
            if arguments.min_setup is not None and flat["setup_wns"] < arguments.min_setup:
                faults.append(f"{session}: setup WNS {flat['setup_wns']:.2f} ps is below {arguments.min_setup:g} ps")
            if arguments.min_hold is not None and flat["hold_wns"] < arguments.min_hold:
                faults.append(f"{session}: hold WNS {flat['hold_wns']:.2f} ps is below {arguments.min_hold:g} ps")
            if flat["unconstrained"] > 0 or flat["constraint_faults"] > 0:
                faults.append(f"{session}: check_setup found {int(flat['unconstrained'])} unconstrained endpoints or other faults")

    lines.append("Flat timing (ps):")
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                    "failing setup / hold", "unconstrained"], rows)
    lines.append("")
    lines.append("Top alone with the slice views, and the mean core clock arrival that the port budgets count from (ps):")
    lines += table(["mode", "corner", "setup WNS", "hold WNS", "mean flat", "mean with views"], view_rows)
    lines.append("")
    lines.append("Worst paths across the slice boundaries, flat and in the top with slice views (slack in ps):")
    lines += table(["mode", "corner", "check", "direction", "flat", "views", "flat-views",
                    "start", "boundary", "end"], boundary_rows)
    lines.append("")
    if arguments.min_setup is not None or arguments.min_hold is not None:
        lines.append(f"Lowest WNS that passes: setup {arguments.min_setup or 0:g} ps, hold {arguments.min_hold or 0:g} ps")
        lines.append("")
    if faults:
        lines += ["Faults:"] + [f"  {fault}" for fault in faults]
        lines.append("FLAT TIMING FAIL")
    else:
        lines.append("FLAT TIMING PASS")

    report_path = os.path.join(arguments.out, "report.txt")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"flat timing: wrote {report_path}")
    if faults:
        print(f"FLAT TIMING FAIL: {len(faults)} faults, see above")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
