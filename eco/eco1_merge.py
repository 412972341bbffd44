# ============================================================================
# eco1_merge.py  Routed ECO block held against the patched one
# ============================================================================

# Run under openroad -python. The route session reads the patched block from
# DEF, which carries neither the L-shaped core outline, the locked status of
# the taps nor the global supply connections. The routed block gets them
# back from the patched database, and is then compared with it: the same
# cells in the same places, the same pins, rows, blockages, rules, layer
# resistances and connections, and the same wires on every net that the ECO
# did not touch. Any other difference fails the stage.

import argparse
import sys
from pathlib import Path

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def points(polygon):
    return [(point.getX(), point.getY()) for point in polygon.getPoints()]


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    shapes = []
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), *shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


def connections(net):
    rule = net.getNonDefaultRule()
    return (net.getSigType(), rule.getName() if rule else None,
            sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()),
            sorted(bterm.getName() for bterm in net.getBTerms()))


def pins(block):
    return {bterm.getName(): sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                    for pin in bterm.getBPins() for box in pin.getBoxes())
            for bterm in block.getBTerms()}


def special_boxes(block):
    return {net.getName(): sum(len(wire.getWires()) for wire in net.getSWires())
            for net in block.getNets() if net.isSpecial()}


def layer_values(database):
    tech = database.getTech()
    layers = {layer.getName(): (layer.getResistance(), layer.getCapacitance(), layer.getEdgeCapacitance())
              for layer in tech.getLayers()}
    vias = {via.getName(): via.getResistance() for via in tech.getVias()}
    return layers, vias


def global_connects(block):
    return sorted((rule.getNet().getName(), rule.getInstPattern(), rule.getPinPattern())
                  for rule in block.getGlobalConnects())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    touched = set(Path(arguments.touched).read_text().split())
    patched_database, patched = load(arguments.patched)
    routed_database, routed = load(arguments.routed)

    # Restore
    routed.setCoreArea(patched.getCoreAreaPolygon())
    if not routed.getGlobalConnects():
        for rule in patched.getGlobalConnects():
            odb.dbGlobalConnect_create(routed.findNet(rule.getNet().getName()), None,
                                       rule.getInstPattern(), rule.getPinPattern())
    patched_instances = instances(patched)
    for inst in routed.getInsts():
        status = patched_instances.get(inst.getName(), (None, None, None, None))[3]
        if status and status != inst.getPlacementStatus():
            inst.setPlacementStatus(status)

    # Compare
    differences = []
    for what, before, after in (
            ("die outline", points(patched.getDieAreaPolygon()), points(routed.getDieAreaPolygon())),
            ("core outline", points(patched.getCoreAreaPolygon()), points(routed.getCoreAreaPolygon())),
            ("rows", len(patched.getRows()), len(routed.getRows())),
            ("track grids", len(patched.getTrackGrids()), len(routed.getTrackGrids())),
            ("blockages", len(patched.getBlockages()), len(routed.getBlockages())),
            ("obstructions", len(patched.getObstructions()), len(routed.getObstructions())),
            ("non-default rules", sorted(rule.getName() for rule in patched.getNonDefaultRules()),
             sorted(rule.getName() for rule in routed.getNonDefaultRules())),
            ("pins", pins(patched), pins(routed)),
            ("layer resistance and capacitance", layer_values(patched_database), layer_values(routed_database)),
            ("global connections", global_connects(patched), global_connects(routed)),
            ("special wires", special_boxes(patched), special_boxes(routed))):
        if before != after:
            differences.append(f"{what} differ")
    routed_instances = instances(routed)
    for name in sorted(set(patched_instances) | set(routed_instances)):
        if patched_instances.get(name) != routed_instances.get(name):
            differences.append(f"instance {name}: {patched_instances.get(name)} against {routed_instances.get(name)}")
    patched_nets = {net.getName(): net for net in patched.getNets()}
    routed_nets = {net.getName(): net for net in routed.getNets()}
    kept = 0
    for name in sorted(set(patched_nets) | set(routed_nets)):
        if name not in patched_nets or name not in routed_nets:
            differences.append(f"net {name} is in one block only")
            continue
        before, after = patched_nets[name], routed_nets[name]
        if connections(before) != connections(after):
            differences.append(f"net {name} is connected differently")
        if before.isSpecial():
            continue
        if name in touched:
            if after.getWire() is None:
                differences.append(f"touched net {name} has no wire")
        elif wire_shapes(before) != wire_shapes(after):
            differences.append(f"net {name} has other wires")
        else:
            kept += 1

    for line in differences[:50]:
        print(f"FAIL {line}")
    if differences:
        print(f"FAIL merge: {len(differences)} differences between the patched and the routed block")
        return 1
    odb.write_db(routed_database, arguments.output)
    print(f"merge: {len(routed_instances)} instances and {len(patched_nets)} nets as patched, "
          f"{kept} nets with their wires unchanged, {len(touched)} touched nets routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
