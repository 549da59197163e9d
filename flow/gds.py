"""Stream a level's final DEF to GDS with the layouts of its cells and macros, by KLayout."""

import sys

import klayout.db as db

design, def_file, out_file, lyt_file = sys.argv[1:5]
lef_files = sys.argv[5].split()
gds_files = sys.argv[6].split()
copy_pins = sys.argv[7] == "1"

# DEF with the technology's layer map; every LEF is named with its full path, because the technology's own list
# counts from the DEF's folder and a missed LEF drops the vias with only a warning
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# Cell layouts fill the empty cells that the DEF left. A cell that an earlier library brought already is kept as it
# is: the lane brings the kit's cells again, and both SRAMs bring the same bit cells.
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    layout.read(gds, library_options)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# Pin shapes of the top cell go onto the drawing layer too (datatype 16 to 20), so that the wires of a level above
# that meet the pin reach metal
if copy_pins:
    for layer in (67, 68, 69, 70, 71, 72):
        pins = layout.find_layer(layer, 16)
        if pins is None:
            continue
        drawing = layout.layer(layer, 20)
        top.shapes(drawing).insert(top.shapes(pins))

# The router keeps no rule on the area of a hole in a wire. Where a net's own wires and a via's pad close a ring
# round a hole smaller than the kit's least (met4 at 0.2 um2 in the top's channel S), the hole is filled. Only the
# level's own wires and vias are read, so a hole that touches a macro is left alone, since the macro's metal was not
# read.
least_hole = {69: 0.14, 70: 0.2, 71: 0.2}
macros = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if not cell.name.startswith("VIA") and cell.bbox().width() > 200 / layout.dbu:
        macros.insert(instance.bbox())
filled = 0
for number, area in least_hole.items():
    index = layout.find_layer(number, 20)
    if index is None:
        continue
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA*")
    shapes.select_cells(design)
    holes = db.Region(shapes).merged().holes()
    small = [hole for hole in holes.each() if hole.area() * layout.dbu ** 2 < area]
    small = db.Region(small).not_interacting(macros)
    top.shapes(index).insert(small)
    filled += small.count()

# No time stamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
if filled:
    print(f"{out_file}: {filled} small holes filled in wires of met2 to met4")
print(f"{out_file}: {layout.cells()} cells, top {design}, {len(gds_files)} cell libraries")
