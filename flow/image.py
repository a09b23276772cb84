# Layout picture by unit

import argparse
import collections
import re
import textwrap

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--shapes", required=True, help="shapes written by flow/stages/image.tcl")
parser.add_argument("--database", required=True, help="database named in the picture")
parser.add_argument("--run", default="", help="run named in the picture")
parser.add_argument("--picture", required=True)
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--font", type=int, default=1, choices=[0, 1, 2], help="KLayout text size")
arguments = parser.parse_args()

# Units by instance name, in legend order. The flat netlist keeps the hierarchy only in the names of
# flops and macros, so the logic between them is given a unit further down.
units = {
    "mir_slice": [
        ("enqueue pipeline", 0xe6194b, r"u_enq_pipe\.|u_enq_bank\.|enq_"),
        ("dequeue pipeline", 0xf58231, r"u_deq_pipe\.|u_deq_bank\.|deq_"),
        ("depth file", 0x2f5bd8, r"u_depth_file\."),
        ("snapshot shadow", 0x00a5b5, r"u_snapshot\.|snap_"),
        ("profiles", 0x8b1fb0, r"u_profiles\."),
        ("trigger queue", 0x2ca02c, r"u_trigger_queue\.|trig_"),
        ("configuration", 0xf032e6, r"u_regs\.|cfg_|slice_id"),
        ("bank BIST", 0x9a6324, r"u_bist\."),
    ],
    "mir_top": [
        ("trigger arbiter and FIFO", 0x2ca02c, r"u_trig_arb\.|u_trig_fifo\."),
        ("capture", 0xe6194b, r"u_capture\."),
        ("ring", 0x2f5bd8, r"u_ring[01]\."),
        ("stream (header, emit)", 0xf58231, r"u_header\.|u_emit\."),
        ("registers (reg_port, cfg_hub)", 0xf032e6, r"u_reg_port\.|u_cfg_hub\."),
        ("timebase", 0x8b1fb0, r"u_timebase\."),
        ("BIST", 0x9a6324, r"u_bist\."),
    ],
}
repair = "clock, reset and repair"
unattributed = "no unit found"
lane_gates = "event lane gates"

# Clock gates and the reset synchronizers belong to the clock and reset trees
clock_names = re.compile(r"(.*\.)?u_\w*gate\.|u_reset_sync\.|rst_n_c0_reg|core_rst_n_reg|low_cycles")
synthesized_names = re.compile(r"_\d+_$")

# Pin groups by name, in the colour of the unit they serve
pin_groups = {
    "mir_slice": [
        (r"evt_enq_", "evt_enq_*", 0xe6194b),
        (r"evt_deq_", "evt_deq_*", 0xf58231),
        (r"trig_", "trig_*", 0x2ca02c),
        (r"snap_", "snap_*", 0x00a5b5),
        (r"cfg_", "cfg_*", 0xf032e6),
        (r"scan_(in|out)", "scan_in, scan_out", 0x606060),
        (r".", "clk, rst_n, slice_id, test", 0x000000),
    ],
    "mir_top": [
        (r"evt_", "evt_*", 0x34495e),
        (r"mir_", "mir_*", 0xf58231),
        (r"reg_", "reg_*", 0xf032e6),
        (r"scan_(in|out)|test_mode|scan_en", "scan, test", 0x606060),
        (r".", "clk, rst_n", 0x000000),
    ],
}

stage_names = {"3_place": "placed", "4_cts": "with clock tree", "5_1_grt": "globally routed", "6_final": "routed"}
font_pixels = {0: (7.5, 16), 1: (9.5, 19), 2: (11.0, 22)}

# Read the shapes
design = None
die = None
rows = []
macros = []
cells = {}
loads_of = collections.defaultdict(list)
drivers_of = collections.defaultdict(list)
pins = []
with open(arguments.shapes) as shapes:
    for record in shapes:
        kind, *fields = record.split()
        if kind == "design":
            design = fields[0]
            units_per_micron = int(fields[1])
        elif kind == "die":
            die = [int(value) for value in fields]
        elif kind == "row":
            rows.append([int(value) for value in fields])
        elif kind == "macro":
            macros.append((fields[0].replace("\\", ""), fields[1], [int(value) for value in fields[2:]]))
        elif kind == "cell":
            cells[fields[0].replace("\\", "")] = (fields[2], [int(value) for value in fields[3:]])
        elif kind == "net":
            driver, *loads = [name.replace("\\", "") for name in fields]
            loads_of[driver].extend(loads)
            for load in loads:
                drivers_of[load].append(driver)
        elif kind == "pin":
            pins.append((fields[0].replace("\\", ""), [int(value) for value in fields[2:]]))
