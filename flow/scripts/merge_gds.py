# Merged GDS of a routed flow variant: the DEF's wiring with the cells' layouts
#
# Run by KLayout (klayout -zz -r), with the inputs given as -rd variables.
# The writer leaves the time stamps of the library and of every structure at
# zero, where by default it writes the time of writing, so that the same DEF
# always gives the same file.

import os
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Inputs
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
if layer_map:
    options.lefdef_config.map_file = layer_map

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# The DEF reader fills each cell with its LEF abstract. Those shapes go, so
# that the cells' own layouts take their place. The vias that the DEF names
# and its fill keep what the reader drew.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for name in in_files.split():
    layout.read(name)

# The block alone, without the library cells that it does not use
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# Checks
# A cell may stay empty only where its name is allowed to, as the register
# files are, whose layout the kit does not hold.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "")) if os.environ.get("GDS_ALLOW_EMPTY") else None
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
if errors:
    fail("; ".join(errors))

# Output
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(out_file, save)
print(f"merge_gds: wrote {out_file} with {merged.cells()} cells")
