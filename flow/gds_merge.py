# Stream the final layout to GDS
#
# Usage: klayout -zz -r flow/gds_merge.py -rd layout_def=DEF -rd out=GDS -rd platform=DIR -rd top=mcd

import glob
import os

import pya

platform = os.path.abspath(platform)

# Read the DEF with the platform's layer map and every LEF by its own path, since the
# technology file's LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "klayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*.lef"))
) + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
print(f"gds: read {layout_def}, {layout.cells()} cells")

# Replace each standard cell's abstract with its drawn layout
library = pya.Layout()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    library.read(gds)
    print(f"gds: read {gds}")

replaced = 0
abstract = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index():
        continue
    drawn = library.cell(cell.name)
    if drawn is None:
        abstract.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)
    replaced += 1
print(f"gds: {replaced} cells drawn, kept as abstracts: {' '.join(sorted(abstract))}")

# Only the SRAM may stay an abstract, because the platform has no drawn view of it. The via
# cells that the DEF reader makes are complete as they are.
macros = set()
for lef in lef_files:
    with open(lef) as source:
        macros.update(line.split()[1] for line in source if line.startswith("MACRO "))
unexpected = [name for name in abstract if name in macros and not name.startswith("fakeram")]
if unexpected:
    print(f"gds: FAIL  no drawn view of {' '.join(unexpected)}")
    os._exit(1)

layout.write(out)
print(f"gds: wrote {out}")
