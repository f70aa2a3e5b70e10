import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props("/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#000000")

# metal only, M2 to M6 by GDS layer number, upper layers drawn sparser so that the lower ones show
colors = {20: 0x3060ff, 30: 0x20c040, 40: 0xff4040, 50: 0xffd020, 60: 0xff40ff}
patterns = {20: 0, 30: 2, 40: 2, 50: 5, 60: 0}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    number = node.source_layer
    node.visible = number in colors
    if number in colors:
        node.fill_color = colors[number]
        node.frame_color = colors[number]
        node.dither_pattern = patterns[number]
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, width, height)
