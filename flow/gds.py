# ----------------------------------------------------------------------------
# gds.py    Stream the routed DEF and merge the kit's cells
# ----------------------------------------------------------------------------

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_masters = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

def_file = sys.argv[1]
gds_file = sys.argv[2]

# A layout with other macro kinds names them after the files
if len(sys.argv) > 3:
    sram_masters = sys.argv[3:]
top_name = "isaba_xcs"

# LEF views named in full, so that the DEF may lie in any folder
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in sram_masters]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Cell views from LEF are emptied and filled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for master in sram_masters:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", master + ".gds"))

# Only the block's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The SRAMs' bit-cell corner and tap cells carry no shapes of their own
allowed_empty = ("RM_IHPSG13_", "BITKIT", "VIA_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (cell.name.startswith(allowed_empty[0]) and allowed_empty[1] in cell.name):
        print(f"gds: cell {cell.name} has no shapes")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

result.write(gds_file)
print(f"gds: wrote {gds_file} with {result.cells()} cells")
sys.exit(1 if errors else 0)
