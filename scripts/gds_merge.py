# Routed DEF to GDS with the cells' own layouts (klayout -zz -r, inputs by -rd)
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)  # noqa: F821
load_options = technology.load_layout_options

# The technology file names its LEFs relative to the DEF, so they are given in full here.
load_options.lefdef_config.lef_files = lefs.split()  # noqa: F821
load_options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, load_options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# Cells from the DEF are outlines only, and their contents come from the cell GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():  # noqa: F821
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)  # noqa: F821
merged_top.copy_tree(layout.cell(top))  # noqa: F821

allowed = re.compile(allow_empty)  # noqa: F821
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# No time stamps, so the same layout always gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out, save_options)  # noqa: F821
print(f"wrote {out} with {merged.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
