# GDS from the final DEF

import re
import sys

import pya

# Read the DEF with the kit's LEFs named by full path
# The platform's .lyt lists its LEFs relative to the DEF's folder, and a DEF streamed from
# elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
print(f"stream: read {in_def}")

# Empty the cells that the LEFs made, keeping the vias
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Load the cells' own layouts
for path in cell_gds.split():
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the design alone into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Fail on a cell without layout, except the macros' empty placeholder cells
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

result.write(out_gds)
print(f"stream: written {out_gds}, {errors} errors")
sys.exit(1 if errors else 0)
