#!/usr/bin/env python3
"""Give each data input of a timing model the near-end capacitance of its net as its early capacitance.

write_timing_model gives an input pin the whole capacitance of its port net, which the integrator's driver
then sees as one lumped load. The top's event inputs run long wires to their first buffer, and a driver
into such a net is shielded by the wire's resistance: its delay is that of a smaller load. A lumped load
makes the driver late, which is optimistic for hold. For early timing the pin gets the near-end capacitance
of the net's pi model, a sixth of the total as for a uniform line, the least the driver can see; late timing
keeps the total. Liberty carries the two as rise_capacitance_range and fall_capacitance_range.
"""

import argparse
import re
import sys

NEAR_FRACTION = 1.0 / 6.0


def fail(message):
    print(f"NEAR CAPACITANCE FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], help="a clock pin, left as it is")
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as model:
            lines = model.read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.model}: {error}")

    out = []
    pin = None
    direction = None
    changed = 0
    for line in lines:
        if "capacitance_range" in line:
            fail(f"{arguments.model} already has capacitance ranges")
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if match:
            # A bus's own direction and capacitance stand for no pin
            pin = match.group(2) if match.group(1) == "pin" else None
            direction = None
        match = re.match(r"\s*direction : (\w+);", line)
        if match:
            direction = match.group(1)
        out.append(line)
        match = re.match(r"(\s*)capacitance : ([0-9.eE+-]+);", line)
        if match and pin is not None and direction == "input" and pin not in arguments.clock:
            indent, total = match.group(1), float(match.group(2))
            near = total * NEAR_FRACTION
            out.append(f"{indent}rise_capacitance_range({near:.4f}, {total:.4f});")
            out.append(f"{indent}fall_capacitance_range({near:.4f}, {total:.4f});")
            changed += 1
    if changed == 0:
        fail(f"{arguments.model} has no data input with a capacitance")
    with open(arguments.out, "w") as out_file:
        out_file.write("\n".join(out) + "\n")
    print(f"near capacitance: {changed} data inputs of {arguments.model} get a sixth of their capacitance for "
          "early timing")


if __name__ == "__main__":
    main()
