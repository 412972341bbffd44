# ============================================================================
# check_floorplan.py  Floorplan, pin, macro and scan rules of a placement
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION = 0.515
UTILIZATION_TOLERANCE = 0.005
BAND_SHARE = 0.08
BAND_TOLERANCE = 0.0005
ROW_HEIGHT = 0.27
BAND_MARGIN = 2.0
EAST_STRIP = 12.0
CHANNEL = (4.0, 6.0)
FROZEN_OUTLINE = (208.332, 129.600)
FROZEN_BAND_ROWS = 20
PAIR_ORIENTATIONS = {0: ("MY", "R0"), 1: ("R180", "MX")}
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
LIMITS = Path("signoff/loach_ptm.limits.toml")
SESSION = Path("flow/session.tcl")

failures = []
pending = set()


def fail(message, key=None):
    if key in pending:
        print(f"OPEN {message} (listed as {key} in signoff/pending)")
        return
    failures.append(message)
    print(f"FAIL {message}")


def read_pending(path):
    if not Path(path).is_file():
        raise SystemExit(f"cannot read {path}")
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])


def passed(message):
    print(f"ok   {message}")


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"{path} holds no design")
    return database.getChip().getBlock()


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def points_of(polygon, unit):
    return [(point.getX() / unit, point.getY() / unit) for point in polygon.getPoints()]


def box_of(box, unit):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def cell_area(block, unit):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master):
            continue
        area += master.getWidth() * master.getHeight() / unit ** 2
    return area


def srams(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", inst.getName())])


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(block, unit):
    die = points_of(block.getDieAreaPolygon(), unit)
    core = points_of(block.getCoreAreaPolygon(), unit)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) < 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"die is not a rectangle with one corner notched: {die}")
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (xs[2], ys[2]) in die:
        fail("the northeast corner of the die is not notched")
    if abs(notch_x - width / 2) > 0.01 or abs(notch_y - height / 2) > 0.01:
        fail(f"notch corner ({notch_x}, {notch_y}) is not at the middle of the {width} x {height} outline")
    elif abs(width - FROZEN_OUTLINE[0]) > 0.0005 or abs(height - FROZEN_OUTLINE[1]) > 0.0005:
        fail(f"outline {width:.3f} x {height:.3f} um, frozen at {FROZEN_OUTLINE[0]:.3f} x {FROZEN_OUTLINE[1]:.3f} um")
    else:
        passed(f"outline {width:.3f} x {height:.3f} um as frozen, northeast quarter notched")
    core_x = sorted({x for x, _ in core})
    core_y = sorted({y for _, y in core})
    return {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
            "core_area": polygon_area(core), "core_south": core_y[0],
            "core_width": core_x[-1] - core_x[0]}


