import os

import pya

# Metal2 to Metal5 signal wiring, TopMetal1 and TopMetal2 power, drawn layers only
shown = {(10, 0): 0x4f81bd, (30, 0): 0x9bbb59, (50, 0): 0xc0504d, (67, 0): 0x8064a2,
         (126, 0): 0xf79646, (134, 0): 0x7f7f7f}

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    color = shown.get((info.layer, info.datatype))
    if color is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
