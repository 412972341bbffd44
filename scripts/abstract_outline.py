#!/usr/bin/env python3
# ============================================================================
# abstract_outline.py  Fit the abstract's box and obstructions to the die
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_support import CannotRun, fail, failures, passed


# ----------------------------------------------------------------------------
# Die polygon from the DEF header
# ----------------------------------------------------------------------------

def read_die(path):
    if not path.is_file():
        raise CannotRun(f"cannot read {path}")
    design = None
    units = None
    points = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            elif words[0] in ("ROW", "TRACKS", "COMPONENTS", "PINS", "NETS"):
                break
    if units is None:
        raise CannotRun(f"{path.name} has no UNITS DISTANCE MICRONS before its DIEAREA")
    if not points:
        raise CannotRun(f"{path.name} has no DIEAREA")
    return design, units, points


# The die must be a rectangle with exactly one corner cut away. Its pieces are
# the full-width half on the uncut side and the part of the other half that
# is not the notch.
def split_die(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CannotRun(f"die {points} is not a rectangle with one corner notched")
    corners = {(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])}
    missing = corners - set(points)
    if len(missing) != 1:
        raise CannotRun(f"die {points} is not a rectangle with one corner notched")
    corner_x, corner_y = missing.pop()
    expected = (corners - {(corner_x, corner_y)}) | {(xs[1], ys[1]), (corner_x, ys[1]), (xs[1], corner_y)}
    sides = zip(points, points[1:] + points[:1])
    if set(points) != expected or any(x0 != x1 and y0 != y1 for (x0, y0), (x1, y1) in sides):
        raise CannotRun(f"die {points} is not a rectangle with one corner notched")

    box = (xs[0], ys[0], xs[2], ys[2])
    notch = (min(corner_x, xs[1]), min(corner_y, ys[1]), max(corner_x, xs[1]), max(corner_y, ys[1]))
    if corner_y == ys[2]:
        full = (xs[0], ys[0], xs[2], ys[1])
        rest = (xs[0], ys[1], xs[1], ys[2]) if corner_x == xs[2] else (xs[1], ys[1], xs[2], ys[2])
    else:
        full = (xs[0], ys[1], xs[2], ys[2])
        rest = (xs[0], ys[0], xs[1], ys[1]) if corner_x == xs[2] else (xs[1], ys[0], xs[2], ys[1])
    return box, notch, [full, rest]


def inside_die(rect, box, notch):
    x0, y0, x1, y1 = rect
    within = box[0] <= x0 and box[1] <= y0 and x1 <= box[2] and y1 <= box[3]
    overlap = min(x1, notch[2]) > max(x0, notch[0]) and min(y1, notch[3]) > max(y0, notch[1])
    return within and not overlap


# ----------------------------------------------------------------------------
# Abstract rewrite
# ----------------------------------------------------------------------------

