# ============================================================================
# gds_wires.py  Signal wire rectangles of the routed database
# ============================================================================

import sys

import odb

database_path, output_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

# Every wire segment as the database stores it, ends extended, so that the
# stream step can add what the DEF reader of the GDS writer drops
count = 0
with open(output_path, "w") as output:
    output.write(f"units {block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                output.write(f"{shape.layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count += 1
if count == 0:
    sys.exit("no signal wire found")
print(f"{count} wire rectangles")
