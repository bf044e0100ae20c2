# ============================================================================
# layout_picture.py : picture of the final GDS, drawn by KLayout
# ============================================================================
import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS"], True)
view.max_hier()

# Routing layers of the kit's map: Metal2 to Metal5 and TopMetal1 drawing
shown = {(10, 0): "#2060c0", (30, 0): "#20a040", (50, 0): "#c08020",
         (67, 0): "#c03060", (126, 0): "#808080"}
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    if key in shown:
        layer.fill_color = int(shown[key][1:], 16)
        layer.frame_color = int(shown[key][1:], 16)
        layer.dither_pattern = 0

view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 925)
