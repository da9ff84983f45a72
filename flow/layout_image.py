import pya

# Cell outlines only: standard cells give the placement density, the
# macros show as large frames, and the supply mesh is left out.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, False)
view.clear_layers()
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "OUTLINE":
        layer = pya.LayerPropertiesNode()
        layer.source_layer_index = index
        layer.fill_color = 0x3060a0
        layer.frame_color = 0x102040
        layer.dither_pattern = 5
        view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(out, int(width), int(height), 0, 0, 0, pya.DBox(), True)
