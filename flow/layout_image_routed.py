import pya

# Routed view: signal wires by layer. Cells, fill and the supply mesh are
# left out, so the picture shows where the wiring runs.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, False)
view.clear_layers()
layout = view.active_cellview().layout()
colours = {"M2": 0xd8d8d8, "M3": 0xa8c0e0, "M4": 0x50a050, "M5": 0xe0a030, "M6": 0xc03030, "M7": 0x7030c0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in colours:
        layer = pya.LayerPropertiesNode()
        layer.source_layer_index = index
        layer.fill_color = colours[info.name]
        layer.frame_color = colours[info.name]
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(out, int(width), int(height), 0, 0, 0, pya.DBox(), False)
