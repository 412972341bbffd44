# ============================================================================
# picture_support.py  DEF reading and layers for the layout pictures
# ============================================================================

import pya


# Cells come as their LEF outlines, named by property 1, and wires carry
# their net's name in property 1 too.
def read_def(def_file, lefs):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = 1
    options.lefdef_config.net_property_name = 1
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


class Picture:
    def __init__(self, dbu, name):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell(name)
        self.layers = {}

    def layer(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0, key)
        return self.layers[key]
