import re
import sys

import pya

# The DEF brings every cell that it places as an empty cell of the LEF's outline. Each becomes a
# ghost cell, so that the first layout read for it fills it and later copies are skipped: the
# tile's GDS carries the kit cells as well, and they would otherwise be drawn twice.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# The DEF's via cells take the design's name as a prefix. pdngen names a via by its cuts alone,
# so the tile's layout holds cells of the same names with other metal, and the top's definition,
# read first, would be drawn in every tile.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design_name}_{cell.name}"

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in in_files.split():
    print(f"gds: reading {name}")
    layout.read(name, merge)

# CHECKS
# Only the cells named as black boxes may stay empty, and nothing may be left outside the top.
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design_name)
result_top.copy_tree(top)
for cell in result.each_cell():
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is outside the top cell")
        errors += 1

result.write(out_file)
print(f"gds: {out_file} written, {errors} errors")
sys.exit(1 if errors else 0)
