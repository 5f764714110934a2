import sys

import klayout.db as db
import klayout.lay as lay

outlines, image = sys.argv[1:3]

colours = {
    "macro": 0x606060,
    "u_convolution_array": 0x1f77b4,
    "u_replica_port": 0xff7f0e,
    "u_replica_update": 0xd62728,
    "u_histogram_lane": 0x2ca02c,
    "u_tap_bank": 0x9467bd,
    "u_tap_update": 0x8c564b,
    "u_eye_estimator": 0xe377c2,
    "u_register_file": 0xbcbd22,
    "u_report_receiver": 0x17becf,
    "u_ring_node": 0xff9896,
    "u_sequencer": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lto")
layers = {}
for line in open(outlines):
    unit, *box = line.split("\t")
    x1, y1, x2, y2 = (int(value) for value in box)
    if unit == "die":
        die = db.Box(x1, y1, x2, y2)
        continue
    name = unit if unit in colours else "other"
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    top.shapes(layers[name]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    colour = colours.get(layout.get_info(properties.layer_index()).name, 0xc8c8c8)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, die.right * 0.001 + 2, die.top * 0.001 + 2))
view.save_image(image, 900, 590)
