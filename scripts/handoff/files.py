# Hand-off files and manifest

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time

KINDS = {".gds": "gds", ".lef": "lef", ".lib": "liberty", ".v": "netlist", ".spef": "spef", ".sdc": "sdc",
         ".png": "ir_map", ".csv": "ir_map"}


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def pairs(entries):
    found = []
    for entry in entries:
        name, separator, source = entry.partition("=")
        if not separator or not name or not source:
            fail(f"'{entry}' is not FILE=SOURCE")
        found.append((name, source))
    return found


def kind_of(name):
    if name.startswith("power/"):
        return "power"
    if name.startswith("rtl/"):
        return "rtl"
    extension = os.path.splitext(name)[1]
    if name.startswith("ir_maps/"):
        return "ir_map" if extension in (".png", ".csv") else "ir_report"
    return KINDS.get(extension, "other")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(arguments):
    started = time.time()
    files = pairs(arguments.files)

    # Check every source first, so that one run names all the missing ones
    missing = [source for name, source in files if not os.path.isfile(source)]
    for source in missing:
        print(f"HANDOFF FAIL: missing source {source}")
    if missing:
        fail(f"{len(missing)} of {len(files)} sources are missing")

    # Check that the top was laid out on the slice views that are handed off
    for entry in arguments.same:
        first, second = pairs([entry])[0]
        for path in (first, second):
            if not os.path.isfile(path):
                fail(f"missing source {path}")
        if sha256(first) != sha256(second):
            fail(f"{first} differs from {second}, so the top was not laid out on the slice views handed off")
        print(f"handoff: {first} is the same as {second}")

    # Copy through a partial name, so that an interrupted copy leaves no file of the final name
    for name, source in files:
        target = os.path.join(arguments.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target + ".partial")
        os.replace(target + ".partial", target)
        print(f"handoff: {name:<40} {os.path.getsize(target):>11} bytes from {source}")
    print(f"handoff: copied {len(files)} files into {arguments.out} in {time.time() - started:.0f} s")


def manifest(arguments):
    started = time.time()
    files = pairs(arguments.files) + [(name, "written by make handoff") for name in arguments.written]
    missing = [name for name, source in files if not os.path.isfile(os.path.join(arguments.out, name))]
    for name in missing:
        print(f"HANDOFF FAIL: missing {os.path.join(arguments.out, name)}")
    if missing:
        fail(f"{len(missing)} of {len(files)} hand-off files are missing")

    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=10"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown (no git checkout)"
    lines = [
        "# Okapi-MIR hand-off, written by make handoff (scripts/handoff.mk)",
        f"# Checkout {commit}, build folder {os.path.abspath(arguments.build)}, {time.strftime('%Y-%m-%d %H:%M')}",
        f"# Liberty corners {arguments.corners}, each written in a session of its own",
        "# SPEF: the flow has one extraction model (the kit's rcx_patterns.rules, model index 0), so each level",
        "# has one SPEF, which serves every corner",
        "# Figures that rest on the banks and SRAMs come from their typical-only views and are estimates",
        "file\tkind\tbytes\tsha256\tsource",
    ]
    for name, source in sorted(files, key=lambda entry: entry[0]):
        path = os.path.join(arguments.out, name)
        lines.append("\t".join([name, kind_of(name), str(os.path.getsize(path)), sha256(path), source]))
    target = os.path.join(arguments.out, "manifest.tsv")
    with open(target + ".partial", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(target + ".partial", target)
    total = sum(os.path.getsize(os.path.join(arguments.out, name)) for name, source in files)
    print(f"handoff: wrote {target}, {len(files)} files, {total / 1e6:.1f} MB, in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    copy = steps.add_parser("collect")
    copy.add_argument("--out", required=True)
    copy.add_argument("--same", action="append", default=[], help="FIRST=SECOND, two files that must be equal")
    copy.add_argument("files", nargs="+", help="FILE=SOURCE")
    listing = steps.add_parser("manifest")
    listing.add_argument("--out", required=True)
    listing.add_argument("--build", required=True)
    listing.add_argument("--corners", required=True)
    listing.add_argument("--written", action="append", default=[], help="a file that the hand-off writes itself")
    listing.add_argument("files", nargs="+", help="FILE=SOURCE")
    arguments = parser.parse_args()
    if arguments.step == "collect":
        collect(arguments)
    else:
        manifest(arguments)


if __name__ == "__main__":
    main()
