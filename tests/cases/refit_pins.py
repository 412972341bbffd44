# ============================================================================
# refit_pins.py  Copy of a database refitted like the B0 outline
# ============================================================================

import argparse
import sys
from pathlib import Path

import odb


def shapes_of(term):
    shapes = []
    for pin in term.getBPins():
        for box in list(pin.getBoxes()):
            if box.isVia():
                sys.exit(f"pin {term.getName()} has a via shape, which this case does not move")
            shapes.append((pin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            odb.dbBox.destroy(box)
    return shapes


def move(term, dx, dy):
    for pin, layer, x0, y0, x1, y1 in shapes_of(term):
        odb.dbBox.create(pin, layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)


def find(block, name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"no pin {name}")
    return term


parser = argparse.ArgumentParser(description="Runs inside openroad -python.")
parser.add_argument("source", help="base database")
parser.add_argument("folder", help="folder for the refitted database")
parser.add_argument("--name", default="refit", help="file name without .odb")
parser.add_argument("--band-um", type=float, default=5.40, help="band given up along the south edge")
parser.add_argument("--notch-um", type=float, default=0.0, help="distance the notch floor moves north")
parser.add_argument("--move-pin", help="pin moved north on top of the refit")
parser.add_argument("--by-um", type=float, default=0.048, help="distance the named pin moves north")
parser.add_argument("--drop-pin", help="pin removed from the copy")
parser.add_argument("--swap-pins", nargs=2, metavar="NAME", help="two pins that trade places along x")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.source)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
band = round(arguments.band_um * unit)

# Die outline
corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if corners[0] == corners[-1]:
    corners.pop()
south = min(y for _, y in corners)
north = max(y for _, y in corners)
notch = round(arguments.notch_um * unit)
outline = odb.Points()
for x, y in corners:
    if y == south:
        y += band
    elif y != north:
        y += notch
    outline.append(odb.Point(x, y))
block.setDieArea(odb.Polygon(outline))

# South pins
moved = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if boxes and min(box.yMin() for box in boxes) == south:
        move(term, 0, band)
        moved += 1
print(f"die south edge and {moved} south pins moved north by {band / unit:.3f} um")

# Faults on top of the refit
if arguments.move_pin:
    move(find(block, arguments.move_pin), 0, round(arguments.by_um * unit))
    print(f"pin {arguments.move_pin} moved north by {arguments.by_um:.3f} um")

if arguments.drop_pin:
    odb.dbBTerm.destroy(find(block, arguments.drop_pin))
    print(f"pin {arguments.drop_pin} removed")

if arguments.swap_pins:
    first, second = (find(block, name) for name in arguments.swap_pins)
    offset = first.getBBox().xMin() - second.getBBox().xMin()
    move(first, -offset, 0)
    move(second, offset, 0)
    print(f"pins {' and '.join(arguments.swap_pins)} traded places")

Path(arguments.folder).mkdir(parents=True, exist_ok=True)
odb.write_db(database, str(Path(arguments.folder) / f"{arguments.name}.odb"))
