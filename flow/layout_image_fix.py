import json

import pya

# Fix view: the window of a metal fix. Cells are outlined in grey, the
# spares that the fix uses are red, the other spares pink, the registers
# whose inputs the fix rewired blue, and the wires of the changed nets are
# drawn by layer.
edits = json.load(open(edits_file))
changed = set(edits["changed_nets"])
used = set(edits["spares"])
rewired = {inst for inst, _, _, _ in edits["rewired"]}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "inst"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()


def unescaped(name):
    return str(name).replace("\\", "")


# WINDOW
# The used spares and the rewired registers, grown by 5 um. The spare tie
# nets only lose branches, so they are not drawn.
window = pya.Box()
for inst in top.each_inst():
    name = unescaped(inst.property("inst") or "")
    if name in used or name in rewired:
        window += inst.bbox()
window = window.enlarged(pya.Vector(int(5 / source.dbu), int(5 / source.dbu)))

# CHANGED WIRES
wire_layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("fix")
targets = {name: picture.layer(index, 0, name) for index, name in enumerate(wire_layers, start=10)}
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name not in targets:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        net = shape.property("net")
        if net is not None and unescaped(net) in changed and not unescaped(net).startswith("spare_"):
            box = shape.bbox().transformed(shapes.trans()) & window
            if not box.empty():
                canvas.shapes(targets[name]).insert(box)
        shapes.next()

# CELLS
outline = picture.layer(1, 0, "cells")
used_layer = picture.layer(2, 0, "used spares")
spare_layer = picture.layer(3, 0, "spares")
register_layer = picture.layer(4, 0, "rewired registers")
for inst in top.each_inst():
    box = inst.bbox()
    if not box.overlaps(window):
        continue
    name = unescaped(inst.property("inst") or "")
    if inst.cell.name.startswith(("FILLER", "TAPCELL")):
        continue
    # The used spares and the rewired registers are drawn 0.6 um larger,
    # so that they show at this scale.
    marked = box.enlarged(pya.Vector(int(0.6 / source.dbu), int(0.6 / source.dbu)))
    if name in used:
        canvas.shapes(used_layer).insert(marked)
    elif name.startswith("spare_"):
        canvas.shapes(spare_layer).insert(box)
    elif name in rewired:
        canvas.shapes(register_layer).insert(marked)
    else:
        canvas.shapes(outline).insert(box)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [(outline, 0xffffff, 0xdcdcdc, 1), (spare_layer, 0xf0b0c0, 0xf0b0c0, 0),
          (register_layer, 0x3060d0, 0x3060d0, 0), (used_layer, 0xd02020, 0xd02020, 0)]
colours = {"M1": 0x909090, "V1": 0x404040, "M2": 0x30a0a0, "V2": 0x206060,
           "M3": 0x3050e0, "V3": 0x202080, "M4": 0x40a040}
styles += [(targets[name], colours[name], colours[name], 0) for name in wire_layers]
for index, fill, frame, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(window.left * source.dbu, window.bottom * source.dbu,
                       window.right * source.dbu, window.top * source.dbu))
view.save_image_with_options(out, int(width), int(height), 0, 0, 0, pya.DBox(), False)
