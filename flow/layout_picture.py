# ===========================================================================
# layout_picture.py -- PNG of the placed design, coloured by unit
# ===========================================================================

import os

import pya

COLOURS = {
    "die":       0x202020,
    "core":      0x606060,
    "macro":     0x4a6fa5,
    "blockage":  0xd9a441,
    "other":     0xa0a0a0,
    "hit_port":  0x1f77b4,
    "cell_port": 0xff7f0e,
    "ingress":   0x17becf,
    "builder":   0x2ca02c,
    "linker":    0xd62728,
    "evolution": 0x9467bd,
    "readout":   0x8c564b,
    "control":   0xe377c2,
    "sequencer": 0xbcbd22,
    "spare":     0x000000,
    "pin":       0xff0000,
}
ORDER = list(COLOURS)
PIN_MARGIN = 2000
OUTLINE_WIDTH = 2000

dump = os.environ["DUMP_FILE"]
png = os.environ["PNG_FILE"]
width = int(os.environ.get("PNG_WIDTH", "1600"))

# Shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(ORDER)}

for line in open(dump):
    fields = line.split()
    kind = fields[0]
    if kind == "inst":
        kind = fields[1]
        fields = fields[1:]
    x0, y0, x1, y1 = map(int, fields[1:5])
    if kind in ("die", "core"):
        corners = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)]
        top.shapes(layers[kind]).insert(pya.Path(corners, OUTLINE_WIDTH))
    elif kind == "pin":
        top.shapes(layers[kind]).insert(pya.Box(x0 - PIN_MARGIN, y0 - PIN_MARGIN, x1 + PIN_MARGIN, y1 + PIN_MARGIN))
    else:
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, name in enumerate(ORDER):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = COLOURS[name]
    properties.frame_color = COLOURS[name]
    properties.dither_pattern = 1 if name == "blockage" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = top.bbox()
height = int(width * box.height() / box.width()) + 20
view.save_image(png, width, height)
