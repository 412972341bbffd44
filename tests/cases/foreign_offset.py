#!/usr/bin/env python3
# ============================================================================
# foreign_offset.py  Place an abstract in KLayout and locate its GDS
# ============================================================================

import sys
from pathlib import Path

import klayout.db as kdb

PIN = "clk_core"
PLACEMENT = (1000.0, 2000.0)
TOLERANCE = 0.0005

tech_lef, abstract, scratch = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

# Pin shape and ORIGIN as written
origin = (0.0, 0.0)
shape = None
pin = None
for line in abstract.read_text().splitlines():
    words = line.split()
    if words[:1] == ["ORIGIN"]:
        origin = (float(words[1]), float(words[2]))
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["RECT"] and pin == PIN and shape is None:
        shape = [float(word) for word in words[1:5]]
if shape is None:
    raise SystemExit(f"{abstract} has no shape for {PIN}")

# GDS stand-in with one marker on the pin, in database coordinates
layout = kdb.Layout()
layout.dbu = 0.001
layout.create_cell("loach_ptm").shapes(layout.layer(1, 0)).insert(kdb.DBox(*shape))
layout.write(str(scratch / "block.gds"))

(scratch / "top.def").write_text(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 4000000 ) ;
COMPONENTS 1 ;
- block loach_ptm + PLACED ( {PLACEMENT[0] * 1000:.0f} {PLACEMENT[1] * 1000:.0f} ) N ;
END COMPONENTS
END DESIGN
""")

# Chip-level read with the macro resolved through FOREIGN
options = kdb.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layout_files = [str(scratch / "block.gds")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [tech_lef, str(abstract)]
chip = kdb.Layout()
chip.read(str(scratch / "top.def"), options)
markers = []
found = chip.top_cell().begin_shapes_rec(chip.find_layer(1, 0))
while not found.at_end():
    markers.append(found.shape().dbbox().transformed(found.dtrans()))
    found.next()

expected = kdb.DBox(PLACEMENT[0] + shape[0] + origin[0], PLACEMENT[1] + shape[1] + origin[1],
                    PLACEMENT[0] + shape[2] + origin[0], PLACEMENT[1] + shape[3] + origin[1])
if len(markers) != 1:
    print(f"FAIL {len(markers)} GDS markers after placement, expected one")
    sys.exit(1)
marker = markers[0]
offset = (marker.left - expected.left, marker.bottom - expected.bottom)
if max(abs(value) for value in offset) > TOLERANCE:
    print(f"FAIL GDS pin {PIN} at {marker}, abstract pin at {expected}, off by {offset[0]:g} {offset[1]:g} um")
    sys.exit(1)
print(f"ok   GDS pin {PIN} at {marker} matches the abstract's placed pin")
