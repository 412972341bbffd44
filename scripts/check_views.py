#!/usr/bin/env python3
# ============================================================================
# check_views.py  Read back the hand-off views of one revision
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from check_support import fail, failures, passed

CELL = "loach_ptm"
OUTPUT_LOAD = 10.0
NAMED_ARC = ("clk_core", "dac_ch0_therm0[0]")
FLAT_TOLERANCE = 5.0
OUTPUT_CAPACITANCE = 1.0
MODES = {"func": "0", "shift": "1"}
PIN_HEADER = "name,direction,use,layer,edge,x_um,y_um"
PIN_EDGES = {"west", "north", "notch upright", "notch level", "east", "south", "area"}
COORDINATE_TOLERANCE = 0.0005


# ----------------------------------------------------------------------------
# Ports of the view
# ----------------------------------------------------------------------------

def read_ports(text):
    widths = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        start = re.search(r"bit_from : (\d+);", body)
        end = re.search(r"bit_to : (\d+);", body)
        if start and end:
            widths[name] = (int(start.group(1)), int(end.group(1)))

    cell = re.search(r'cell \("?%s"?\) \{' % CELL, text)
    if not cell:
        return None
    ports = []
    body = text[cell.end():]
    for match in re.finditer(r'^    (pin|bus)\("([^"\[]+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);',
                             body, re.M):
        kind, name, bus_type, direction = match.groups()
        if kind == "bus" and bus_type not in widths:
            return None
        ports.append((name, direction, widths.get(bus_type) if kind == "bus" else None))
    return ports


def write_wrapper(ports, path):
    lines = [f"module {CELL}_view ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {CELL} block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Arcs timed by OpenSTA
# ----------------------------------------------------------------------------

STA_SCRIPT = """\
read_liberty {library}
read_verilog {wrapper}
link_design {cell}_view
set_load {load} [all_outputs]
foreach pin [get_pins block/*] {{
  if {{[get_property $pin direction] eq "input"}} {{
    report_edges -from $pin
  }}
}}
puts "arcs reported"
"""


def timed_arcs(library, work):
    text = library.read_text()
    ports = read_ports(text)
    if not ports:
        fail(f"{library.name}: no cell {CELL} with readable ports")
        return None
    wrapper = work / f"{library.stem}_view.v"
    write_wrapper(ports, wrapper)
    script = STA_SCRIPT.format(library=library.resolve(), wrapper=wrapper, cell=CELL, load=OUTPUT_LOAD)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit"], input=script,
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (work / f"{library.stem}_sta.log").write_text(output)
    errors = [line for line in output.splitlines() if re.match(r"(Error|Warning)\b", line)]
    if result.returncode != 0 or errors or "arcs reported" not in output:
        fail(f"{library.name}: OpenSTA did not read it cleanly ({result.returncode}): {' | '.join(errors[:3])}")
        return None

    arcs = {}
    current = None
    for line in output.splitlines():
        header = re.match(r"^(\S+) -> (\S+) (.+)$", line)
        value = re.match(r"^\s+([\^v]) -> ([\^v]) (-?[\d.]+):(-?[\d.]+)$", line)
        if header:
            current = header.groups()
            arcs.setdefault(current, {})
        elif value and current:
            arcs[current][value.group(1) + value.group(2)] = float(value.group(4))
        elif line.strip() and not line.startswith(("OpenSTA", "License", "This", "under", "arcs reported")):
            fail(f"{library.name}: unparsed line from OpenSTA: {line}")
    empty = [arc for arc, values in arcs.items() if not values]
    if empty:
        fail(f"{library.name}: {len(empty)} arcs without a delay, such as {' '.join(empty[0])}")
    passed(f"{library.name}: {len(ports)} ports, {len(arcs)} arcs read back")
    return arcs


# ----------------------------------------------------------------------------
# Output pins
# ----------------------------------------------------------------------------

# write_timing_model gives an output pin the capacitance of its port net
# inside the block, whose wire its arcs already include. A parent counts it
# again as load, so a long port net makes the view slower than flat timing.
def check_output_capacitance(library):
    found = re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([\d.]+);',
                       library.read_text())
    if not found:
        fail(f"{library.name}: no output pin with a capacitance")
        return
    worst = max(found, key=lambda item: float(item[1]))
    over = [name for name, value in found if float(value) > OUTPUT_CAPACITANCE]
    if over:
        fail(f"{library.name}: {len(over)} of {len(found)} outputs carry over {OUTPUT_CAPACITANCE:g} fF,"
             f" such as {worst[0]} at {float(worst[1]):.2f} fF")
    else:
        passed(f"{library.name}: all {len(found)} outputs at most {float(worst[1]):.2f} fF ({worst[0]})")


# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

def group_of(port):
    return re.sub(r"\[\d+\]$", "", port).rstrip("0123456789")


def transitions(arcs):
    return {(*arc, transition) for arc, values in arcs.items() for transition in values}


