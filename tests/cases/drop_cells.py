# ============================================================================
# drop_cells.py  Copy of a floorplan with a tenth of its cells removed
# ============================================================================

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Every tenth inverter, buffer or simple gate goes, which leaves the scan
# flops and the SRAMs as they are.
victims = [inst for inst in block.getInsts()
           if inst.getMaster().getName().startswith(("INV", "BUF", "NAND2", "NOR2", "XOR2"))][::10]
for inst in victims:
    odb.dbInst_destroy(inst)
print(f"removed {len(victims)} cells")

odb.write_db(database, target)
