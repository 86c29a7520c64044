"""Stream a routed DEF to GDS with the cells' own layouts.

Usage: python merge_gds.py OUT.gds DEF LYT LEF... -- GDS...
The DEF's layers follow the LEF/DEF layer map of the kit's technology file.
Cells with a GDS layout are instances of it. A macro without one (the
kit's SRAMs) is named by its LEF after the "--" and written as an empty
cell of its name: a black box. The kit has no layout for these SRAMs, so
the GDS draws none of their metal, not even the LEF's pins and supply
strips; the design's wires end where the LEF puts the pins.
"""
import os
import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
out_gds, def_file, lyt_file, *lef_files = arguments[:split]
gds_files = arguments[split + 1:]

technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files]

# CELL LAYOUTS
libraries, black_boxes = [], set()
for path in gds_files:
    library = db.Layout()
    if path.endswith(".lef"):
        library.read(path, technology.load_layout_options)
        black_boxes.update(cell.name for cell in library.top_cells())
    else:
        library.read(path)
        libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

# Every instance must resolve to a cell of its own name.
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"merge_gds: expected one top cell, found {len(top)}")

# BLACK BOXES
# The reader draws a macro that has no layout from its LEF. Each named one
# must be placed in the design and is emptied here.
for name in sorted(black_boxes):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"merge_gds: black box {name} is not placed in {top[0].name}")
    if cell.child_cells():
        sys.exit(f"merge_gds: black box {name} holds {cell.child_cells()} cells")
    cell.clear_shapes()
    print(f"merge_gds: black box {name}, no layout")
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top[0].cell_index() and cell.is_empty()]
print(f"merge_gds: {layout.cells()} cells, top {top[0].name}, empty {len(empty)}")
for name in empty[:20]:
    print(f"merge_gds: empty cell {name}")
layout.write(out_gds)
