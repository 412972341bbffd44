# ============================================================================
# move_sram_east.py  Copy of a placement with one SRAM in the east strip
# ============================================================================

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
x, y = sram.getLocation()
sram.setPlacementStatus("PLACED")
sram.setLocation(die.xMax() - sram.getMaster().getWidth() - block.getDbUnitsPerMicron(), y)
sram.setPlacementStatus("FIRM")
print(f"moved {sram.getName()} to the east edge")

odb.write_db(database, target)
