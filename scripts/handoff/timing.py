# Top on the slice's hand-off views against flat timing

import argparse
import os
import re
import sys


def fail(message):
    print(f"HANDOFF TIMING FAIL: {message}")
    sys.exit(1)


def read_result(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    figures = {}
    with open(path) as result:
        for line in result:
            key, value = line.split()
            figures[key] = float(value)
    for key in ("setup_wns", "hold_wns"):
        if key not in figures:
            fail(f"no {key} in {path}")
    return figures


# First path under a heading of the flat session's summary, as "start -> end"
def worst_path(path, heading):
    with open(path) as summary:
        lines = summary.read().splitlines()
    for index, line in enumerate(lines[:-1]):
        if line == heading:
            match = re.match(r"^\s*-?[0-9.]+\s+(\S+ -> \S+)", lines[index + 1])
            if match:
                return match.group(1)
    fail(f"no path under '{heading}' in {path}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit", type=float, default=5.0)
    arguments = parser.parse_args()

    rows = []
    boundary_rows = []
    worst_rows = []
    misses = []
    for mode, corner in [(mode, corner) for mode in arguments.modes.split() for corner in arguments.corners.split()]:
        session = os.path.join(arguments.out, f"{mode}_{corner}")
        views = read_result(f"{session}_abstract.result")
        flat = read_result(f"{session}_flat.result")
        rows.append([mode, corner, f"{views['setup_wns']:.2f}", f"{flat['setup_wns']:.2f}",
                     f"{flat['setup_wns'] - views['setup_wns']:+.2f}", f"{views['hold_wns']:.2f}",
                     f"{flat['hold_wns']:.2f}", f"{flat['hold_wns'] - views['hold_wns']:+.2f}"])
        for check in ("setup", "hold"):
            worst_rows.append([mode, corner, check, worst_path(f"{session}_flat.txt", f"Worst {check} paths {mode} {corner}:")])

        # Boundary paths timed both ways: the tightest flat one, and the largest optimism of the views
        compare = f"{session}_compare.tsv"
        if not os.path.isfile(compare):
            fail(f"missing {compare}")
        with open(compare) as table_file:
            paths = [line.rstrip("\n").split("\t") for line in table_file if line.strip()]
        for check in ("setup", "hold"):
            timed = [fields for fields in paths if len(fields) >= 6 and fields[0] == check and fields[3] != "none"]
            if not timed:
                fail(f"no {check} path of {compare} was timed on the views")
            tightest = min(timed, key=lambda fields: float(fields[2]))
            optimistic = min(timed, key=lambda fields: float(fields[2]) - float(fields[3]))
            optimism = float(optimistic[2]) - float(optimistic[3])
            if optimism < -arguments.limit:
                over = sum(1 for fields in timed if float(fields[2]) - float(fields[3]) < -arguments.limit)
                misses.append(f"{mode} {corner} {check}: views {-optimism:.2f} ps optimistic on "
                              f"{optimistic[4]} -> {optimistic[5]}, {over} of {len(timed)} paths over {arguments.limit:g} ps")
            boundary_rows.append([mode, corner, check, tightest[3], tightest[2],
                                  f"{float(tightest[2]) - float(tightest[3]):+.2f}", f"{optimism:+.2f}",
                                  f"{tightest[4]} -> {tightest[5]}"])

    lines = [f"Top on the slice's hand-off views against flat timing, modes {arguments.modes}",
             f"Written by make handoff-timing from {os.path.join(arguments.build, 'handoff')}", ""]
    lines.append("Worst slack in ps. Views: mir_top netlist with mir_slice_CORNER.lib. Flat: both netlists, the slice SPEF")
    lines.append("under each copy. Difference is flat less views, so a negative figure means the views are optimistic.")
    lines += table(["mode", "corner", "setup views", "setup flat", "difference", "hold views", "hold flat", "difference"], rows)
    lines.append("")
    lines.append("Worst flat paths:")
    lines += table(["mode", "corner", "check", "path"], worst_rows)
    lines.append("")
    lines.append("Tightest flat path across a slice boundary, timed both ways, and the largest difference among the")
    lines.append(f"boundary paths that flat timing lists (ps). The views may be at most {arguments.limit:g} ps optimistic on any of them.")
    lines += table(["mode", "corner", "check", "views", "flat", "difference", "largest", "path"], boundary_rows)
    summary = os.path.join(arguments.out, "summary.txt")
    with open(summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff timing: wrote {summary}")
    for miss in misses:
        print(f"HANDOFF TIMING FAIL: {miss}")
    if misses:
        sys.exit(1)
    print(f"HANDOFF TIMING PASS: the views are at most {arguments.limit:g} ps optimistic on every boundary path")


if __name__ == "__main__":
    main()
