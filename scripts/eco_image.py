# ============================================================================
# eco_image.py  Picture of an ECO's cells and rerouted wires
# ============================================================================

# klayout -zz -r scripts/eco_image.py -rd def=FINAL.DEF -rd lefs=A,B,C
#   -rd nets=REROUTED_NETS.TXT -rd prefix=eco1_cell_ -rd out=PNG

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_support import Picture, read_def  # noqa: E402


def fail(message):
    print(f"eco_image: {message}")
    sys.exit(1)


MARGIN_UM = 10.0
WIRE_COLOURS = {"M2": 0x2060c0, "M3": 0x20a040, "M4": 0xd07010, "M5": 0xa02090, "M6": 0x806040, "M7": 0x000000}

def_file = globals().get("def")
if not def_file or not globals().get("lefs") or not globals().get("nets") or not globals().get("prefix") \
        or not globals().get("out"):
    fail("def, lefs, nets, prefix and out are required")
rerouted = set(open(nets).read().split())

source = read_def(def_file, lefs)
top = source.top_cell()

# New cells and the window around them
new_cells = []
others = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is None or inst.cell.name.startswith(("TAPCELL", "FILLER")):
        continue
    (new_cells if str(name).startswith(prefix) else others).append(inst.bbox())
if not new_cells:
    fail(f"no cell named {prefix}* in {def_file}")
window = pya.Box()
for box in new_cells:
    window += box
margin = round(MARGIN_UM / source.dbu)
window = window.enlarged(margin, margin)

drawing = Picture(source.dbu, "eco")
picture = drawing.layout
cell = drawing.cell
layers = drawing.layers
layer = drawing.layer

for box in others:
    if box.overlaps(window):
        cell.shapes(layer("cells")).insert(box & window)
for box in new_cells:
    cell.shapes(layer("new")).insert(box)

# Wires: the rerouted nets by layer, every other net pale
wires = 0
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name not in WIRE_COLOURS:
        continue
    for shape in top.shapes(index).each_overlapping(window):
        net = shape.property(1)
        key = info.name if net is not None and str(net) in rerouted else "other wires"
        cell.shapes(layer(key)).insert(shape.bbox() & window)
        wires += key != "other wires"
if wires == 0:
    fail(f"no wire of the nets in {nets} within the window")
cell.shapes(layer("frame")).insert(pya.Box(window))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
styles = {"cells": (0xe0e0e0, 0xb0b0b0), "other wires": (0xeeeeee, 0xd8d8d8), "new": (0xd02020, 0x800000),
          "frame": (0xffffff, 0x000000)}
styles.update({name: (colour, colour) for name, colour in WIRE_COLOURS.items()})
order = ["cells", "other wires"] + list(WIRE_COLOURS) + ["new", "frame"]
for name in order:
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = layers[name]
    properties.fill_color, properties.frame_color = styles[name]
    properties.dither_pattern = 0 if name in ("cells", "other wires", "new") else 1
    properties.transparent = name not in ("cells", "other wires")
    view.insert_layer(view.end_layers(), properties)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)
view.zoom_box(pya.DBox(window.left * source.dbu, window.bottom * source.dbu,
                       window.right * source.dbu, window.top * source.dbu))
width = 800
view.save_image(out, width, int(width * window.height() / window.width()))
print(f"eco_image: {len(new_cells)} new cells, {wires} wire shapes of {len(rerouted)} nets, window "
      f"{window.width() * source.dbu:.1f} x {window.height() * source.dbu:.1f} um")