def check_utilization(block, unit, outline):
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit ** 2
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    free = outline["core_area"] - macros
    cells = cell_area(block, unit)
    utilization = cells / free
    text = f"utilization {100 * utilization:.2f}% (cells {cells:.1f} um2 over free {free:.1f} um2)"
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"{text}, target {100 * UTILIZATION:.1f}%", "floorplan_utilization")
    else:
        passed(text)
    band_rows = FROZEN_BAND_ROWS
    band = band_rows * ROW_HEIGHT * outline["core_width"]
    text = (f"B0 band {band_rows} rows ({band_rows * ROW_HEIGHT:.2f} um), {100 * band / free:.2f}% of the "
            f"free area, B0 utilization {100 * cells / (free - band):.2f}%")
    if abs(band / free - BAND_SHARE) > BAND_TOLERANCE:
        fail(f"{text}, target {100 * BAND_SHARE:.0f}%")
    else:
        passed(text)
    return band_rows * ROW_HEIGHT


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(block, unit, outline, band):
    keepout = outline["core_south"] + band + BAND_MARGIN
    east_limit = outline["width"] - EAST_STRIP
    placed = srams(block)
    if len(placed) != 8:
        fail(f"{len(placed)} fakeram_256x64 instances, expected 8")
        return
    before = len(failures)
    for inst in placed:
        name = inst.getName()
        x0, y0, x1, y1 = box_of(inst.getBBox(), unit)
        if not inst.isPlaced():
            fail(f"{name} is not placed")
        if y0 < keepout:
            fail(f"{name} lies within the B0 band and margin ({y0:.2f} < {keepout:.2f} um)")
        if x1 > east_limit:
            fail(f"{name} reaches into the east strip ({x1:.2f} > {east_limit:.2f} um)")
    for index in range(0, 8, 2):
        bank_a, bank_b = placed[index], placed[index + 1]
        expected = PAIR_ORIENTATIONS[index // 4]
        if (bank_a.getOrient(), bank_b.getOrient()) != expected:
            fail(f"lane pair {bank_a.getName()} / {bank_b.getName()} has orientations "
                 f"{bank_a.getOrient()} / {bank_b.getOrient()}, expected {expected[0]} / {expected[1]}")
            continue
        a = box_of(bank_a.getBBox(), unit)
        b = box_of(bank_b.getBBox(), unit)
        channel = b[0] - a[2]
        if not CHANNEL[0] <= channel <= CHANNEL[1] or abs(a[1] - b[1]) > 0.001:
            fail(f"lane pair {bank_a.getName()} / {bank_b.getName()} does not face across a "
                 f"pin channel ({channel:.2f} um wide, bottoms {a[1]:.2f} and {b[1]:.2f})")
    if len(failures) == before:
        passed(f"8 SRAMs in facing pairs, clear of the B0 band + {BAND_MARGIN} um and the "
               f"{EAST_STRIP} um east strip")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_edge(box, outline):
    x0, y0, x1, y1 = box
    width, height = outline["width"], outline["height"]
    notch_x, notch_y = outline["notch_x"], outline["notch_y"]
    if abs(x0) < 1e-6:
        return "west"
    if abs(x1 - width) < 1e-6 and y1 <= notch_y + 1e-6:
        return "east"
    if abs(x1 - notch_x) < 1e-6 and y0 >= notch_y - 1e-6:
        return "notch upright"
    if abs(y1 - notch_y) < 1e-6 and x0 >= notch_x - 1e-6:
        return "notch level"
    if abs(y0) < 1e-6:
        return "south"
    if abs(y1 - height) < 1e-6:
        return "north"
    return "inside"


def wanted_edge(name):
    for prefix, edge in (("fe_", "west"), ("dac_", "east"), ("pm_ch1_", "notch upright"),
                         ("pm_ch0_", "notch level")):
        if name.startswith(prefix):
            return edge
    return "south"


def check_pins(block, unit, outline, band):
    keepout = outline["core_south"] + band + BAND_MARGIN
    counts = {}
    misses = 0
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes or any(pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER")
                            for pin in pins):
            fail(f"pin {name} is not placed")
            misses += 1
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            edge = pin_edge(box_of(box, unit), outline)
            counts[edge] = counts.get(edge, 0) + 1
            if edge != wanted_edge(name):
                fail(f"pin {name} lies on the {edge} edge, expected {wanted_edge(name)}")
                misses += 1
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} is on {layer}, outside the signal layers")
                misses += 1
            if edge != "south" and box.yMin() / unit < keepout:
                fail(f"pin {name} lies within the B0 band and margin")
                misses += 1
    if not misses:
        passed("every pin on its edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def check_layers(block):
    misses = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is None:
                    continue
                if not supply and layer.getName() in SUPPLY_ONLY_LAYERS:
                    fail(f"signal net {net.getName()} has a special wire on {layer.getName()}")
                    misses += 1
    limits = tomllib.loads(LIMITS.read_text())
    routing = limits.get("routing", {})
    if routing.get("top_layer") != "M7" or routing.get("top_supply_layer") != "M9":
        fail(f"{LIMITS} routing layers are {routing}, expected M7 and M9")
        misses += 1
    settings = SESSION.read_text()
    if not re.search(r"^\s*set_routing_layers\s+-signal\s+M2-M7\b", settings, re.M):
        fail(f"{SESSION} does not hold signal routing to M2-M7")
        misses += 1
    supply_layers = {box.getTechLayer().getName() for net in block.getNets()
                     if net.getSigType() in ("POWER", "GROUND")
                     for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
    if not SUPPLY_ONLY_LAYERS <= supply_layers:
        fail(f"the supply grid has no straps on {sorted(SUPPLY_ONLY_LAYERS - supply_layers)}")
        misses += 1
    if not misses:
        passed("signals on M2 to M7, M8 and M9 carry the supplies alone")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def check_scan(block):
    scan = 0
    misses = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
            for pin in ("SE", "SI"):
                term = inst.findITerm(pin)
                if term is None or term.getNet() is None:
                    fail(f"scan flop {inst.getName()} has {pin} unconnected")
                    misses += 1
        elif master.startswith(("DFF", "DHL", "DLL")):
            if master.startswith("DFFASR") and "reset_sync." in inst.getName():
                continue
            fail(f"flop {inst.getName()} ({master}) is not a scan flop")
            misses += 1
    if scan == 0:
        fail("the design has no scan flop")
    elif not misses:
        passed(f"{scan} scan flops, only the reset synchronizers without scan")


def main():
    parser = argparse.ArgumentParser(description="Runs inside openroad -python.")
    parser.add_argument("--floorplan", required=True, help="database after the scan stage")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    arguments = parser.parse_args()

    read_pending(arguments.pending)

    floorplan = load(arguments.floorplan)
    placed = load(arguments.placed)
    unit = placed.getDbUnitsPerMicron()

    outline = check_outline(placed, unit)
    if outline is None:
        sys.exit(1)
    band = check_utilization(floorplan, floorplan.getDbUnitsPerMicron(), outline)
    check_macros(placed, unit, outline, band)
    check_pins(placed, unit, outline, band)
    check_layers(placed)
    check_scan(placed)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL the check could not run: {error!r}")
    sys.exit(2)
