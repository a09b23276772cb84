# Read-back of the hand-off GDS

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--level", action="append", nargs=3, required=True, metavar=("NAME", "GDS", "LEF"))
arguments = parser.parse_args()
failures = 0


def note(result, path, detail):
    global failures
    print(f"READ BACK {result} {'gds':<8} {path}: {detail}", flush=True)
    if result != "OK":
        failures += 1


# Read the kit's layers
with open(arguments.layers) as file:
    sources = re.findall(r"<source>([^<]*)</source>", file.read())
kit_layers = set()
for source in sources:
    match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
    if not match:
        print(f"READ BACK FAIL: layer source '{source}' in {arguments.layers} is not LAYER/DATATYPE")
        sys.exit(1)
    kit_layers.add((int(match.group(1)), int(match.group(2))))
if not kit_layers:
    print(f"READ BACK FAIL: no layer in {arguments.layers}")
    sys.exit(1)
print(f"read back: {len(kit_layers)} kit layers in {arguments.layers}", flush=True)


# Return the macro's box in microns from its SIZE and ORIGIN, as the LEF places its shapes
def lef_box(path, name):
    with open(path) as file:
        text = file.read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        return None, f"no MACRO {name} in {path}"
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        return None, f"no SIZE in MACRO {name} of {path}"
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    width, height = float(size.group(1)), float(size.group(2))
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (-x, -y, width - x, height - y), None


for name, gds, lef in arguments.level:
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        note("FAIL", gds, f"KLayout could not read it: {str(error).splitlines()[0]}")
        continue

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        note("FAIL", gds, f"{len(tops)} top cells ({' '.join(tops[:5])}), expected {name} alone")
        continue
    top = layout.top_cell()
    if top.name != name:
        note("FAIL", gds, f"top cell {top.name}, expected {name}")

    # Check the layers against the kit
    foreign = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.is_named() or (info.layer, info.datatype) not in kit_layers:
            shapes = 0
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            foreign.append(f"{info.to_s()} ({shapes} shapes)")
    if foreign:
        note("FAIL", gds, f"layers outside the kit's list: {', '.join(foreign)}")

    # Compare the bounding box with the abstract's outline, exactly in database units
    expected, problem = lef_box(lef, name)
    if problem:
        note("FAIL", gds, problem)
        continue
    corners = []
    for value in expected:
        units = value / layout.dbu
        if abs(units - round(units)) > 1e-6:
            note("FAIL", gds, f"LEF outline value {value} um is off the GDS grid of {layout.dbu} um")
            corners = None
            break
        corners.append(round(units))
    if corners is None:
        continue
    outline = db.Box(*corners)
    box = top.bbox()
    if box != outline:
        note("FAIL", gds, f"bounding box {box.to_s()} differs from the LEF outline {outline.to_s()} "
             f"(database unit {layout.dbu} um)")
        continue

    if top.name == name and not foreign:
        note("OK", gds, f"top cell {name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers all in the kit, "
             f"box {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um equal to the LEF outline")

sys.exit(1 if failures else 0)
