#!/usr/bin/env python3
"""Correct a timing view's boundary arcs from the table that view_arcs.tcl writes"""

import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}


def fail(message):
    print(f"VIEW ARCS FAIL: {message}")
    sys.exit(1)


def read_table(path):
    slacks = {}
    arrivals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            quantity, port, _, clock_port, check, transition, derate, value = fields
            if quantity == "slack":
                slacks[(port, clock_port, check, transition, derate)] = float(value)
            elif quantity == "arrival":
                arrivals[(port, clock_port, check, transition)] = float(value)
            else:
                fail(f"{path}:{number}: unknown quantity {quantity}")
    return slacks, arrivals


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the model")


def shift_values(block, names, shift_of):
    """Add shift_of(name) to every number of the values() of each named table in block"""
    def replace(match):
        shift = shift_of(match.group(1))
        numbers = [float(value) + shift for value in re.findall(r"[-+0-9.eE]+", match.group(3))]
        return match.group(1) + match.group(2) + 'values("' + ", ".join(f"{value:.5f}" for value in numbers) + '")'
    pattern = r"(" + "|".join(names) + r")(\([^)]*\)\s*\{(?:[^{}]*?index_[0-9]\([^)]*\);\s*)*\s*)values\(([^)]*)\)"
    return re.sub(pattern, replace, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slacks, arrivals = read_table(args.arcs)
    text = open(args.model).read()
    output = []
    position = 0
    corrected = {"setup": 0, "hold": 0, "early": 0}
    largest = {"setup": 0.0, "hold": 0.0, "early": 0.0}

    # Walk the timing groups pin by pin
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        port = pin.group(1).replace("\\", "")
        pin_end = group_end(text, pin.end() - 1)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():pin_end]):
            start = pin.end() + timing.start()
            if start < position:
                continue
            end = group_end(text, pin.end() + timing.end() - 1)
            block = text[start:end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
            if not related or not kind:
                continue
            clock_port = related.group(1).strip()
            kind = kind.group(1)
            output.append(text[position:start])
            position = end

            # Add the derates' share to each setup and hold constraint
            if kind in CHECKS:
                check = CHECKS[kind]
                shifts = {}
                for table, transition in CONSTRAINTS.items():
                    keys = [(port, clock_port, check, transition, derate) for derate in ("derated", "underated")]
                    if table not in block:
                        continue
                    if any(key not in slacks for key in keys):
                        fail(f"no {check} slack for {port} {transition} from {clock_port} in {args.arcs}")
                    shift = slacks[keys[1]] - slacks[keys[0]]
                    if shift < 0:
                        fail(f"the derates make the {check} of {port} {transition} smaller by {-shift:.2f} ps")
                    shifts[table] = shift
                    largest[check] = max(largest[check], shift)
                block = shift_values(block, list(shifts), lambda name: shifts[name])
                corrected[check] += 1
                output.append(block)
                continue

            # Add an early copy of each clock-to-output arc. The timer takes the smaller of two arcs
            # for hold, and the complementary conditions keep both active.
            if kind in ("rising_edge", "falling_edge"):
                shifts = {}
                for table, transition in DELAYS.items():
                    if table not in block:
                        continue
                    keys = [(port, clock_port, delay, transition) for delay in ("max", "min")]
                    if any(key not in arrivals for key in keys):
                        fail(f"no early and late arrival of {port} {transition} from {clock_port} in {args.arcs}")
                    shift = arrivals[keys[1]] - arrivals[keys[0]]
                    if shift > 0:
                        fail(f"the early arrival of {port} {transition} is later than the late one by {shift:.2f} ps")
                    shifts[table] = shift
                    largest["early"] = min(largest["early"], shift)
                late = block.replace(f"timing_type : {kind};", f'timing_type : {kind};\n        when : "{clock_port}";', 1)
                early = shift_values(block, list(shifts), lambda name: shifts[name])
                early = early.replace(f"timing_type : {kind};", f'timing_type : {kind};\n        when : "!{clock_port}";', 1)
                if late == block or early == block:
                    fail(f"cannot mark the clock-to-output arc of {port}")
                corrected["early"] += 1
                output.append(late + "\n" + early)
                continue
            output.append(block)
    output.append(text[position:])

    if corrected["setup"] == 0 or corrected["hold"] == 0:
        fail(f"{args.model} has {corrected['setup']} setup and {corrected['hold']} hold arcs, expected both")
    with open(args.out, "w") as stream:
        stream.write("".join(output))
    print(f"view arcs: {corrected['setup']} setup arcs up to {largest['setup']:.2f} ps later, "
          f"{corrected['hold']} hold arcs up to {largest['hold']:.2f} ps later, "
          f"{corrected['early']} clock-to-output arcs with an early copy up to {-largest['early']:.2f} ps earlier")


if __name__ == "__main__":
    main()
