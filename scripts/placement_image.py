# ============================================================================
# placement_image.py  Placement picture of a revision, coloured by chain and
#                     unit, with the notch and the B0 band drawn
# ============================================================================

# klayout -zz -r scripts/placement_image.py -rd def=FINAL.DEF -rd lefs=A,B,C
#   -rd band=ROWS_UM -rd out=PNG
# band is the height of the B0 band in um. The base's band is drawn inside
# its south edge, and B0's, which its outline has given up, below it.

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_support import Picture, read_def  # noqa: E402

UNITS = [
    # key, label, chain 0 colour, chain 1 colour
    ("cordic", "CORDIC", 0x1f5fbf, 0x86b4ef),
    ("predistort", "predistorter", 0x2e9e3e, 0x9fdca6),
    ("sram", "predistorter SRAM", 0x17622a, 0x5fae6a),
    ("back", "alignment, shaper, encoder", 0xd9730d, 0xf6c48a),
]
BRIDGE = ("bridge", "register bridge and core registers", 0x8e44ad)
OTHER = ("other", "control, clock tree, repair buffers", 0xbdbdbd)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name, master):
    match = re.match(r"chain_slice\[(\d)\]\.", name)
    if master == "fakeram_256x64" and match:
        return "sram", int(match.group(1))
    if match:
        chain = int(match.group(1))
        if ".lane.cordic." in name:
            return "cordic", chain
        if ".lane.predistort." in name or ".table_bank." in name:
            return "predistort", chain
        if ".chain_back." in name:
            return "back", chain
        return "other", chain
    if name.startswith(("bridge.", "core_regs.")):
        return "bridge", 0
    return "other", 0


# Flat synthesis names only the registers and the SRAMs by their module.
# Every other cell takes the unit that most of its named neighbours have,
# over signal nets of at most 24 pins, in rounds until no more are named.
# Clock nets take no part, so the clock tree stays unnamed.
def net_members(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"placement_image: no NETS section in {def_file}")
    members = []
    for entry in text[start:end].split("\n    - ")[1:]:
        head = re.split(r"\+ (?:ROUTED|USE|FIXED|COVER|NOSHIELD|SOURCE)", entry, maxsplit=1)[0]
        name = head.split(None, 1)[0]
        if "+ USE CLOCK" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        cells = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                 if inst != "PIN"]
        if 1 < len(cells) <= 24:
            members.append(cells)
    if not members:
        sys.exit(f"placement_image: no signal nets read from {def_file}")
    return members


def spread(labels, members, cells):
    neighbours = {}
    for net in members:
        for inst in net:
            neighbours.setdefault(inst, []).extend(net)
    while True:
        found = {}
        for inst in cells:
            if inst in labels:
                continue
            votes = {}
            for other in neighbours.get(inst, ()):
                if other in labels:
                    votes[labels[other]] = votes.get(labels[other], 0) + 1
            if votes:
                found[inst] = max(sorted(votes), key=votes.get)
        if not found:
            return labels
        labels.update(found)


