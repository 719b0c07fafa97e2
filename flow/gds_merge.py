"""Streams the final DEF to GDS with the kit's cell layouts and the SRAM layouts in place of their abstracts."""
import os
import sys

import klayout.db as db

technology_file, def_file, gds_file, *rest = sys.argv[1:]

# The DEF reader looks for relative LEF paths from the DEF's folder, and a macro whose LEF it misses gets no size, so
# a flipped macro lands one height off. Every LEF is therefore named by its absolute path and must exist.
lef_files = [os.path.abspath(name) for name in rest if name.endswith((".lef", ".tlef"))]
absent = [name for name in lef_files if not os.path.isfile(name)]
if absent:
    sys.exit(f"no LEF file {absent[0]}")
cell_gds_files = [name for name in rest if name.endswith(".gds")]

# DEF AND LEF
# The technology's layer map and DEF options, with the LEF files named here only.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each abstract from the LEF is emptied and then replaced by the cell of the same name in the layouts, so that a
# cell with no layout is left empty and found.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for name in abstracts:
    if not name.startswith("VIA_"):
        layout.cell(name).clear()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_gds_files:
    layout.read(name, cell_options)

missing = sorted(name for name in abstracts if not name.startswith("VIA_") and layout.cell(name).is_empty())
if missing:
    sys.exit(f"no layout for {len(missing)} cells, the first {missing[0]}")

# PINS
# Pin shapes of the top level are drawn on the pin datatype only; they are copied to the drawing datatype so that
# the wires that end on them reach metal.
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Cells outside the hierarchy of the top, left over from the layouts read, are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print(f"GDS {gds_file}: top cell {top.name}, {len(used)} cells")