def microns(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def to_units(word, units, where):
    try:
        return round(float(word) * units)
    except ValueError:
        raise CannotRun(f"{where}: {word} is not a number")


def rewrite(lef_path, design, units, points):
    if not lef_path.is_file():
        raise CannotRun(f"cannot read {lef_path}")
    box, notch, pieces = split_die(points)
    origin = (-box[0], -box[1])
    width, height = box[2] - box[0], box[3] - box[1]

    lines = lef_path.read_text().splitlines()
    macros = [number for number, line in enumerate(lines) if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise CannotRun(f"{lef_path.name} holds {len(macros)} MACRO statements, not one")
    name = lines[macros[0]].split()[1]
    if design is not None and name != design:
        raise CannotRun(f"{lef_path.name} describes {name}, the DEF {design}")

    output = []
    seen = set()
    section = None
    replaced = 0
    kept = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{lef_path.name} line {number}"
        indent = line[:len(line) - len(line.lstrip())]
        keyword = words[0] if words else ""

        if section is None and keyword == "MACRO":
            section = "macro"
        elif section == "macro" and keyword == "FOREIGN":
            offset = [to_units(word, units, where) for word in words[2:4]] if len(words) > 3 else [0, 0]
            if words[-1] != ";" or len(words) not in (3, 5) or offset not in ([0, 0], [-origin[0], -origin[1]]):
                raise CannotRun(f"{where}: unexpected FOREIGN statement: {line.strip()}")
            # LEF shapes stay in database coordinates, the frame of the GDS.
            # ORIGIN shifts them so that the die's lower-left corner meets the
            # placement point, and the FOREIGN point is that same corner seen
            # from the GDS origin, so it is the ORIGIN negated.
            line = f"{indent}FOREIGN {words[1]} {microns(box[0], units)} {microns(box[1], units)} ;"
            seen.add("FOREIGN")
        elif section == "macro" and keyword == "ORIGIN":
            values = [to_units(word, units, where) for word in words[1:3]]
            if values not in ([0, 0], list(origin)):
                raise CannotRun(f"{where}: unexpected ORIGIN statement: {line.strip()}")
            continue
        elif section == "macro" and keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise CannotRun(f"{where}: unreadable SIZE statement: {line.strip()}")
            output.append(f"{indent}ORIGIN {microns(origin[0], units)} {microns(origin[1], units)} ;")
            line = f"{indent}SIZE {microns(width, units)} BY {microns(height, units)} ;"
            seen.add("SIZE")
        elif section == "macro" and keyword == "PIN":
            section = "pin"
        elif section == "pin" and keyword == "RECT":
            rect = tuple(to_units(word, units, where) for word in words[1:5])
            if len(words) != 6 or words[5] != ";":
                raise CannotRun(f"{where}: unreadable pin shape: {line.strip()}")
            if not inside_die(rect, box, notch):
                raise CannotRun(f"{where}: pin shape {line.strip()} lies outside the die")
        elif section == "pin" and keyword in ("POLYGON", "PATH", "VIA"):
            raise CannotRun(f"{where}: pin geometry other than RECT: {line.strip()}")
        elif section == "pin" and keyword == "END" and len(words) == 2:
            section = "macro"
        elif section == "macro" and keyword == "OBS":
            section = "obstruction"
        elif section == "obstruction" and keyword == "RECT":
            if len(words) != 6 or words[5] != ";":
                raise CannotRun(f"{where}: unreadable obstruction: {line.strip()}")
            rect = tuple(to_units(word, units, where) for word in words[1:5])
            if rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]:
                for piece in pieces:
                    output.append(f"{indent}RECT  {' '.join(microns(value, units) for value in piece)} ;")
                replaced += 1
                continue
            if not inside_die(rect, box, notch):
                raise CannotRun(f"{where}: obstruction {line.strip()} is neither the whole box nor inside the die")
            kept += 1
        elif section == "obstruction" and keyword not in ("LAYER", "END"):
            raise CannotRun(f"{where}: obstruction geometry other than RECT: {line.strip()}")
        elif section == "obstruction" and keyword == "END":
            section = "macro"
        elif section == "macro" and keyword == "END" and words[1:] == [name]:
            section = "done"
        output.append(line)

    if section != "done":
        raise CannotRun(f"{lef_path.name} ends inside MACRO {name}")
    for statement in ("FOREIGN", "SIZE"):
        if statement not in seen:
            raise CannotRun(f"{lef_path.name} has no {statement} statement in MACRO {name}")
    summary = {"name": name, "origin": origin, "size": (width, height), "corner": box[:2],
               "pieces": pieces, "notch": notch, "replaced": replaced, "kept": kept}
    return "\n".join(output) + "\n", summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="abstract written by the flow")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="DEF of the same revision")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        design, units, points = read_die(arguments.def_path)
        text, summary = rewrite(arguments.lef, design, units, points)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        fail(str(error))
        sys.exit(1)

    def show(values):
        return " ".join(microns(value, units) for value in values)

    passed(f"die of {summary['name']}: {len(points)} corners, notch {show(summary['notch'])}")
    passed(f"ORIGIN {show(summary['origin'])}, FOREIGN {show(summary['corner'])}, SIZE {show(summary['size'])}")
    if summary["replaced"] == 0:
        fail("no obstruction covered the whole box")
    else:
        pieces = ", ".join(show(piece) for piece in summary["pieces"])
        passed(f"{summary['replaced']} whole-box obstructions split into {pieces}; {summary['kept']} kept as written")

    if failures:
        sys.exit(1)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"abstract: {arguments.output} written")


if __name__ == "__main__":
    main()
