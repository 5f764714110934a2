import sys

import klayout.db as db
import klayout.lay as lay

gds, image, *lefs = sys.argv[1:]

# the SRAMs' layouts are empty, so their outlines come from their abstracts
sizes = {}
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

# macros in grey and the upper signal metals, on which the long nets and the
# clock trunk run; below M5 the wiring is too dense to read at this size
metals = [(50, 0x956cb4), (60, 0xd5bb67), (70, 0x3a8fd0)]
macro_layer = (255, 0)

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
macros = layout.layer(*macro_layer)
count = 0
for instance in top.each_inst():
    if instance.cell.name in sizes:
        width, height = sizes[instance.cell.name]
        outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        top.shapes(macros).insert(outline)
        count += 1
if not count:
    sys.exit(f"{gds} places no SRAM")

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()


def add(layer, colour, transparent):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = transparent
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add(macro_layer, 0x606060, False)
present = {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
for layer, colour in metals:
    if (layer, 0) not in present:
        sys.exit(f"{gds} has no shapes on layer {layer}/0")
    add((layer, 0), colour, False)
view.zoom_fit()
view.save_image(image, 900, 570)
