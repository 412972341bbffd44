# ============================================================================
# compare_pins.py  Pin positions of a revision against its start
# ============================================================================

import argparse
import sys
from fractions import Fraction
from pathlib import Path

from check_support import (CannotRun, fail, failures, is_supply, lines, load_block, passed, pin_boxes,
                           polygon_points, run, say)

ROW_HEIGHT = Fraction(27, 100)
KEPT_EDGES = ("west", "east", "notch upright", "notch level", "north")


def um(value):
    return f"{float(value):.3f}"


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def corners_of(block):
    unit = block.getDbUnitsPerMicron()
    corners = [(Fraction(x, unit), Fraction(y, unit)) for x, y in polygon_points(block.getDieAreaPolygon())]
    if len(corners) < 4:
        raise CannotRun(f"die outline has {len(corners)} corners")
    return corners


def edges_of(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch upright"
            edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch level"
            edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        else:
            raise CannotRun(f"die outline has a slanted side from ({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})")
    return edges


def check_band(base_corners, revised_corners, same):
    base_south = min(y for _, y in base_corners)
    band = min(y for _, y in revised_corners) - base_south
    rows = band / ROW_HEIGHT
    if same:
        if band != 0:
            fail(f"die south edge moved by {um(band)} um, where the revision keeps the outline of its start")
        else:
            passed("die south edge unchanged")
    elif band <= 0 or rows.denominator != 1:
        fail(f"die south edge moved by {um(band)} um, not a positive whole number of {um(ROW_HEIGHT)} um rows")
    else:
        passed(f"die south edge moved north by {um(band)} um, {rows} rows")

    expected = [(x, y + band if y == base_south else y) for x, y in base_corners]
    if len(revised_corners) != len(expected) or set(revised_corners) != set(expected):
        changed = sorted(set(revised_corners) ^ set(expected))
        fail("die corners other than the south edge changed: "
             + " ".join(f"({um(x)}, {um(y)})" for x, y in changed))
    else:
        passed(f"every other die corner unchanged ({len(expected)} corners)")
    return band, rows


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def shape_layer(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return f"via {via.getName()}"
    return box.getTechLayer().getName()


def pins_of(block):
    unit = block.getDbUnitsPerMicron()
    pins = {}
    for term in block.getBTerms():
        shapes = sorted((shape_layer(box),
                         Fraction(box.xMin(), unit), Fraction(box.yMin(), unit),
                         Fraction(box.xMax(), unit), Fraction(box.yMax(), unit))
                        for box in pin_boxes(term))
        pins[term.getName()] = {"supply": is_supply(term), "shapes": shapes}
    return pins


def extent(shapes):
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def edge_of(shapes, edges):
    x0, y0, x1, y1 = extent(shapes)
    touched = []
    for name, axis, position, low, high in edges:
        if axis == "x" and position in (x0, x1) and low <= y0 and y1 <= high:
            touched.append(name)
        if axis == "y" and position in (y0, y1) and low <= x0 and x1 <= high:
            touched.append(name)
    if len(touched) == 1:
        return touched[0]
    return "no edge" if not touched else " and ".join(touched)


def shifted(shapes, band):
    return sorted((layer, x0, y0 + band, x1, y1 + band) for layer, x0, y0, x1, y1 in shapes)


def displacement(before, after):
    # Largest move of any side of the pin's extent, so that a resized pin
    # counts as displaced even when its corner stays put.
    return max(abs(new - old) for old, new in zip(extent(before), extent(after)))


def difference(expected, actual):
    layers = sorted({shape[0] for shape in expected})
    new_layers = sorted({shape[0] for shape in actual})
    if layers != new_layers:
        return f"is on {' '.join(new_layers)} instead of {' '.join(layers)}"
    sizes = sorted((shape[0], shape[3] - shape[1], shape[4] - shape[2]) for shape in expected)
    new_sizes = sorted((shape[0], shape[3] - shape[1], shape[4] - shape[2]) for shape in actual)
    if sizes != new_sizes:
        return ("has shapes " + ", ".join(f"{um(w)} x {um(h)}" for _, w, h in new_sizes)
                + " instead of " + ", ".join(f"{um(w)} x {um(h)}" for _, w, h in sizes))
    x0, y0, _, _ = extent(expected)
    x1, y1, _, _ = extent(actual)
    if (x0, y0) != (x1, y1):
        return f"is off its expected place by dx {um(x1 - x0)} um, dy {um(y1 - y0)} um"
    return "has its shapes rearranged"


def compare_pins(base, revised, base_edges, revised_edges, band):
    counts = {}
    largest = {}
    south = []
    supplies = []
    for name in sorted(set(base) | set(revised)):
        if name not in revised:
            fail(f"pin {name} is missing from the revised database")
            continue
        if name not in base:
            fail(f"pin {name} is not in the base database")
            continue
        before, after = base[name], revised[name]
        if before["supply"] and after["supply"]:
            supplies.append(name)
            continue
        if before["supply"] != after["supply"]:
            fail(f"pin {name} is a supply pin in one database and a signal pin in the other")
            continue
        if not before["shapes"] or not after["shapes"]:
            fail(f"pin {name} has no shape in the {'base' if not before['shapes'] else 'revised'} database")
            continue

        edge = edge_of(before["shapes"], base_edges)
        if edge not in KEPT_EDGES + ("south",):
            fail(f"pin {name} lies on {edge} of the base die")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        expected = shifted(before["shapes"], band) if edge == "south" else before["shapes"]
        if after["shapes"] != expected:
            fail(f"{edge} pin {name} {difference(expected, after['shapes'])}")
        new_edge = edge_of(after["shapes"], revised_edges)
        if new_edge != edge:
            fail(f"{edge} pin {name} lies on {new_edge} of the revised die")
        moved = displacement(before["shapes"], after["shapes"])
        largest[edge] = max(largest.get(edge, 0), moved)
        if edge == "south":
            south.append(name)
    return counts, largest, south, supplies


def check_south_order(names, base, revised):
    def order(pins):
        return sorted(names, key=lambda name: (*extent(pins[name]["shapes"])[::2], name))

    before, after = order(base), order(revised)
    for index, (old, new) in enumerate(zip(before, after)):
        if old != new:
            fail(f"south pin order differs from place {index + 1}: "
                 f"{old} in the base, {new} in the revised database")
            return
    passed(f"{len(names)} south pins in the same order from west to east")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def check(arguments):
    say("Pin comparison")
    say(f"  base      {arguments.base}")
    say(f"  revised   {arguments.revised}")
    say("")

    base_block = load_block(arguments.base)
    revised_block = load_block(arguments.revised)
    base_corners = corners_of(base_block)
    revised_corners = corners_of(revised_block)
    base_edges = edges_of(base_corners)
    revised_edges = edges_of(revised_corners)

    band, rows = check_band(base_corners, revised_corners, arguments.same_outline)
    base = pins_of(base_block)
    revised = pins_of(revised_block)
    counts, largest, south, supplies = compare_pins(base, revised, base_edges, revised_edges, band)
    if south:
        check_south_order(south, base, revised)
    else:
        fail("the base die has no south pin")

    say("")
    say(f"Band height  {um(band)} um, {float(rows):g} rows of {um(ROW_HEIGHT)} um")
    say(f"Supply pins  {' '.join(supplies) or 'none'} (not compared, the power grid rebuilds them)")
    say("")
    say(f"{'Edge':<15} {'Pins':>5}  {'Largest displacement':>20}  {'Required':>9}")
    for edge in KEPT_EDGES + ("south",):
        required = band if edge == "south" else 0
        say(f"{edge:<15} {counts.get(edge, 0):>5}  {um(largest.get(edge, 0)) + ' um':>20}  "
            f"{um(required) + ' um':>9}")
    say("")

    if failures:
        say(f"FAIL pin comparison: {len(failures)} difference{'' if len(failures) == 1 else 's'}")
    elif arguments.same_outline:
        kept = sum(counts.get(edge, 0) for edge in KEPT_EDGES)
        say(f"PASS pin comparison: {kept + len(south)} pins unmoved, {len(south)} of them on the south edge")
    else:
        kept = sum(counts.get(edge, 0) for edge in KEPT_EDGES)
        say(f"PASS pin comparison: {kept} pins unmoved on the kept edges and the notch, "
            f"{len(south)} south pins moved north by {um(band)} um in order")


def main():
    parser = argparse.ArgumentParser(description="Runs inside openroad -python.")
    parser.add_argument("--base", required=True, help="database of the base revision")
    parser.add_argument("--revised", required=True, help="database of the refitted revision")
    parser.add_argument("--report", required=True, help="report file, written afresh")
    parser.add_argument("--same-outline", action="store_true",
                        help="the revision keeps the die of its start, so every pin stays in place")
    arguments = parser.parse_args()

    report = Path(arguments.report)
    report.unlink(missing_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)
    try:
        check(arguments)
        status = 1 if failures else 0
    except Exception as error:
        fail(f"the check could not run: {error if isinstance(error, CannotRun) else repr(error)}")
        say("FAIL pin comparison: the check could not run")
        status = 2
    report.write_text("\n".join(lines) + "\n")
    sys.exit(status)


run(main)
