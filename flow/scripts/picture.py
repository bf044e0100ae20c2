# ============================================================================
# picture.py : placement picture from a DEF, drawn by KLayout
# ============================================================================
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_regions = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Cell and macro outlines, placement blockages and block pins only
shown = ("OUTLINE", "PLACEMENT_BLK", "Metal2.PIN", "Metal3.PIN")
for layer in view.each_layer():
    layer.visible = layer.source.split(" ")[0] in shown

view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 1250)
