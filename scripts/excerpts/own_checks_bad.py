#!/usr/bin/env python3
"""Write the lines of every own check's bad-input run from make logs.

Usage: own_checks_bad.py [--keep-open] HEADER LOG [LOG ...] > runs/own_checks_bad.txt

A block starts at a line 'expecting ...', keeps the indented lines while it is open, and ends at a
line that says the check rejected its input 'as expected'. make runs these checks side by side, so
blocks interleave: the count of open blocks is kept, not their order. A line 'as expected' with no
block open is kept as it stands (the abstract check prints no 'expecting' line). Each log is read on
its own. A log with no bad-input run fails. A log whose blocks do not all end fails, unless
--keep-open is given, and then each such log gets a line saying how many did not end.
"""
import sys


def excerpt(log):
    kept = []
    opened = 0
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("expecting "):
                opened += 1
                kept.append(line)
            elif line.endswith("as expected"):
                kept.append(line)
                opened = max(opened - 1, 0)
            elif opened > 0 and line.startswith("  "):
                kept.append(line)
    if not any(line.endswith("as expected") for line in kept):
        sys.exit(f"{log}: the log has no bad-input run")
    return kept, opened


def main():
    args = sys.argv[1:]
    keep_open = "--keep-open" in args
    args = [arg for arg in args if arg != "--keep-open"]
    if len(args) < 2:
        sys.exit("usage: own_checks_bad.py [--keep-open] HEADER LOG [LOG ...]")
    header, logs = args[0], args[1:]
    print(header)
    for log in logs:
        kept, opened = excerpt(log)
        if opened and not keep_open:
            sys.exit(f"{log}: {opened} bad-input runs have no line 'as expected'")
        print()
        print("\n".join(kept))
        if opened:
            print(f"({opened} bad-input run of this log has no line 'as expected': it did not reject its input)")


if __name__ == "__main__":
    main()
