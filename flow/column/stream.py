# Run as klayout -zz -rd def_file=DEF -rd tech_file=LYT -rd cells=GDS -rd block_gds=GDS -rd top=NAME -rd out_file=GDS -r flow/column/stream.py
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top_index = layout.cell(top).cell_index()

# the DEF gives empty cells for the kit's cells and the blocks, filled from their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cells.split():
    layout.read(name)

# The block's GDS carries its own copy of the kit's cells and the memories. Its cells replace
# those of the same name, so that no cell is drawn twice.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_gds, options)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# every cell that the column places has a layout; the memories' own empty cells are theirs
errors = 0
top_cell = output.cell(top)
for index in top_cell.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
output.write(out_file)
print(f"stream: {out_file}, {output.cells()} cells")
