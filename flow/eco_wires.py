#!/usr/bin/env python3
"""Compare the signal wiring of two databases net by net"""

import argparse
import os
import re
import subprocess
import sys
import tempfile


def write_def(odb, path):
    script = f"read_db {odb}\nwrite_def {path}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", handle.name],
                                capture_output=True, text=True)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"ECO WIRES FAIL: could not write a DEF of {odb}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_nets(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"ECO WIRES FAIL: no NETS section in {path}")
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        name = head.split()[1]
        pins = " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)))
        # Compare the paths as a set, since a net written out again may list the same paths in another order
        paths = sorted(" ".join(path.split()) for path in re.split(r"\bNEW\b", routing))
        nets[name] = (pins, paths)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    # Write both databases as DEF and read their signal nets
    with tempfile.TemporaryDirectory() as folder:
        defs = []
        for index, odb in enumerate((args.before, args.after)):
            path = f"{folder}/{index}.def"
            print(f"eco wires: writing {odb} as DEF", flush=True)
            write_def(odb, path)
            defs.append(read_nets(path))
    before, after = defs

    # Sort the nets by what changed
    common = before.keys() & after.keys()
    new_pins = [name for name in common if before[name][0] != after[name][0]]
    rerouted = [name for name in common if before[name][0] == after[name][0] and before[name][1] != after[name][1]]
    unchanged = len(common) - len(new_pins) - len(rerouted)
    print(f"eco wires: {len(before)} nets before, {len(after)} after, {len(after.keys() - before.keys())} new, "
          f"{len(before.keys() - after.keys())} removed")
    print(f"eco wires: of {len(common)} nets in both, {len(new_pins)} changed pins, {unchanged} kept their wiring, "
          f"{len(rerouted)} were rerouted with the same pins")
    for name in sorted(rerouted)[:50]:
        print(f"eco wires: rerouted with the same pins: {name}")
    if len(rerouted) > 50:
        print(f"eco wires: {len(rerouted) - 50} more rerouted with the same pins")


if __name__ == "__main__":
    main()
