# Layout picture of mcd

import csv
import os
import sys

import pya

WIDTH = 900

# Advance of the view's text font as a share of the text size
ADVANCE = 0.88
INK = 0x202020

# Units of the cell table in data-flow order: colour, name on the map and legend text
UNITS = [
    ("ingest", 0x1f6fc0, "ingest", "ingest (u_ingest)"),
    ("merge_sorter", 0xe89a0c, "merge sorter", "merge sorter (u_merge_sorter, u_sort_buffer, u_chain_store)"),
    ("sweep", 0x138a5a, "sweep", "sweep and event queue (u_sweep)"),
    ("active_table", 0x8fd4a4, "active table", "active table (u_sweep.u_active_table)"),
    ("emitter", 0xd0307a, "emitter", "emitter (u_sweep.u_emitter)"),
    ("registers", 0x7a52b3, "registers", "registers and CDC (u_regs, u_cdc, u_reset_sync)"),
]
GREYS = [
    ("clock", 0xb8b8b8),
    ("repair", 0xb8b8b8),
    ("other", 0x404040),
]
SRAM_FILL = 0xfbecd0

# Spare cells are not drawn one by one but as a ring round each group
SPARE = "spare"
SPARE_RING = 3.0

# Pin groups by name prefix, with the colour of their marks and the text beside them; a group
# without text is labelled with its pin names
PIN_GROUPS = [
    (("vtx_",), 0x1f6fc0, "vertex stream in (vtx_*)"),
    (("trap_",), 0xd0307a, "trapezoid stream out (trap_*)"),
    (("ahb_",), 0x7a52b3, "AHB slave (ahb_*)"),
    (("clk_", "rst_"), INK, None),
    (("scan_", "test_mode"), 0x707070, "scan (scan_*, test_mode)"),
]


def fail(message):
    print(f"picture: FAIL  {message}")
    sys.exit(1)


