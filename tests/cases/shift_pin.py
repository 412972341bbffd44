# ============================================================================
# shift_pin.py  Copy of a placement with one pin moved along its edge
# ============================================================================

import sys

import odb

source, target, name = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# One M4 track (0.048 um) north, which keeps the pin on its edge.
term = block.findBTerm(name)
pin = next(iter(term.getBPins()))
box = next(iter(pin.getBoxes()))
layer, x0, y0, x1, y1 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
status = pin.getPlacementStatus()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(term)
odb.dbBox_create(pin, layer, x0, y0 + 48, x1, y1 + 48)
pin.setPlacementStatus(status)
print(f"moved {name} north by 48 dbu")

odb.write_db(database, target)
