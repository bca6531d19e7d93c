import os
import sys

import pya

part_dir = os.environ["PART_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
name = "urc_part"

technology = pya.Technology()
technology.load(f"{part_dir}/stream.lyt")
layout = pya.Layout()
layout.read(f"{part_dir}/6_final.def", technology.load_layout_options)
top_index = layout.cell(name).cell_index()

# cells take their layout from the platform's GDS, not from their LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# only the partition's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(name).copy_tree(layout.cell(name))

# the fakerams have no layout in the platform and stay empty
missing = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_"))
if missing:
    sys.exit(f"cells without layout: {' '.join(missing)}")
result.write(f"{part_dir}/6_final.gds")
print(f"wrote {part_dir}/6_final.gds")
