# ============================================================================
# unit_map.py : placement picture with each unit's registers colored
# ============================================================================
import os
import re
import pya

units = ["u_apb", "u_control", "u_tile_store", "u_displacement", "u_issue",
         "u_lane_select", "u_lane", "u_line_buffer", "u_bitmap_writer",
         "u_packer", "u_out_fifo"]
colors = ["#1f77b4", "#17becf", "#aec7e8", "#ff7f0e", "#d62728", "#2ca02c",
          "#98df8a", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
outline = layout.layer(1, 0)
layers = [layout.layer(10 + index, 0) for index in range(len(units))]

# Components of the DEF: registers by their unit prefix, macros as outlines
text = open(os.environ["DEF"]).read()
scale = 1000.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
top.shapes(outline).insert(pya.Box(*[int(int(value) * scale) for value in die.groups()]))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
counts = [0] * len(units)
for name, master, x, y in re.findall(
        r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
    x = int(int(x) * scale)
    y = int(int(y) * scale)
    if master.startswith("RM_IHPSG13"):
        top.shapes(outline).insert(pya.Box(x, y, x + 784480, y + 191340))
        continue
    if not master.startswith("sg13g2_sdf"):
        continue
    name = name.replace("\\", "")
    for index, unit in enumerate(units):
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            top.shapes(layers[index]).insert(pya.Box(x, y, x + 6000, y + 6000))
            counts[index] += 1
            break

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "map"
for layer_index, color in [(outline, "#000000")] + list(zip(layers, colors)):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if layer_index != outline else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1300, 1000)
for unit, color, count in zip(units, colors, counts):
    print(f"{unit:18s} {color}  {count:5d} registers")
