# Run as: klayout -zz -r flow/lib/stream.py -rd def_file=... -rd gds_file=... (see flow/flow.mk)
import re
import sys

import pya

# LAYOUT VIEWS FROM THE DEF
# The LEF files are given by absolute path. Left to the technology file, they are looked
# up beside the DEF, and a DEF streamed from another folder loses its vias with a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_file} has no cell {design}")

# CELL LAYOUTS
# Every cell but the top and the generated vias gives up its LEF abstract for the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# CHECKS
# The SRAM views hold a few empty placeholder cells of their bit kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
vias = 0
for cell in result.each_cell():
    if cell.name.startswith("VIA_"):
        vias += 1
    if cell.is_empty() and not placeholder.fullmatch(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {design}")
        errors += 1
if vias == 0:
    print("stream: the layout has no via cells")
    errors += 1

# TopMetal2 belongs to the chip. With no shape on it, its 5 um spacing rule (TM2.bR) holds.
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer in (133, 134):
        shapes = sum(1 for _ in result.top_cell().begin_shapes_rec(index))
        if shapes:
            print(f"stream: {shapes} shapes on {info.layer}/{info.datatype} (TopVia2 or TopMetal2)")
            errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {gds_out} not written")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
result.write(gds_out, writer)
print(f"stream: {gds_out} written, {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
