#!/usr/bin/env python3
"""Join two timing models of one block: setup arcs from one, everything else from the other.

Each level's models are written twice in each corner, in a session of its own with an ideal edge at
every data input and in one with a slow edge. An input's setup and hold arcs are single values, not tables
of the input's slew, and a slower edge at the pin makes the path to the first register slower. The fast
edge gives the earliest arrival, which bounds hold; the slow edge gives the latest, which bounds setup. The two models must be the same file but for their figures.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"MERGE MODELS FAIL: {message}")
    sys.exit(1)


def groups(lines, path):
    """Split a model into runs of lines: ("timing", lines, timing_type) for each timing group, else ("text", lines, "")"""
    runs = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip() != "timing() {":
            runs.append(("text", [line], ""))
            index += 1
            continue
        depth = 0
        group = []
        timing_type = None
        while index < len(lines):
            current = lines[index]
            group.append(current)
            depth += current.count("{") - current.count("}")
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", current)
            if match:
                timing_type = match.group(1)
            index += 1
            if depth == 0:
                break
        if depth != 0:
            fail(f"{path}: a timing group does not close")
        if timing_type is None:
            fail(f"{path}: a timing group has no timing_type")
        runs.append(("timing", group, timing_type))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold", required=True, help="model written with the fast input edge")
    parser.add_argument("--setup", required=True, help="model written with the slow input edge")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    texts = {}
    for name in ("hold", "setup"):
        path = getattr(arguments, name)
        try:
            with open(path) as model:
                texts[name] = model.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    hold_lines, setup_lines = texts["hold"], texts["setup"]
    if len(hold_lines) != len(setup_lines):
        fail(f"{arguments.hold} has {len(hold_lines)} lines and {arguments.setup} {len(setup_lines)}")
    for number, (first, second) in enumerate(zip(hold_lines, setup_lines), 1):
        if NUMBER.sub("N", first) != NUMBER.sub("N", second):
            fail(f"line {number} differs beyond its figures: '{first.strip()}' and '{second.strip()}'")

    hold_runs = groups(hold_lines, arguments.hold)
    setup_runs = groups(setup_lines, arguments.setup)
    merged = []
    taken = 0
    for (kind, lines, timing_type), (_, other_lines, other_type) in zip(hold_runs, setup_runs):
        if timing_type != other_type:
            fail(f"timing groups differ in type: {timing_type} and {other_type}")
        if kind == "timing" and timing_type.startswith("setup_"):
            merged += other_lines
            taken += 1
        else:
            merged += lines
    if taken == 0:
        fail(f"{arguments.setup} has no setup arc")
    with open(arguments.out, "w") as out:
        out.write("\n".join(merged) + "\n")
    print(f"merge models: {taken} setup arcs from {arguments.setup}, the rest from {arguments.hold}")


if __name__ == "__main__":
    main()