def read_table(name):
    path = os.path.join(table, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    print(f"picture: {len(rows)} rows in {path}")
    return rows


def die_area(path):
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = 1.0 / float(words[3])
            if words[:1] == ["DIEAREA"] and scale is not None:
                return pya.DBox(*(float(word) for word in words[1:5])) * scale
            if words[:1] == ["COMPONENTS"]:
                break
    fail(f"no UNITS and DIEAREA in {path}")


cells = read_table("cells.tsv")
srams = read_table("srams.tsv")
pins = read_table("pins.tsv")
die = die_area(layout_def)
print(f"picture: die {die.width():.2f} x {die.height():.2f} um")

# Check every unit for cells before drawing
counts = {}
for row in cells:
    counts[row["unit"]] = counts.get(row["unit"], 0) + 1
for unit, *_ in UNITS:
    if counts.get(unit, 0) == 0:
        fail(f"no cells in unit {unit}")
unknown = set(counts) - {unit for unit, *_ in UNITS} - {grey for grey, _ in GREYS} - {SPARE}
if unknown:
    fail(f"unknown units in cells.tsv: {', '.join(sorted(unknown))}")
print("picture: cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mcd_picture")
layer_styles = []


def new_layer(color, fill=True, width=1):
    index = layout.layer(len(layer_styles) + 1, 0)
    layer_styles.append((index, color, fill, width))
    return index


# Layers, drawn in this order
grey_layers = {grey: new_layer(color) for grey, color in GREYS}
unit_layers = {unit: new_layer(color) for unit, color, *_ in UNITS}
sram_fill = new_layer(SRAM_FILL)
outline = new_layer(INK, fill=False, width=2)
halo = new_layer(0xffffff)
ink = new_layer(INK)


def place_text(text, x, y, size, halign=1, valign=1, angle=0, layer=ink, backdrop=False):
    rotation = {0: pya.DTrans.R0, 90: pya.DTrans.R90, 270: pya.DTrans.R270}[angle]
    label = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    top.shapes(layer).insert(label)

    # Put a white box under a label on the cells, sized from the font's average advance
    if backdrop:
        top.shapes(halo).insert(text_box(text, x, y, size))


def text_box(text, x, y, size):
    width = ADVANCE * size * len(text) + size * 0.6
    return pya.DBox(x - width / 2, y - size * 0.75, x + width / 2, y + size * 0.75)


# Cells, and the spare groups by the number in their names
class_layers = {**grey_layers, **unit_layers}
spare_groups = {}
for row in cells:
    x, y = float(row["x"]), float(row["y"])
    box = pya.DBox(x, y, x + float(row["width"]), y + float(row["height"]))
    if row["unit"] == SPARE:
        group = row["instance"].split("_")[1]
        spare_groups[group] = spare_groups.get(group, pya.DBox()) + box
        continue
    top.shapes(class_layers[row["unit"]]).insert(box)
if spare_groups:
    print(f"picture: {len(spare_groups)} spare cell groups")

# SRAM outlines and instance names, less the common .u_sram.u_macro
for row in srams:
    x, y = float(row["x"]), float(row["y"])
    box = pya.DBox(x, y, x + float(row["width"]), y + float(row["height"]))
    top.shapes(sram_fill).insert(box)
    top.shapes(outline).insert(box)
    unit, _, index = row["instance"].removesuffix(".u_sram.u_macro").partition(".")
    centre = box.center()
    size = min(3.0, box.width() / 5, 0.9 * box.height() / (ADVANCE * max(len(unit), len(index))))
    place_text(unit, centre.x - 0.8 * size, centre.y, size, angle=90)
    place_text(index, centre.x + 0.8 * size, centre.y, size, angle=90)

top.shapes(outline).insert(die)

# Spare groups as white-filled rings over the cells
spare_fill = new_layer(0xffffff)
spare_ring = new_layer(INK, fill=False, width=2)
for box in spare_groups.values():
    centre = box.center()
    ring = pya.DBox(centre.x - SPARE_RING / 2, centre.y - SPARE_RING / 2,
                    centre.x + SPARE_RING / 2, centre.y + SPARE_RING / 2)
    top.shapes(spare_fill).insert(ring)
    top.shapes(spare_ring).insert(ring)

# Pin marks outside each edge
mark = 2.5
pin_layers = [new_layer(color) for _, color, _ in PIN_GROUPS]
groups = {}
for row in pins:
    x, y = float(row["x"]), float(row["y"])
    group = next((number for number, (prefixes, _, _) in enumerate(PIN_GROUPS)
                  if row["pin"].startswith(prefixes)), None)
    if group is None:
        fail(f"pin {row['pin']} is in no group")
    edge = row["edge"]
    if edge == "west":
        box = pya.DBox(die.left - mark, y - 0.18, die.left, y + 0.18)
    elif edge == "east":
        box = pya.DBox(die.right, y - 0.18, die.right + mark, y + 0.18)
    elif edge == "south":
        box = pya.DBox(x - 0.18, die.bottom - mark, x + 0.18, die.bottom)
    else:
        box = pya.DBox(x - 0.18, die.top, x + 0.18, die.top + mark)
    top.shapes(pin_layers[group]).insert(box)
    along = y if edge in ("west", "east") else x
    groups.setdefault(edge, {}).setdefault(group, []).append((along, row["pin"]))
for edge, members in sorted(groups.items()):
    print(f"picture: {edge} edge: " + ", ".join(
        f"{'/'.join(PIN_GROUPS[group][0])} {len(at)}" for group, at in sorted(members.items())))

# Edge texts beside the marks, each at the middle of its pins, pushed along the edge clear of
# the one before and then back inside the die's extent
text_size = 3.2
gap = mark + 0.8
for edge, members in groups.items():
    labels = []
    for group, at in members.items():
        positions = sorted(position for position, _ in at)
        text = PIN_GROUPS[group][2] or ", ".join(sorted(name for _, name in at))
        labels.append([positions[len(positions) // 2], text, pin_layers[group]])
    labels.sort()
    limit = die.top if edge in ("west", "east") else die.right
    end = -1e9
    for label in labels:
        length = ADVANCE * text_size * len(label[1])
        label[0] = max(label[0] - length / 2, end + 2.0)
        end = label[0] + length
    for label in reversed(labels):
        length = ADVANCE * text_size * len(label[1])
        label[0] = min(label[0], limit - length)
        limit = label[0] - 2.0
    for start, text, layer in labels:
        end = start + ADVANCE * text_size * len(text)
        if edge == "west":
            place_text(text, die.left - gap, start, text_size, halign=0, valign=2, angle=90, layer=layer)
        elif edge == "east":
            place_text(text, die.right + gap, end, text_size, halign=0, valign=2, angle=270, layer=layer)
        elif edge == "north":
            place_text(text, start, die.top + gap, text_size, halign=0, valign=2, layer=layer)
        else:
            place_text(text, start, die.bottom - gap, text_size, halign=0, valign=0, layer=layer)


# Unit names where their cells are densest, on a 5 um grid, clear of the SRAMs and of each other
step = 5.0
bins = {}
for row in cells:
    key = (row["unit"], int(float(row["x"]) // step), int(float(row["y"]) // step))
    bins[key] = bins.get(key, 0) + 1


def density(unit, column, row):
    return sum(bins.get((unit, column + dx, row + dy), 0) for dx in range(-2, 3) for dy in range(-2, 3))


taken = [pya.DBox(float(row["x"]), float(row["y"]), float(row["x"]) + float(row["width"]),
                  float(row["y"]) + float(row["height"])) for row in srams]
label_size = 3.6
for unit, _, name, _ in UNITS:
    places = sorted(((density(unit, column, row), column, row) for key_unit, column, row in bins
                     if key_unit == unit), reverse=True)
    for _, column, row in places:
        x, y = (column + 0.5) * step, (row + 0.5) * step
        box = text_box(name, x, y, label_size)
        if die.contains(box.p1) and die.contains(box.p2) and not any(box.overlaps(other) for other in taken):
            break
    else:
        fail(f"no room for the name of unit {unit}")
    taken.append(box)
    place_text(name, x, y, label_size, backdrop=True)

# Legend below the die in two columns where they fit side by side, else in one. Text widths
# come from the font's average advance, so that no entry runs into the next column or out of
# the frame.
margin = gap + 1.3 * text_size + 0.5
left = die.left - margin
right = die.right + margin
row_height = 4.0
legend_size = 2.2
swatch_room = 3.6
column_gap = 4.0
entries = [(unit_layers[unit], text) for unit, *_, text in UNITS]
entries += [
    (grey_layers["clock"], "clock tree and repair buffers"),
    (sram_fill, "SRAM, name less .u_sram.u_macro"),
    (grey_layers["other"], "no unit by connectivity (constant outputs)"),
]
if spare_groups:
    entries.append((spare_ring, f"spare cell group (spare_*), {len(spare_groups)} groups"))


def text_width(text, size):
    return ADVANCE * size * len(text)


def entry_width(entry):
    return swatch_room + text_width(entry[1], legend_size)


half = (len(entries) + 1) // 2
columns = [entries[:half], entries[half:]]
widths = [max(entry_width(entry) for entry in column) for column in columns]
if sum(widths) + column_gap > right - left:
    columns = [entries]
    widths = [max(entry_width(entry) for entry in entries)]
if widths[0] > right - left:
    fail(f"legend entry of {widths[0]:.1f} um is wider than the frame of {right - left:.1f} um")

legend_top = die.bottom - margin - 2.0
x = left
for column, width in zip(columns, widths):
    for line, (layer, text) in enumerate(column):
        y = legend_top - line * row_height
        swatch = pya.DBox(x, y - 1.2, x + 2.4, y + 1.2)
        if layer == spare_ring:
            top.shapes(spare_fill).insert(swatch)
        else:
            top.shapes(layer).insert(swatch)
        if layer in (sram_fill, spare_ring):
            top.shapes(outline if layer == sram_fill else spare_ring).insert(swatch)
        place_text(text, x + swatch_room, y, legend_size, halign=0)
    x += width + column_gap
print(f"picture: legend in {len(columns)} column(s), {sum(widths) + column_gap * (len(columns) - 1):.1f} um "
      f"of {right - left:.1f} um")

# Notes under the legend, each broken at a word where it would run out of the frame
y = legend_top - max(len(column) for column in columns) * row_height - 0.5
notes = [
    "data flow: vtx_* > ingest > sort buffer > merge sorter > sweep and active table > emitter > trap_*",
    "ingest writes the chain store, and the sweep reads it",
    f"die {die.width():.2f} x {die.height():.2f} um, fill and tap cells and wires not drawn",
]
for note in notes:
    line = ""
    for word in note.split(" "):
        trial = f"{line} {word}" if line else word
        if line and text_width(trial, legend_size) > right - left:
            place_text(line, left, y, legend_size, halign=0)
            y -= row_height
            trial = word
        line = trial
    place_text(line, left, y, legend_size, halign=0)
    y -= row_height
frame = pya.DBox(left - 1.0, y + row_height - 3.0, right + 1.0, die.top + margin + 1.0)

# Draw
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for index, color, fill, width in layer_styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

height = round(WIDTH * frame.height() / frame.width())
view.save_image_with_options(out, WIDTH, height, 0, 1, 0, frame, False)
print(f"picture: wrote {out}, {WIDTH} x {height} px")
