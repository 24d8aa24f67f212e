# ------------------------------------------------------------------
# layout_picture.py    PNG of a placed or routed DEF
# ------------------------------------------------------------------
# klayout -b -r scripts/layout_picture.py -rd def_file=FILE -rd png=FILE

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    sram_lef]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png, 900, 620)
