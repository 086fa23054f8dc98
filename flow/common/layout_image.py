# Layout picture from a DEF

import os

import pya

# Layers drawn, bottom to top: (layer/datatype, fill, frame, dither pattern)
LAYERS = [
    ("32/0", 0xfff2cc, 0xd6b656, 2),   # soft placement blockages
    ("18/3", 0xbfbfbf, 0x606060, 0),   # memory bodies (M4 obstruction)
    ("3/3", 0x6fa8dc, 0x3d85c6, 0),    # RVT cells
    ("1/3", 0x93c47d, 0x38761d, 0),    # LVT cells
    ("5/3", 0xe06666, 0xcc0000, 0),    # SLVT cells
    ("20/0", 0xd9d2e9, 0xb4a7d6, 1),   # M5 straps
    ("22/0", 0xead1dc, 0xc27ba0, 1),   # M6 straps
    ("20/2", 0xcc0000, 0xcc0000, 0),   # M5 pins
]

# Signal wires, drawn under the pins when WIRE_LAYERS names them (for a routed DEF)
WIRE_COLOURS = [0x9fc5e8, 0xb6d7a8, 0xf9cb9c, 0xd5a6bd, 0xa2c4c9]
wires = [(name, WIRE_COLOURS[index % len(WIRE_COLOURS)])
         for index, name in enumerate(os.environ.get("WIRE_LAYERS", "").split())]

lefs = os.environ["LEFS"].split()
image = os.environ["IMAGE"]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

# Read the DEF with cell geometry from the LEFs, which carry FOREIGN records
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Draw the chosen layers only
view.clear_layers()
layers = LAYERS[:-1] + [(name, colour, colour, 1) for name, colour in wires] + LAYERS[-1:]
for source, fill, frame, dither in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

# Keep the picture to the die's proportions
box = view.active_cellview().cell.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"wrote {image}")
