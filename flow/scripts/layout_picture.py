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

# Spare islands from the flow's list, outlined in red
spares = os.environ.get("SPARES")
if spares:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(1000, 0)
    islands = {}
    with open(spares) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0] != "cell":
                continue
            island = fields[1].split("_")[1]
            cell = layout.cell(fields[2])
            if cell is None:
                raise SystemExit("layout_picture.py: no cell " + fields[2])
            x = int(fields[3]) * 0.001 / layout.dbu
            y = int(fields[4]) * 0.001 / layout.dbu
            box = pya.Box(int(x), int(y), int(x) + cell.bbox().width(), int(y) + cell.bbox().height())
            islands[island] = islands.get(island, pya.Box()) + box
    if not islands:
        raise SystemExit("layout_picture.py: no spare cell in " + spares)
    for box in islands.values():
        top.shapes(marker).insert(box.enlarged(4000, 4000))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 925)
