import os
import sys

import pya

top_dir = os.environ["TOP_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
name = "urc_top"
partition = "urc_part"

technology = pya.Technology()
technology.load(f"{top_dir}/stream.lyt")
layout = pya.Layout()
layout.read(f"{top_dir}/6_final.def", technology.load_layout_options)
top_index = layout.cell(name).cell_index()
vias = {cell.name: cell.bbox() for cell in layout.each_cell() if cell.name.startswith("VIA_")}

# Cells and the partition take their layout from the platform's GDS and the partition's own, not from
# their LEF outlines. Emptied cells are marked as ghosts, so the first file that holds a cell fills it
# and a later file never adds a second copy of its shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for vt in ("L", "R", "SL"):
    layout.read(f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds", options)

# a via of the partition that shares a name with one of the top keeps the top's, so both must match
part = pya.Layout()
part.read(f"{top_dir}/{partition}.gds")
clashes = [cell.name for cell in part.each_cell() if cell.name in vias and cell.bbox() != vias[cell.name]]
if clashes:
    sys.exit(f"partition vias differ from the top's under the same name: {' '.join(clashes)}")
layout.read(f"{top_dir}/{partition}.gds", options)

# only the top's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(name).copy_tree(layout.cell(name))

# the fakerams have no layout in the platform and stay empty
missing = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_"))
if missing:
    sys.exit(f"cells without layout: {' '.join(missing)}")
placed = result.cell(partition)
if placed is None or placed.child_cells() == 0:
    sys.exit(f"{partition} has no layout of its own")
result.write(f"{top_dir}/6_final.gds")
print(f"wrote {top_dir}/6_final.gds, {partition} with {placed.child_cells()} child cells")
