# ============================================================================
# stream_gds.py
# GDS of the routed block from its DEF and the kit's layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

top = "bareilly_ceq"
flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# ----------------------------------------------------------------------------
# Technology and DEF
# ----------------------------------------------------------------------------

# The LEF paths are given whole, because the technology file would take them
# relative to the DEF's folder and drop the vias of any it misses.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
lefdef.read_lef_with_def = False

# STREAM_DEF and STREAM_GDS name another DEF and GDS, for the flow's
# antenna stage.
def_file = os.environ.get("STREAM_DEF", "build/final/bareilly_ceq.def")
gds_file = os.environ.get("STREAM_GDS", "build/final/bareilly_ceq.gds")

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The abstract views from the LEF are emptied and replaced by the kit's
# layouts of the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for macro in macros:
    layout.read(os.path.join(sram, "gds", macro + ".gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# The kit's SRAM layouts hold a few bit-cell corner, edge and tap cells that
# are empty in the kit's own GDS.
empty_in_kit = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

errors = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not empty_in_kit.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

temporary = os.path.splitext(gds_file)[0] + ".tmp.gds"
result.write(temporary)
os.replace(temporary, gds_file)
print(f"Wrote {gds_file} with {result.cells()} cells")
