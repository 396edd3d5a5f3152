# Renders a DEF of the block with its LEFs into a PNG:
#   klayout -zz -r scripts/layout_picture.py -rd layout_def=FILE.def -rd png=FILE.png
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, name + ".lef") for name in macros]
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_def, options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines, the SRAM pins and the TopMetal1 straps, without labels
shown = {"OUTLINE", "PLACEMENT_BLK", "Metal2.PIN", "TopMetal1", "Metal5"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split(" ")[0] in shown
    view.set_layer_properties(layer, node)
    layer.next()

# PICTURE
width = 1600
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