def die_polygon(text):
    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match or not units:
        sys.exit(f"placement_image: no DIEAREA or UNITS in {def_file}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points, int(units.group(1))


def_file = globals().get("def")
if not def_file or not globals().get("out") or not globals().get("lefs") or globals().get("band") is None:
    sys.exit("placement_image: def, lefs, band and out are required")
band_um = float(band)
text = open(def_file).read()
points, def_units = die_polygon(text)

source = read_def(def_file, lefs)
top = source.top_cell()

drawing = Picture(1.0 / def_units, "placement")
picture = drawing.layout
cell = drawing.cell
layers = drawing.layers
layer = drawing.layer

placed = []
for inst in top.each_inst():
    name = inst.property(1)
    master = inst.cell.name
    if name is None or SKIPPED.match(master):
        continue
    placed.append((str(name).replace("\\", ""), master, inst.bbox()))
if not placed:
    sys.exit(f"placement_image: no named instances read from {def_file}")

# An SRAM votes for its chain's predistorter.
labels = {}
macros = {}
for name, master, _ in placed:
    unit, chain = unit_of(name, master)
    if unit == "sram":
        macros[name] = f"sram{chain}"
        labels[name] = f"predistort{chain}"
    elif unit != "other":
        labels[name] = f"{unit}{chain}" if unit != "bridge" else unit
    elif re.match(r"^(SDFH|DFF)", master) and name.startswith("chain_slice"):
        labels[name] = "other"
seeded = len(labels)
labels = spread(labels, net_members(text), [name for name, _, _ in placed])
labels.update(macros)

layer("other")
counts = {}
scale = pya.ICplxTrans(source.dbu / picture.dbu)
for name, master, box in placed:
    key = labels.get(name, "other")
    counts[key] = counts.get(key, 0) + 1
    cell.shapes(layer(key)).insert(box.transformed(scale))

# Outline, notch and band, in the DEF's units
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
cell.shapes(layer("outline")).insert(pya.Polygon([pya.Point(x, y) for x, y in points]))
if len(xs) == 3 and len(ys) == 3:
    cell.shapes(layer("notch")).insert(pya.Box(xs[1], ys[1], xs[2], ys[2]))
else:
    sys.exit(f"placement_image: the die in {def_file} is not notched at one corner")
band_dbu = round(band_um * def_units)
south = ys[0]
band_box = pya.Box(xs[0], south, xs[2], south + band_dbu) if south == 0 else pya.Box(xs[0], south - band_dbu, xs[2], south)
cell.shapes(layer("band")).insert(band_box)

# Legend to the east of the die, one swatch and label a line
step = round(4.6 * def_units)
size = round(3.0 * def_units)
x0 = xs[2] + round(6 * def_units)
y = ys[2] - size
legend = []
for key, label, colour0, colour1 in UNITS:
    legend.append((f"{key}0", f"chain 0 {label}", colour0))
    legend.append((f"{key}1", f"chain 1 {label}", colour1))
legend.append(("bridge", BRIDGE[1], BRIDGE[2]))
legend.append(("other", OTHER[1], OTHER[2]))
legend.append(("notch", "notch", 0x606060))
legend.append(("band", "B0 band", 0xd02020))
colours = {key: colour for key, _, colour in legend}
colours["outline"] = 0x000000
for key, label, colour in legend:
    cell.shapes(layer(key)).insert(pya.Box(x0, y, x0 + size, y + size))
    caption = pya.Text(f"{label} ({counts.get(key, 0)})" if key not in ("notch", "band") else label,
                       pya.Trans(x0 + size + step // 3, y + size // 2))
    caption.valign = pya.Text.VAlignCenter
    cell.shapes(layer("text")).insert(caption)
    y -= step

cell.shapes(layer("frame")).insert(pya.Box(xs[0], ys[0], x0 + round(115 * def_units), ys[2]))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "placement"
view.add_missing_layers()
for properties in view.each_layer():
    info = view.cellview(index).layout().get_info(properties.layer_index())
    key = info.name
    if key == "frame":
        properties.visible = False
        continue
    if key == "text":
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        continue
    colour = colours.get(key, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.transparent = False
    if key == "outline":
        properties.dither_pattern = 1
        properties.width = 2
    elif key in ("notch", "band"):
        properties.dither_pattern = 5
        properties.frame_color = colour
    else:
        properties.dither_pattern = 0
for config, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                      ("text-visible", "true"), ("default-text-size", "2.2"), ("text-font", "0"),
                      ("apply-text-trans", "true")):
    view.set_config(config, value)
view.max_hier()
view.zoom_fit()
bounds = view.cellview(index).cell.dbbox()
width = 1200
view.save_image(out, width, int(width * bounds.height() / bounds.width()))
print(f"placement_image: {len(placed)} instances, {seeded} named by module, "
      f"{len(placed) - counts.get('other', 0)} in units, to {out}")