def summary(corner, arcs):
    clock_to_output = {}
    checks = {}
    for (source, port, role), values in arcs.items():
        key = (source, group_of(port))
        if role == "Reg Clk to Q":
            clock_to_output.setdefault(key, []).append(max(values.values()))
        elif role in ("setup", "hold"):
            checks.setdefault((source, group_of(port), role), []).append(max(values.values()))
    for (source, group), values in sorted(clock_to_output.items()):
        print(f"     {corner:<3} {source:<9} -> {group:<16} clock to output  {min(values):8.1f} to {max(values):8.1f} ps"
              f"  ({len(values)} arcs)")
    for (source, group, role), values in sorted(checks.items()):
        print(f"     {corner:<3} {source:<9} -> {group:<16} {role:<5} worst       {max(values):8.1f} ps  ({len(values)} arcs)")


def compare_flat(corner, arcs, report):
    if not report.is_file():
        fail(f"{report} is missing")
        return
    found = re.search(r"^flat clock to output\s+(\S+) (-?[\d.]+)$", report.read_text(), re.M)
    if not found:
        fail(f"{report} holds no flat clock to output")
        return
    port, flat = found.group(1), float(found.group(2))
    arc = ("clk_core", port, "Reg Clk to Q")
    if arc not in arcs:
        fail(f"{corner} has no arc clk_core -> {port}")
        return
    view = max(arcs[arc].values())
    if abs(view - flat) > FLAT_TOLERANCE:
        fail(f"{corner} clk_core -> {port}: view {view:.1f} ps, flat {flat:.1f} ps")
    else:
        passed(f"{corner} clk_core -> {port}: view {view:.1f} ps, flat {flat:.1f} ps")


# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

def uncommented(path):
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def check_modes(views, final_sdc):
    for mode, scan_enable in MODES.items():
        path = views / f"{CELL}_{mode}.sdc"
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        lines = uncommented(path)
        sourced = [line for line in lines if line.startswith("source ")]
        clocks = [name for name in ("clk_core", "clk_reg")
                  if not any(line.startswith(f"create_clock -name {name} ") for line in lines)]
        case = f"set_case_analysis {scan_enable} [get_ports {{scan_en}}]"
        if sourced:
            fail(f"{path.name} sources another file: {sourced[0]}")
        elif clocks:
            fail(f"{path.name} creates no clock {clocks[0]}")
        elif case not in lines:
            fail(f"{path.name} does not hold scan_en at {scan_enable}")
        else:
            passed(f"{path.name}: {len(lines)} commands, scan_en at {scan_enable}")

    if final_sdc is None:
        return
    func = views / f"{CELL}_func.sdc"
    if not final_sdc.is_file():
        fail(f"{final_sdc} is missing")
    elif func.is_file():
        written, signed = uncommented(func), uncommented(final_sdc)
        if written == signed:
            passed(f"{func.name} equals the routed database's own {final_sdc.name}")
        else:
            index = next((i for i, (a, b) in enumerate(zip(written, signed)) if a != b), min(len(written), len(signed)))
            fail(f"{func.name} differs from {final_sdc.name} at command {index + 1}")


# ----------------------------------------------------------------------------
# Abstract and pin list
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"origin": (0.0, 0.0), "size": None, "pins": {}}
    pin = None
    obstruction = False
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if obstruction:
            obstruction = words[0] != "END"
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1].lower()
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise ValueError(f"{path.name} line {number}: a shape without a layer")
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and pin is not None and len(words) > 1:
            pin = None
            layer = None
    if macro["size"] is None:
        raise ValueError(f"{path.name} has no SIZE")
    return macro


