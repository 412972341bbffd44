# ============================================================================
# b0_outline.py  Copy of a base database on the B0 outline
# ============================================================================

import sys

import odb

source, target = sys.argv[1:3]
rows = int(sys.argv[3]) if len(sys.argv) > 3 else 20
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Die south edge
first_row = next(iter(block.getRows()))
rise = rows * first_row.getSite().getHeight()
die = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
die_south = min(y for _, y in die)
points = odb.Points()
for x, y in die:
    points.append(odb.Point(x, y + rise if y == die_south else y))
block.setDieArea(odb.Polygon(points))

# Core south edge and the rows of the band. The core polygon holds a point
# at every row end, and only its corners are kept.
core = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
core = [point for index, point in enumerate(core) if point != core[index - 1]]
core_south = min(y for _, y in core)
points = odb.Points()
for index, (x, y) in enumerate(core):
    (x0, y0), (x1, y1) = core[index - 1], core[(index + 1) % len(core)]
    if not (x0 == x == x1 or y0 == y == y1):
        points.append(odb.Point(x, y + rise if y == core_south else y))
block.setCoreArea(odb.Polygon(points))
band = [row for row in block.getRows() if row.getBBox().yMin() < core_south + rise]
for row in band:
    odb.dbRow_destroy(row)

# South pins straight north, each as a new pin with the same shapes
moved = 0
for term in block.getBTerms():
    pins = list(term.getBPins())
    shapes = [(pin.getPlacementStatus(), box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for pin in pins for box in pin.getBoxes()]
    if not shapes or any(y0 != die_south for _, _, _, y0, _, _ in shapes):
        continue
    for pin in pins:
        odb.dbBPin_destroy(pin)
    for status, layer, x0, y0, x1, y1 in shapes:
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, x0, y0 + rise, x1, y1 + rise)
        pin.setPlacementStatus(status)
    moved += 1

print(f"die south edge raised {rise} dbu, {len(band)} rows removed, {moved} south pins moved")

odb.write_db(database, target)
