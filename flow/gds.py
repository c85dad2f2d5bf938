# GDS of a routed layout: the DEF's wires and vias in KLayout, with the cells'
# and SRAMs' own GDS in place of their LEF abstracts.
# klayout -zz -rd in_def=D -rd out_gds=G -rd platform=P -rd lefs="L1 L2" -rd gds_files="G1 G2" -r flow/gds.py

import re
import sys

import pya

options = pya.LoadLayoutOptions()
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
# Absolute LEF paths: the technology file's own are read from the DEF's folder
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Empty the abstracts, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
# The SRAMs' GDS holds bit-cell frames that are empty on purpose
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
# No time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_gds, save)
print(f"gds: {sum(1 for _ in result.each_cell())} cells, empty: {empty[:10]}, orphans: {orphans[:10]}")
sys.exit(1 if empty or orphans else 0)
