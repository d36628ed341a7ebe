# GDS of a routed level: the DEF streamed with the cells' layouts merged in
#   $PYTHON_EXE flow/gds.py DESIGN DEF OUT_GDS TECH_LYT "LEFS" "GDS_FILES" ALLOW_EMPTY
import re
import sys

import klayout.db as db

design, def_file, out_file, tech_file, lefs, gds_files, allow_empty = sys.argv[1:8]

# The LEFs are given by absolute path, because the technology file's own
# paths count from the DEF's folder and a wrong one only warns.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for name in gds_files.split():
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name}: allowed, it has no layout in the kit")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"{out_file}: {merged.cells()} cells")
