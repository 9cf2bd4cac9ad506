# klayout -zz -r scripts/merge_gds.py -rd design=NAME -rd def_file=FILE -rd lefs="FILES" -rd cells="FILES" \
#   -rd lyt=FILE -rd allow_empty=REGEXP -rd out=FILE
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF reader draws every cell from its LEF view. Those views are emptied and marked as ghost cells,
# so that the layouts read next fill them, and a cell that several files hold is taken once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in cells.split():
    layout.read(gds, cell_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
    elif cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# no build date in the library and structure headers, so that the same layout gives the same bytes
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"wrote {out} with {result.cells()} cells")
sys.exit(1 if errors else 0)
