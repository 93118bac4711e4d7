# Placement picture from the placed DEF (klayout -zz -r image.py), cells and macros as LEF outlines
import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["SF_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] + \
    [os.path.join(sram, m + ".lef") for m in masters]
config.produce_cell_outlines = True
config.read_lef_with_def = False
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(build, "7_dpl.def"), options, True)
view.max_hier()

# Cell and macro outlines and the keep-out blockage, without fill
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = view.cellview(0).layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    properties.visible = name in ("OUTLINE", "PLACEMENT_BLK")
    properties.dither_pattern = 1 if name == "OUTLINE" else 2
    properties.frame_color = 0x3050a0 if name == "OUTLINE" else 0xc03030
    layer.next()
view.save_image(os.path.join(build, "reports", "7_dpl.png"), 2000, 1340)