if design not in units or die is None or not cells:
    raise SystemExit(f"Picture: {arguments.shapes} holds no placed {' or '.join(units)}")
print(f"Picture: {design}, {len(cells)} cells, {len(macros)} macros, {len(pins)} pin shapes")

colors = {name: color for name, color, _ in units[design]}
if design == "mir_top":
    colors[lane_gates] = 0x17becf
colors[repair] = 0x8a8a8a
colors[unattributed] = 0xd2d2d2
patterns = [(name, re.compile(pattern)) for name, _, pattern in units[design]]


def unit_of_name(name):
    return next((unit for unit, pattern in patterns if pattern.match(name)), None)


# Give flops, macros and ports the unit of their names
fixed = {}
for name, (kind, _) in cells.items():
    if clock_names.match(name):
        fixed[name] = None
    elif kind == "flop" and unit_of_name(name):
        fixed[name] = unit_of_name(name)
for name, _, _ in macros:
    fixed[name] = unit_of_name(name)
for name, _ in pins:
    fixed[f"port:{name}"] = unit_of_name(name)


# Give logic the unit that most of its loads have, through buffers and other logic, so that it takes
# the unit of the flops and macros it feeds. Loops are cut where they close.
def trace(known):
    unit = {}
    pending = set()
    for start in cells:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit:
                continue
            if name in known:
                unit[name] = known[name]
                continue
            if not expanded:
                if name in pending:
                    continue
                pending.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in loads_of.get(name, ()) if load in cells or load in known)
                continue
            votes = collections.Counter(unit.get(load) for load in loads_of.get(name, ()))
            votes.pop(None, None)
            unit[name] = votes.most_common(1)[0][0] if votes else None
    return unit


unit = trace(fixed)

# Give logic that feeds only ports, slices or clock gates the unit of what drives it
for _ in range(20):
    found = {}
    for name in cells:
        if unit.get(name) or name in fixed:
            continue
        votes = collections.Counter(unit.get(driver) for driver in drivers_of.get(name, ()))
        votes.pop(None, None)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    unit.update(found)
    if not found:
        break

# Name the top's own logic between the event pins and the slices
if design == "mir_top":
    found = {name: value for name, value in unit.items() if value}
    found.update((name, lane_gates) for name, master, _ in macros if master == "mir_slice")
    unit.update((name, value) for name, value in trace(found).items() if not unit.get(name))

# Shade by unit, with clock, hold and repair buffers in grey
classes = collections.defaultdict(list)
for name, (kind, box) in cells.items():
    if clock_names.match(name):
        classes[repair].append(box)
    elif unit_of_name(name):
        classes[unit_of_name(name)].append(box)
    elif synthesized_names.match(name):
        classes[unit.get(name) or unattributed].append(box)
    else:
        classes[repair].append(box)
if not classes[unattributed]:
    del colors[unattributed]
for name in colors:
    print(f"Picture: {name:32} {len(classes[name]):6} cells")
empty = [name for name, _, _ in units[design] if not classes[name]]
if empty:
    raise SystemExit(f"Picture: no cells found for {', '.join(empty)} in {arguments.shapes}")

# Group the pins by side, and the pins of one group next to each other into runs
group_table = [(re.compile(pattern), label, color) for pattern, label, color in pin_groups[design]]
sides = collections.defaultdict(list)
for name, box in pins:
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    label, color = next((label, color) for pattern, label, color in group_table if pattern.match(name))
    if design == "mir_top" and label == "evt_*":
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        label = f"evt_* u_slice{index // 64 if '_data' in name else index}"
    across = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
    sides[side].append((sum(across) / 2, across[1] - across[0], label, color))
runs = []
for side in sides:
    sides[side].sort()
    for position, _, label, color in sides[side]:
        if runs and runs[-1]["side"] == side and runs[-1]["label"] == label:
            runs[-1]["last"] = position
            runs[-1]["count"] += 1
        else:
            runs.append({"side": side, "label": label, "first": position, "last": position, "color": color, "count": 1})
for run in runs:
    run["text"] = f"{run['label']} ({run['count']})"

# Write the legend: a heading, the units, then the macros and notes
stage = arguments.database.rsplit("/", 1)[-1].removesuffix(".odb")
masters = collections.defaultdict(list)
for name, master, _ in macros:
    masters[master].append(name)
heading = [("title", f"{design}, {stage_names.get(stage, stage)}"), ("title", f"from {arguments.database}")]
heading += [("title", arguments.run)] if arguments.run else []
heading += [("gap", "")]
unit_entries = [("unit", name) for name in colors]
other_entries = []
for master, names in masters.items():
    other_entries += [("macro", master)] + [("note", f"  {line}") for line in textwrap.wrap(", ".join(names), 26)]