def read_pin_list(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != PIN_HEADER:
        raise ValueError(f"{path.name} does not start with the header {PIN_HEADER}")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 7 or fields[4] not in PIN_EDGES:
            raise ValueError(f"{path.name} line {number} is not a pin: {line}")
        name, direction, use, layer, edge, x, y = fields
        pins.append({"name": name, "direction": direction, "use": use, "layer": layer, "edge": edge,
                     "x": float(x), "y": float(y)})
    return pins


# A pin on a side of the outline must lie on that side of the abstract's box.
# The pin list and the LEF shapes are in database coordinates, and the
# shape is moved by ORIGIN into the box's own frame before this test.
def on_side(edge, shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    sides = {"west": x0, "south": y0, "east": x1 - width, "north": y1 - height}
    return abs(sides[edge]) <= COORDINATE_TOLERANCE


def check_pins(views, same_pins):
    path = views / f"{CELL}_pins.csv"
    lef_path = views / f"{CELL}.lef"
    for needed in (path, lef_path):
        if not needed.is_file():
            fail(f"{needed} is missing")
            return
    try:
        pins = read_pin_list(path)
        macro = read_lef(lef_path)
    except ValueError as error:
        fail(str(error))
        return

    listed = {pin["name"] for pin in pins}
    abstract = set(macro["pins"])
    if listed != abstract:
        only_list = sorted(listed - abstract)
        only_lef = sorted(abstract - listed)
        fail(f"{path.name} and {lef_path.name} differ in pin names: {len(only_list)} only in the list"
             f"{' such as ' + only_list[0] if only_list else ''}, {len(only_lef)} only in the abstract"
             f"{' such as ' + only_lef[0] if only_lef else ''}")

    origin_x, origin_y = macro["origin"]
    misses = []
    for pin in pins:
        lef_pin = macro["pins"].get(pin["name"])
        if lef_pin is None:
            continue
        if pin["direction"] != lef_pin["direction"]:
            misses.append(f"{pin['name']} is {pin['direction']} in the list and {lef_pin['direction']} in the abstract")
            continue
        shapes = lef_pin["shapes"]
        matching = [shape for shape in shapes if shape[0] == pin["layer"]
                    and abs((shape[1] + shape[3]) / 2 - pin["x"]) <= COORDINATE_TOLERANCE
                    and abs((shape[2] + shape[4]) / 2 - pin["y"]) <= COORDINATE_TOLERANCE]
        if not matching:
            layers = sorted({shape[0] for shape in shapes})
            misses.append(f"{pin['name']} on {pin['layer']} at {pin['x']:g},{pin['y']:g} has no such shape in the"
                          f" abstract, which has it on {' '.join(layers) or 'no layer'}")
            continue
        layer, x0, y0, x1, y1 = matching[0]
        placed = (layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
        if pin["edge"] in ("west", "east", "north", "south") and not on_side(pin["edge"], placed, macro["size"]):
            width, height = macro["size"]
            misses.append(f"{pin['name']} is a {pin['edge']} pin but lies off that side of the abstract's"
                          f" {width:g} x {height:g} um box")
    if misses:
        fail(f"{len(misses)} pins disagree with {lef_path.name}, such as {misses[0]}")
    elif listed == abstract:
        signal = sum(1 for pin in pins if pin["use"] == "signal")
        passed(f"{path.name}: {signal} signal pins and {len(pins) - signal} supply shapes agree with {lef_path.name}")

    if same_pins is not None:
        if not same_pins.is_file():
            fail(f"{same_pins} is missing")
            return
        try:
            other = {pin["name"] for pin in read_pin_list(same_pins)}
        except ValueError as error:
            fail(str(error))
            return
        if other != listed:
            fail(f"{path} and {same_pins} differ in {len(other ^ listed)} pin names,"
                 f" such as {sorted(other ^ listed)[0]}")
        else:
            passed(f"{path.parent.name} and {same_pins.parent.name} hold the same {len(listed)} pin names")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--corners", required=True, nargs="+", help="slowest first")
    parser.add_argument("--reports", type=Path, help="flat references, views_CORNER.rpt")
    parser.add_argument("--final-sdc", type=Path, help="the routed database's own functional constraints")
    parser.add_argument("--same-pins", type=Path, help="pin list of the other revision")
    arguments = parser.parse_args()

    views = {}
    with tempfile.TemporaryDirectory() as scratch:
        for corner in arguments.corners:
            library = arguments.views / f"{CELL}_{corner}.lib"
            if not library.is_file():
                fail(f"{library} is missing")
                continue
            check_output_capacitance(library)
            arcs = timed_arcs(library, Path(scratch))
            if arcs is not None:
                views[corner] = arcs

    for corner, arcs in views.items():
        summary(corner, arcs)

    read = [corner for corner in arguments.corners if corner in views]
    if len(read) == len(arguments.corners):
        first = views[read[0]]
        for corner in read[1:]:
            difference = sorted(transitions(views[corner]) ^ transitions(first))
            if difference:
                fail(f"{corner} and {read[0]} differ in {len(difference)} arcs, such as {' '.join(difference[0])}")

        for slower, faster in zip(read, read[1:]):
            outputs = [arc for arc in views[slower] if arc[2] == "Reg Clk to Q" and arc in views[faster]]
            misses = [arc for arc in outputs
                      if max(views[faster][arc].values()) >= max(views[slower][arc].values())]
            if not outputs:
                fail(f"{slower} and {faster} share no clock-to-output arc")
            elif misses:
                source, port, _ = misses[0]
                fail(f"{faster} is not faster than {slower} on {len(misses)} of {len(outputs)} clock-to-output arcs,"
                     f" such as {source} -> {port}: {max(views[faster][misses[0]].values()):.1f} ps against"
                     f" {max(views[slower][misses[0]].values()):.1f} ps")
            else:
                passed(f"{faster} is faster than {slower} on all {len(outputs)} clock-to-output arcs")

        named = [arc for arc in first if arc[:2] == NAMED_ARC and arc[2] == "Reg Clk to Q"]
        if named:
            figures = "  ".join(f"{corner} {max(views[corner][named[0]].values()):.1f} ps" for corner in read)
            print(f"     {NAMED_ARC[0]} -> {NAMED_ARC[1]} at {OUTPUT_LOAD:g} fF: {figures}")

    if arguments.reports:
        for corner in read:
            compare_flat(corner, views[corner], arguments.reports / f"views_{corner}.rpt")

    check_modes(arguments.views, arguments.final_sdc)
    check_pins(arguments.views, arguments.same_pins)

    if failures:
        print(f"views: {len(failures)} failures")
        sys.exit(1)
    print("views: all checks passed")


if __name__ == "__main__":
    main()
