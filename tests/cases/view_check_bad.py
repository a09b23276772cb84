#!/usr/bin/env python3
"""Lower the hold constraints of one input in a copy of a timing model"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--lower", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(arguments.port) + r'"?\s*\)\s*\{', text)
    if not pin:
        print(f"view check bad: no pin {arguments.port} in {arguments.model}")
        sys.exit(1)

    # Find the end of the pin's group, then shift the values of its hold tables
    depth = 0
    for end in range(pin.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[pin.start():end + 1]
    lowered = 0

    def lower_timing(timing):
        nonlocal lowered
        group = timing.group(0)
        if not re.search(r"timing_type\s*:\s*hold_(rising|falling)\s*;", group):
            return group

        def lower_values(values):
            nonlocal lowered
            lowered += 1
            numbers = [float(value) - arguments.lower for value in re.findall(r"[-+0-9.eE]+", values.group(1))]
            return 'values("' + ", ".join(f"{value:.5f}" for value in numbers) + '")'
        return re.sub(r'values\(([^)]*)\)', lower_values, group)

    block = re.sub(r"timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", lower_timing, block)
    if lowered == 0:
        print(f"view check bad: {arguments.port} has no hold constraint in {arguments.model}")
        sys.exit(1)
    with open(arguments.out, "w") as out:
        out.write(text[:pin.start()] + block + text[end + 1:])
    print(f"view check bad: lowered {lowered} hold constraint tables of {arguments.port} by {arguments.lower:g} ps "
          f"in {arguments.out}")


if __name__ == "__main__":
    main()
