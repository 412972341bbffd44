# ============================================================================
# gds_patch.py  Database wire rectangles added to the streamed GDS
# ============================================================================

# Run as: klayout -zz -r flow/gds_patch.py -rd gds=FILE -rd wires=FILE
#
# KLayout's DEF reader joins a path whose first or last segment is shorter
# than its width, and then ends it at the last point without the extension
# that the database gives the segment before. The wires that the database
# holds are therefore drawn once more, as rectangles, on their GDS layers.

import pya

layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

count = 0
with open(wires) as source:
    units = int(source.readline().split()[1])
    scale = round(1.0 / (layout.dbu * units))
    indexes = {name: layout.layer(number, 0) for name, number in layers.items()}
    for line in source:
        name, *box = line.split()
        if name not in indexes:
            raise SystemExit(f"wire on layer {name}, which has no GDS layer here")
        x0, y0, x1, y1 = (int(value) * scale for value in box)
        top.shapes(indexes[name]).insert(pya.Box(x0, y0, x1, y1))
        count += 1

if count == 0:
    raise SystemExit("no wire rectangle read")
layout.write(gds)
print(f"added {count} wire rectangles to {gds}")
