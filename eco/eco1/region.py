# Picture of the ECO 1 region

import csv
import os
import re
import sys

import pya

WIDTH = 900
INK = 0x202020
CLASSES = [
    ("fill", 0xf2f2f2, "fill and taps"),
    ("other", 0xc8c8c8, "cells of release 1.0, unchanged"),
    ("logic", 0xe89a0c, "new logic cells"),
    ("flop", 0xc0392b, "new flops"),
]
REMOVED = 0x1f6fc0


def fail(message):
    print(f"region: FAIL  {message}")
    sys.exit(1)


def read_rows(name):
    path = os.path.join(table, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    return rows


# Read the cells and the window
cells = read_rows("cells.tsv")
window = read_rows("window.tsv")[0]
left, bottom, right, top_edge = (float(window[key]) for key in ("x0", "y0", "x1", "y1"))

# Find where the removed cells stood in the start layout
removed_names = []
text = open(change).read()
match = re.search(r"set eco_remove \{(.*?)\n\}", text, re.S)
if not match:
    fail(f"no list of removed cells in {change}")
removed_names = re.findall(r"\{([^{}]+)\}", match.group(1))
removed = []
units = 1000.0
with open(start_def) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") in {n.replace("\\", "") for n in removed_names}:
            found = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
            if found:
                removed.append((words[1], float(found.group(1)) / units, float(found.group(2)) / units))
if len(removed) != len(removed_names):
    fail(f"found {len(removed)} of the {len(removed_names)} removed cells in {start_def}")

# Draw the cells by class, and the removed cells as outlines at their old places
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
styles = []
layers = {}
for name, color, _ in CLASSES:
    layers[name] = layout.layer(len(styles) + 1, 0)
    styles.append((layers[name], color, True, 1))
outline = layout.layer(len(styles) + 1, 0)
styles.append((outline, REMOVED, False, 3))
ink = layout.layer(len(styles) + 1, 0)
styles.append((ink, INK, True, 1))

counts = {name: 0 for name, _, _ in CLASSES}
for row in cells:
    kind = "fill" if row["class"] in ("fill", "tap") else row["class"]
    if kind not in layers:
        fail(f"unknown class {row['class']}")
    box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    top.shapes(layers[kind]).insert(box.enlarged(-0.02, -0.02))
    counts[kind] += 1
for name, x, y in removed:
    top.shapes(outline).insert(pya.DBox(x, y, x + 0.5, y + 0.27))

# Add a frame, a scale bar and a legend below the window
size = (right - left) / 45.0
top.shapes(ink).insert(pya.DPath([pya.DPoint(left, bottom), pya.DPoint(right, bottom), pya.DPoint(right, top_edge),
                                  pya.DPoint(left, top_edge), pya.DPoint(left, bottom)], size / 10))
y = bottom - 2.0 * size
top.shapes(ink).insert(pya.DBox(left, y, left + 5.0, y + size / 4))
label = pya.DText("5 um", pya.DTrans(pya.DVector(left + 5.5, y)))
label.size = size
top.shapes(ink).insert(label)
for name, color, note in CLASSES + [("removed", REMOVED, "places of the removed cells")]:
    y -= 1.6 * size
    layer = layers.get(name, outline)
    top.shapes(layer).insert(pya.DBox(left, y, left + size, y + size))
    legend = f"{note} ({counts[name] if name in counts else len(removed)})"
    text_label = pya.DText(legend, pya.DTrans(pya.DVector(left + 1.6 * size, y)))
    text_label.size = size
    top.shapes(ink).insert(text_label)
frame = pya.DBox(left - size, y - size, right + size, top_edge + size)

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
for index, color, fill, width in styles:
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
print(f"region: wrote {out}, {WIDTH} x {height} px, {counts['logic']} new logic cells, {counts['flop']} new flops, "
      f"{len(removed)} removed cells")
