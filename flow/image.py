# ============================================================================
# image.py  Picture of the placed block for the records
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(placed, options, True)
view.max_hier()

# Outlines of the die, the cells and the SRAMs, the pins and the top straps
# alone, so that the placement reads at 800 pixels.
layout = view.cellview(0).layout()
shown = ("OUTLINE", "PR_BOUNDARY", "M9", "M4.PIN", "M5.PIN")
for properties in view.each_layer():
    info = layout.get_info(properties.layer_index())
    name = info.name or f"{info.layer}/{info.datatype}"
    properties.visible = any(name.startswith(word) for word in shown) or "OUTLINE" in name
    if name.startswith("M9"):
        properties.dither_pattern = 1
        properties.transparent = True

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 800, 540)
