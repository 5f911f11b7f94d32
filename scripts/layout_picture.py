# ============================================================================
# layout_picture.py
# PNG of the placed block from its DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1000, 640)
