import pya

shown = {"OUTLINE", "Metal4.OBS", "TopMetal1", "TopMetal2", "Metal2.PIN"}

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.active_cellview().layout()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    properties.visible = info is not None and info.name in shown
    if info is not None and info.name == "OUTLINE":
        properties.fill_color = 0x7f9fbf
        properties.frame_color = 0x7f9fbf
    layers.next()

box = view.active_cellview().cell.dbbox()
width = 900
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
