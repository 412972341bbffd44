# ============================================================================
# routed_image.py  Picture of the routed block for the records
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Signal metal M3 to M7 and the outline, one strong colour a layer. M2
# carries the row rails, and the cells' own layers and the M8 and M9 supply
# straps would hide the routing at 800 pixels.
layout = view.cellview(0).layout()
colours = {30: 0x2060c0, 40: 0x20a040, 50: 0xd07010, 60: 0xa02090, 70: 0x806040, 235: 0x000000}
for properties in view.each_layer():
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    properties.visible = info is not None and info.layer in colours and info.datatype == 0
    if properties.visible:
        properties.fill_color = colours[info.layer]
        properties.frame_color = colours[info.layer]
        properties.transparent = True
        properties.dither_pattern = 1

for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("grid-show-ruler", "false"), ("text-visible", "false"),
                   ("ghost-cells-visible", "false")):
    view.set_config(key, value)
width = 800
box = view.cellview(0).cell.dbbox()
view.save_image(out, width, int(width * box.height() / box.width()))