other_entries += [("gap", "")] + [("note", line) for line in textwrap.wrap(
    "Logic takes the unit of the flops and macros it feeds. Pins are ticks at the die edge, by group. "
    "Wires and supply straps are left out.", 34)]

# Size everything in pixels, with the pin labels beside the die
character, line = font_pixels[arguments.font]
tick = 9
pad = 12
die_width = die[2] - die[0]
die_height = die[3] - die[1]


def text_pixels(text):
    return len(text) * character


def side_margin(side):
    texts = [run["text"] for run in runs if run["side"] == side]
    return pad + (tick + 6 + max(map(text_pixels, texts)) if texts else 0)


def entry_pixels(kind, text):
    if kind == "unit":
        text = f"{text} ({len(classes[text]):,})"
    return text_pixels(text) + (2.2 * character if kind in ("unit", "macro") else 0)


def column_size(entries):
    width = max(entry_pixels(kind, text) for kind, text in entries)
    return width, sum(line if kind != "gap" else line / 2 for kind, _ in entries)


west, east = side_margin("west"), side_margin("east")
stacked = [heading + unit_entries + [("gap", "")] + other_entries]
stacked_width, stacked_height = column_size(stacked[0])

# Put the legend over the east pin labels when it fits between them and the north edge, else east of
# a tall die, else under the die in two columns
scale = (arguments.width - west - max(east, tick + 6 + stacked_width + pad)) / die_width
highest = max((run["last"] for run in runs if run["side"] == "east"), default=die[1])
if (die[3] - highest) * scale > stacked_height + 2 * line:
    legend_place, columns = "beside", stacked
elif die_height > 1.25 * die_width and stacked_width < 0.3 * arguments.width:
    legend_place, columns = "east", stacked
    scale = (arguments.width - west - east - stacked_width - 2 * pad) / die_width
else:
    legend_place, columns = "south", [heading + unit_entries, [("gap", "")] * 3 + other_entries]
    scale = (arguments.width - west - east) / die_width
legend_height = max(column_size(column)[1] for column in columns)


# Label the runs of the north and south edges in one row when they fit, else in steps away from the
# edge from both ends inward, so that no leader crosses a label
def stack(side):
    side_runs = [run for run in runs if run["side"] == side]
    end = -1e18
    for run in side_runs:
        run["row"], run["align"] = 0, "centre"
        low = (run["first"] + run["last"]) / 2 * scale - text_pixels(run["text"]) / 2
        if low < end + character:
            break
        end = low + text_pixels(run["text"])
    else:
        return 1 if side_runs else 0
    middle = (die[0] + die[2]) / 2
    west_runs = [run for run in side_runs if (run["first"] + run["last"]) / 2 < middle]
    east_runs = [run for run in side_runs if (run["first"] + run["last"]) / 2 >= middle]
    for row, run in enumerate(west_runs):
        run["row"], run["align"] = row, "right"
    for row, run in enumerate(reversed(east_runs)):
        run["row"], run["align"] = row, "left"
    return max(len(west_runs), len(east_runs))


north = pad + (tick + 4 + stack("north") * line if sides["north"] else 0)
south = pad + (tick + 4 + stack("south") * line if sides["south"] else 0)
if legend_place == "beside":
    height = north + die_height * scale + south
elif legend_place == "east":
    height = max(north + die_height * scale + south, north + legend_height + pad)
else:
    height = north + die_height * scale + south + legend_height + pad
height = int(round(height))
unit_pixel = 1 / scale
left = die[0] - west * unit_pixel
top_edge = die[3] + north * unit_pixel
canvas = db.Box(int(left), int(top_edge - height * unit_pixel), int(left + arguments.width * unit_pixel), int(top_edge))

# Build the picture, one layer a style
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
picture = layout.create_cell("picture")
styles = {}


def layer(name, fill, frame=None, width=0, pattern=0):
    index = layout.layer(db.LayerInfo(len(styles), 0))
    styles[name] = (index, fill, fill if frame is None else frame, width, pattern)
    return picture.shapes(index)


def box(x_low, y_low, x_high, y_high):
    return db.Box(int(x_low), int(y_low), int(x_high), int(y_high))


text_layer = layer("text", 0x000000)


def write(text, x, y, align="left"):
    label = db.Text(text, db.Trans(int(x), int(y)))
    label.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
    label.valign = db.Text.VAlignCenter
    text_layer.insert(label)


