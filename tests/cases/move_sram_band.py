# ============================================================================
# move_sram_band.py  Copy of a B0 placement with one SRAM in the band
# ============================================================================

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# The lowest SRAM drops by 20 rows, so that its foot lies in the band.
sram = min((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
           key=lambda inst: inst.getLocation()[1])
x, y = sram.getLocation()
drop = 20 * 270
sram.setPlacementStatus("PLACED")
sram.setLocation(x, y - drop)
sram.setPlacementStatus("FIRM")
print(f"moved {sram.getName()} down by {drop} dbu")

odb.write_db(database, target)
