"""Slice utilization against the plan's window"""

import argparse
import re
import sys
from pathlib import Path

import odb

# Filler and decap cells are not counted, taps and macros are
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--low", type=float, default=50.0)
    parser.add_argument("--high", type=float, default=54.0)
    args = parser.parse_args()

    if not args.db.exists():
        print(f"UTILIZATION FAIL: {args.db} does not exist")
        return 1
    print(f"utilization: reading {args.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.db))
    block = database.getChip().getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * to_um * core.dy() * to_um
    if core_area <= 0.0:
        print(f"UTILIZATION FAIL: {args.db} has no core area")
        return 1

    # Sum the placed cells, taps and macros
    used = 0.0
    counted = 0
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()):
            skipped += 1
            continue
        used += master.getWidth() * to_um * master.getHeight() * to_um
        counted += 1
    if counted == 0:
        print(f"UTILIZATION FAIL: {args.db} holds no cells")
        return 1

    utilization = 100.0 * used / core_area
    print(f"utilization: {block.getName()}: {counted} cells, taps and macros, {used:.1f} um2 of a "
          f"{core_area:.1f} um2 core, {skipped} filler and decap cells left out")
    if args.low <= utilization <= args.high:
        print(f"UTILIZATION PASS: {utilization:.2f}% within {args.low:g}% to {args.high:g}%")
        return 0
    print(f"UTILIZATION FAIL: {utilization:.2f}% outside {args.low:g}% to {args.high:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
