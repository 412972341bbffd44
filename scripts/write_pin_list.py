# ============================================================================
# write_pin_list.py  Pin list of a routed database
# ============================================================================

import argparse
import sys
from pathlib import Path

from check_support import is_supply, load_block, pin_boxes, polygon_points, run

HEADER = "name,direction,use,layer,edge,x_um,y_um"
EDGE_ORDER = ["west", "north", "notch upright", "notch level", "east", "south", "area"]
SUPPLY_LAYERS = {"M8", "M9"}


# ----------------------------------------------------------------------------
# Edges of the die polygon
# ----------------------------------------------------------------------------

# The sides on the bounding box take the compass names. The two sides off it
# are the inner edges of the notch.
def die_edges(block):
    points = polygon_points(block.getDieAreaPolygon())
    box = block.getDieArea()
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            if x0 == box.xMin():
                name = "west"
            elif x0 == box.xMax():
                name = "east"
            else:
                name = "notch upright"
            edges.append((name, "upright", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            if y0 == box.yMin():
                name = "south"
            elif y0 == box.yMax():
                name = "north"
            else:
                name = "notch level"
            edges.append((name, "level", y0, min(x0, x1), max(x0, x1)))
        else:
            raise SystemExit(f"the die polygon has a slanted side from {x0},{y0} to {x1},{y1}")
    names = [edge[0] for edge in edges]
    if sorted(names) != sorted(EDGE_ORDER[:-1]):
        raise SystemExit(f"the die polygon has the sides {', '.join(names)}, not the notched outline")
    return edges


def edge_of(box, edges):
    found = []
    for name, direction, line, low, high in edges:
        if direction == "upright":
            touches = line in (box.xMin(), box.xMax()) and low <= box.yMin() and box.yMax() <= high
        else:
            touches = line in (box.yMin(), box.yMax()) and low <= box.xMin() and box.xMax() <= high
        if touches:
            found.append(name)
    return found


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def microns(value, unit):
    return f"{value / unit:.4f}".rstrip("0").rstrip(".")


def pin_lines(block):
    unit = block.getDbUnitsPerMicron()
    edges = die_edges(block)
    lines = []
    errors = []
    for term in block.getBTerms():
        name = term.getName()
        boxes = pin_boxes(term)
        supply = is_supply(term)
        if not boxes:
            errors.append(f"pin {name} has no shape")
            continue

        # Supply pins are straps over the core, one line each.
        if supply:
            for box in boxes:
                layer = box.getTechLayer().getName()
                if layer not in SUPPLY_LAYERS:
                    errors.append(f"supply pin {name} has a shape on {layer}")
                    continue
                lines.append((name, term.getIoType().lower(), term.getSigType().lower(), layer, "area",
                              (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            continue

        if len(boxes) != 1:
            errors.append(f"pin {name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        found = edge_of(box, edges)
        if len(found) != 1:
            where = " and ".join(found) if found else "no edge"
            errors.append(f"pin {name} at {microns(box.xMin(), unit)},{microns(box.yMin(), unit)} lies on {where}")
            continue
        lines.append((name, term.getIoType().lower(), term.getSigType().lower(), box.getTechLayer().getName(),
                      found[0], (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))

    # Edge by edge, each from its west or south end, then the supply straps
    def order(line):
        name, _, _, _, edge, x, y = line
        along = y if edge in ("west", "east", "notch upright") else x
        return (EDGE_ORDER.index(edge), along, name)

    lines.sort(key=order)
    text = [HEADER]
    for name, direction, use, layer, edge, x, y in lines:
        text.append(f"{name},{direction},{use},{layer},{edge},{microns(x, unit)},{microns(y, unit)}")
    return text, errors


def main():
    parser = argparse.ArgumentParser(description="Runs inside openroad -python.")
    parser.add_argument("--database", required=True, help="routed database")
    parser.add_argument("--output", required=True, type=Path, help="pin list, comma separated")
    arguments = parser.parse_args()

    block = load_block(arguments.database)
    text, errors = pin_lines(block)
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        arguments.output.unlink(missing_ok=True)
        sys.exit(1)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(text) + "\n")
    counts = {}
    for line in text[1:]:
        edge = line.split(",")[4]
        counts[edge] = counts.get(edge, 0) + 1
    print(f"pin list: {arguments.output}, " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER if edge in counts))


run(main, "the pin list could not be written")