layer("background", 0xffffff).insert(canvas)
die_layer = layer("die", 0xffffff, 0x000000, 1)
die_layer.insert(db.Box(*die))
rows_layer = layer("rows", 0xececec)
for row in rows:
    rows_layer.insert(db.Box(*row))
for name in colors:
    shapes = layer(name, colors[name])
    for corners in classes[name]:
        shapes.insert(db.Box(*corners))

# Outline and name every macro once, its master given in the legend
block_layer = layer("block", 0xdde4ec, 0x1c2833, 2)
bank_layer = layer("bank", 0xf6e7c8, 0x5b4314, 2)
backdrop_layer = layer("backdrop", 0xffffff, 0x5b4314, 1)
for name, master, corners in macros:
    (block_layer if master == "mir_slice" else bank_layer).insert(db.Box(*corners))
    label = re.sub(r"\.u_(macro|ram)$", "", name)
    centre_x, centre_y = (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2
    if text_pixels(label) + 4 > (corners[2] - corners[0]) * scale:
        half_width, half_height = (text_pixels(label) / 2 + 3) * unit_pixel, line / 2 * unit_pixel
        backdrop_layer.insert(box(centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height))
    write(label, centre_x, centre_y, "centre")

# Draw the pins as ticks out of the die edge, at least two pixels wide, and label each run once
pin_layers = {}
for side, side_pins in sides.items():
    for position, width, _, color in side_pins:
        if color not in pin_layers:
            pin_layers[color] = layer(f"pins {color:06x}", color)
        half = max(width, 2 * unit_pixel) / 2
        length = tick * unit_pixel
        if side == "east":
            pin_layers[color].insert(box(die[2], position - half, die[2] + length, position + half))
        elif side == "west":
            pin_layers[color].insert(box(die[0] - length, position - half, die[0], position + half))
        elif side == "north":
            pin_layers[color].insert(box(position - half, die[3], position + half, die[3] + length))
        else:
            pin_layers[color].insert(box(position - half, die[1] - length, position + half, die[1]))
leader_layer = layer("leaders", 0x909090)
placed = collections.defaultdict(lambda: -1e18)
for run in runs:
    side = run["side"]
    centre = (run["first"] + run["last"]) / 2
    offset = (tick + 6) * unit_pixel
    if side in ("east", "west"):
        centre = max(centre, placed[side] + line * unit_pixel)
        placed[side] = centre
        if side == "east":
            write(run["text"], die[2] + offset, centre)
        else:
            write(run["text"], die[0] - offset, centre, "right")
        continue
    distance = (tick + 4 + (run["row"] + 0.5) * line) * unit_pixel
    y = die[3] + distance if side == "north" else die[1] - distance
    if run["align"] != "centre":
        edge = die[3] + tick * unit_pixel if side == "north" else die[1] - tick * unit_pixel
        leader_layer.insert(box(centre - unit_pixel / 2, min(edge, y), centre + unit_pixel / 2, max(edge, y)))
        centre += (3 if run["align"] == "left" else -3) * unit_pixel
    write(run["text"], centre, y, run["align"])

# Write the legend
if legend_place == "beside":
    left_x = die[2] + (tick + 6) * unit_pixel
    top_y = die[3] - line / 2 * unit_pixel
elif legend_place == "east":
    left_x = die[2] + (east + pad) * unit_pixel
    top_y = die[3] - line / 2 * unit_pixel
else:
    left_x = die[0]
    top_y = die[1] - (south + line / 2) * unit_pixel
swatch = 1.4 * character * unit_pixel
for column in columns:
    y = top_y
    for kind, text in column:
        if kind == "gap":
            y -= line / 2 * unit_pixel
            continue
        indent = 0
        if kind in ("unit", "macro"):
            shapes = picture.shapes(styles[text][0]) if kind == "unit" else (block_layer if text == "mir_slice" else bank_layer)
            shapes.insert(box(left_x, y - 0.35 * line * unit_pixel, left_x + swatch, y + 0.35 * line * unit_pixel))
            indent = 2.2 * character * unit_pixel
        write(f"{text} ({len(classes[text]):,})" if kind == "unit" else text, left_x + indent, y)
        y -= line * unit_pixel
    left_x += (column_size(column)[0] + 3 * character) * unit_pixel

# Render
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in sorted(styles, key=lambda name: name == "text"):
    index, fill, frame, width, pattern = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-font-size", str(arguments.font))
view.max_hier()
view.zoom_box(canvas.to_dtype(layout.dbu))
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 2, 0, db.DBox(), False)
print(f"Picture: wrote {arguments.picture}, {arguments.width} x {height} pixels")
