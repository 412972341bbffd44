# ============================================================================
# eco2_patch.py  Netlist patch that adds registers, found by signatures
# ============================================================================

# Run under openroad -python. The signatures are ECO 1's (eco/eco1_patch.py).
# A register only in the resynthesised netlist is added as a scan flop and
# stitched into its clock's chain. The changed registers are then mended at
# one database net: the net whose signature equals a new net's wherever the
# new registers hold their power-up value, and whose replacement by that new
# net gives every register its new next state. The new net's cone is built
# from the resynthesised cells and every load of the old net moves to it.
# The patched netlist is simulated again before the patch is written.

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco1_patch as signed  # noqa: E402

SYNCHRONIZER = re.compile(r"first_stage|request_sync|acknowledge_sync|core_reset_sync")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_L$")

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------


def combinational_loads(cells, library):
    loads = {}
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["inputs"]:
                loads.setdefault(signed.net_key(net), []).append((name, pin))
    return loads


def fanout_cone(net, cells, library, loads):
    cone = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for name, _ in loads.get(current, ()):
            master, pins = cells[name]
            cell = library[master]
            if cell["sequential"]:
                continue
            for pin in cell["outputs"]:
                if pin in pins and signed.net_key(pins[pin]) not in cone:
                    cone.add(signed.net_key(pins[pin]))
                    queue.append(signed.net_key(pins[pin]))
    return cone


def evaluate_override(cells, library, drivers, base_value, override, cone):
    """Signatures of the nets in cone with override in place of some nets"""
    value = dict(override)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in cone:
                value[current] = base_value(current)
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = cells[name]
            cell = library[master]
            waiting = [signed.net_key(pins[input_pin]) for input_pin in cell["inputs"]
                       if input_pin in pins and signed.net_key(pins[input_pin]) not in value]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {input_pin: value[signed.net_key(pins[input_pin])]
                      for input_pin in cell["inputs"] if input_pin in pins}
            value[current] = cell["outputs"][pin](inputs)
            stack.pop()
        return value[net]

    return evaluate


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, inverted, name = line.split()
        chains.setdefault(int(chain), []).append([int(position), int(inverted), name])
    return chains


def write_chains(path, chains):
    lines = [f"{'# chain':<6} {'position':<9} {'inverted':<9} flop or port"]
    for chain in sorted(chains):
        for position, inverted, name in chains[chain]:
            lines.append(f"{chain:<7d} {position:<9d} {inverted:<9d} {name}")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Held wires over new cells
# ----------------------------------------------------------------------------

def cell_shapes(master, x, y, orientation):
    """The pin and obstruction rectangles of a master placed with its box's
    lower left corner at (x, y), per layer name."""
    width, height = master.getWidth(), master.getHeight()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    shapes = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None:
            sys.exit(f"{master.getName()}: a shape without a layer")
        xs, ys = [box.xMin(), box.xMax()], [box.yMin(), box.yMax()]
        if orientation in ("MY", "R180"):
            xs = [width - value for value in xs]
        if orientation in ("MX", "R180"):
            ys = [height - value for value in ys]
        if orientation not in ("R0", "MX", "MY", "R180"):
            sys.exit(f"{master.getName()}: orientation {orientation} is not handled")
        shapes.append((layer.getName(), x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
    return shapes


def wire_pieces(shape):
    """The rectangles of one wire path shape per layer name: a segment's own
    rectangle, or each layer rectangle of a via."""
    if not shape.isVia():
        return [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
    via = shape.getTechVia() or shape.getVia()
    outline = via.getBBox()
    dx, dy = shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()
    return [(box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
            for box in via.getBoxes() if box.getTechLayer() is not None]


def held_crossings(block, placements, rerouted):
    """Nets that keep their wires through the ECO route (not in rerouted) and
    have a wire or via rectangle on a layer of a new cell's pins or
    obstructions that overlaps it or comes closer than that layer's minimum
    spacing. The ECO route holds such wires, and the new cell would short or
    crowd them, so they are rerouted with the touched nets."""
    tech = block.getDataBase().getTech()
    spacing = {layer.getName(): layer.getSpacing() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    shapes = []
    for instance, master_name, x, y, orientation in placements:
        master = block.getDataBase().findMaster(master_name)
        for layer, x0, y0, x1, y1 in cell_shapes(master, x, y, orientation):
            margin = spacing.get(layer, 0)
            shapes.append((instance, layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    if not shapes:
        sys.exit("no shape of a new cell found")
    region = (min(s[2] for s in shapes), min(s[3] for s in shapes), max(s[4] for s in shapes), max(s[5] for s in shapes))
    crossings = {}
    scanned = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in rerouted:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                scanned += 1
                shape = piece.shape
                if (shape.xMax() <= region[0] or shape.xMin() >= region[2]
                        or shape.yMax() <= region[1] or shape.yMin() >= region[3]):
                    continue
                for layer, x0, y0, x1, y1 in wire_pieces(shape):
                    for instance, cell_layer, c0, d0, c1, d1 in shapes:
                        if layer == cell_layer and x0 < c1 and x1 > c0 and y0 < d1 and y1 > d0:
                            crossings.setdefault(net.getName(), set()).add((instance, layer))
    if scanned == 0:
        sys.exit("no routed wire found in the database")
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="the start's scan chain record")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--expect-new", type=int, required=True)
    arguments = parser.parse_args()

    library = signed.liberty_cells(arguments.liberty)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    macro_pins = {}
    macro_outputs = {}
    for master in {inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}:
        macro_pins[master.getName()] = {re.sub(r"\[\d+\]$", "", mterm.getName()) for mterm in master.getMTerms()}
        macro_outputs[master.getName()] = {re.sub(r"\[\d+\]$", "", mterm.getName()) for mterm in master.getMTerms()
                                           if mterm.getIoType() == "OUTPUT"}

    old_cells, old_ports = signed.database_netlist(block)
    new_cells, new_ports = signed.verilog_netlist(arguments.netlist, macro_pins)
    old_evaluate, old_drivers = signed.signatures(old_cells, old_ports, library, macro_outputs)
    new_evaluate, new_drivers = signed.signatures(new_cells, new_ports, library, macro_outputs)
    old_states = signed.next_states(old_cells, old_evaluate, library)
    new_states = signed.next_states(new_cells, new_evaluate, library)

    # Registers
    only_old = sorted(set(old_states) - set(new_states))
    only_new = sorted(set(new_states) - set(old_states))
    changed = sorted(name for name in new_states if name in old_states and old_states[name][2] != new_states[name][2])
    print(f"registers: {len(old_states) - len(only_old)} matched, {len(only_old)} only in the database, "
          f"{len(only_new)} only in the netlist, {len(changed)} changed")
    for name in only_new:
        print(f"new register: {name}")
    if only_old:
        sys.exit(f"registers only in the database: {only_old[:10]}")
    if len(only_new) != arguments.expect_new:
        sys.exit(f"{len(only_new)} new registers, {arguments.expect_new} expected")
    if not changed:
        sys.exit("no register has changed")

    commands = []
    new_instances = []
    counter = {"cell": 0, "net": 0}

    def fresh(kind):
        name = f"{arguments.prefix}_{kind}_{counter[kind]}"
        counter[kind] += 1
        return name

    # New registers, as scan twins of the resynthesised flops
    new_registers = {}
    leaf_nets = {}
    for register in only_new:
        instance, _, _ = new_states[register]
        master, pins = new_cells[instance]
        drive = SCAN_TWIN.match(master)
        if not drive:
            sys.exit(f"new register {register} is a {master}, which has no scan twin here")
        twin = f"SDFHx{drive.group(1)}_ASAP7_75t_L"
        output = fresh("net")
        commands.append(f"new_cell {{{instance}}} {twin}")
        commands.append(f"new_net {output}")
        commands.append(f"connect {output} {{{instance}}} QN")
        leaf_nets[signed.leaf_signature(f"leaf {register} QN")] = output
        new_registers[register] = {"instance": instance, "master": twin, "output": output}

    # Nets of the database by signature, clock nets aside; driven nets first,
    # so that a port's buffer is taken before the port
    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    old_signature = {}
    for net in sorted(old_drivers):
        if net not in clock_nets:
            old_signature[net] = old_evaluate(net)
    for net in old_ports:
        old_signature.setdefault(signed.net_key(net), old_evaluate(signed.net_key(net)))

    # Patterns at which every new register holds its power-up value: a flop
    # cleared at power-up has QN high
    neutral = signed.MASK
    for register in only_new:
        neutral &= signed.leaf_signature(f"leaf {register} QN")

    # New nets in the changed registers' cones
    new_cone_nets = set()
    queue = [new_states[name][1] for name in changed]
    while queue:
        net = queue.pop()
        if net in new_cone_nets or net not in new_drivers:
            continue
        new_cone_nets.add(net)
        name, _ = new_drivers[net]
        master, pins = new_cells[name]
        cell = library.get(master)
        if cell is None or cell["sequential"]:
            continue
        queue.extend(signed.net_key(pins[pin]) for pin in cell["inputs"] if pin in pins)

    def combinational(cells, drivers, net):
        cell = library.get(cells[drivers[net][0]][0])
        return cell is not None and not cell["sequential"]

    known = set(old_signature.values())
    new_nets = sorted(net for net in new_cone_nets if new_evaluate(net) not in known
                      and combinational(new_cells, new_drivers, net))

    # Old nets in the changed registers' cones, nearest the registers first
    old_loads = combinational_loads(old_cells, library)
    old_cone = []
    seen = set()
    queue = [old_states[name][1] for name in changed]
    while queue:
        net = queue.pop(0)
        if net in seen or net not in old_drivers or net in clock_nets:
            continue
        seen.add(net)
        old_cone.append(net)
        name, _ = old_drivers[net]
        master, pins = old_cells[name]
        if library.get(master) is None or library[master]["sequential"]:
            continue
        queue.extend(signed.net_key(pins[pin]) for pin in library[master]["inputs"] if pin in pins)
    port_nets = {bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet() is not None}

    # Candidate cuts: an old net equal to a new net where the new registers
    # are neutral. Each is tried on the cone that it drives.
    new_signature = {net: new_evaluate(net) for net in new_nets}
    registers_by_d = {}
    for name, (instance, d_net, _) in old_states.items():
        registers_by_d.setdefault(d_net, []).append(name)
    cut = None
    tried = 0
    for old_net in old_cone:
        if old_net in port_nets:
            continue
        signature = old_signature.get(old_net)
        matches = [net for net in new_nets if (new_signature[net] ^ signature) & neutral == 0]
        if not matches:
            continue
        cone = fanout_cone(old_net, old_cells, library, old_loads)
        touched_registers = sorted(name for net in cone for name in registers_by_d.get(net, ()))
        if not set(changed) <= set(touched_registers):
            continue
        for new_net in matches:
            tried += 1
            evaluate = evaluate_override(old_cells, library, old_drivers, old_evaluate,
                                         {old_net: new_signature[new_net]}, cone)
            if all(evaluate(old_states[name][1]) == new_states[name][2] for name in touched_registers):
                cut = (old_net, new_net, cone, touched_registers)
                break
        if cut:
            break
    if cut is None:
        sys.exit(f"no single net mends every changed register ({tried} cuts tried)")
    old_net, new_net, cone, touched_registers = cut
    print(f"cut: database net {old_net} takes the function of netlist net {new_net}, "
          f"{len(touched_registers)} registers in its cone, {tried} cuts tried")

    # The new net's cone, from the resynthesised cells. A node is taken from
    # a database net outside the cut's cone where one has its signature, and
    # the cut net itself stands for its own signature.
    by_signature = {}
    for net, signature in old_signature.items():
        if net not in cone:
            by_signature.setdefault(signature, net)
    by_signature[old_signature[old_net]] = old_net
    by_signature.update(leaf_nets)
    made = {}
    cone_inputs = set()

    def realise(net):
        signature = new_evaluate(net)
        if signature in by_signature:
            cone_inputs.add(by_signature[signature])
            return by_signature[signature]
        if net in made:
            return made[net]
        if net not in new_drivers:
            sys.exit(f"net {net} of the new netlist has no driver")
        name, pin = new_drivers[net]
        master, pins = new_cells[name]
        if library[master]["sequential"]:
            sys.exit(f"the new cone reaches {name}, a register with no match")
        inputs = {input_pin: realise(signed.net_key(pins[input_pin])) for input_pin in library[master]["inputs"]}
        instance = fresh("cell")
        output = fresh("net")
        commands.append(f"new_cell {instance} {master}")
        commands.append(f"new_net {output}")
        commands.append(f"connect {output} {instance} {pin}")
        for input_pin, input_net in inputs.items():
            commands.append(f"connect {{{input_net}}} {instance} {input_pin}")
        new_instances.append((instance, master, [output] + list(inputs.values())))
        made_pins[instance] = (pin, list(inputs))
        made[net] = output
        return output

    made_pins = {}
    # The cut climbs through buffers to the net that computes its function,
    # and every load of that net moves to the new cone. A cut below a repair
    # buffer would leave the buffer's other branches, which random patterns
    # can miss where they meet a rare address decode, on the old function.
    moved_from = old_net
    while True:
        driver_name, _ = old_drivers[moved_from]
        driver_master, driver_pins = old_cells[driver_name]
        driver_cell = library[driver_master]
        if len(driver_cell["inputs"]) != 1:
            break
        buffer_input = signed.net_key(driver_pins[driver_cell["inputs"][0]])
        if buffer_input not in old_drivers or old_evaluate(buffer_input) != old_signature[old_net]:
            break
        moved_from = buffer_input
    if moved_from != old_net:
        cone = fanout_cone(moved_from, old_cells, library, old_loads)
        for net, signature in old_signature.items():
            if by_signature.get(signature) in cone:
                del by_signature[signature]
        for net, signature in old_signature.items():
            if net not in cone:
                by_signature.setdefault(signature, net)
        by_signature[old_signature[old_net]] = moved_from
        by_signature.update(leaf_nets)
    cut_output = realise(new_net)
    moved = sorted(old_loads.get(moved_from, ()))
    for name, pin in moved:
        commands.append(f"disconnect {{{name}}} {pin}")
        commands.append(f"connect {{{cut_output}}} {{{name}}} {pin}")

    # Next states of the new registers
    for register, entry in new_registers.items():
        _, d_net, _ = new_states[register]
        entry["d"] = realise(d_net)
        commands.append(f"connect {{{entry['d']}}} {{{entry['instance']}}} D")

    # Cells left without a load, swept back from the cut net
    loads = {}
    for name, (master, pins) in old_cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            if cell is None or pin not in cell["outputs"]:
                loads.setdefault(net, set()).add((name, pin))
    for name, pin in moved:
        loads[moved_from].discard((name, pin))
    for instance, _, nets in new_instances:
        for net in nets[1:]:
            loads.setdefault(net, set()).add((instance, "input"))
    removed = []
    queue = [moved_from]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in port_nets or net not in old_drivers:
            continue
        name, _ = old_drivers[net]
        master, pins = old_cells[name]
        cell = library[master]
        if cell["sequential"] or name in removed:
            continue
        if any(loads.get(pins[pin]) for pin in cell["outputs"] if pin in pins):
            continue
        removed.append(name)
        for input_pin in cell["inputs"]:
            if input_pin in pins:
                loads[pins[input_pin]].discard((name, input_pin))
                queue.append(pins[input_pin])
    for name in removed:
        commands.append(f"remove_cell {{{name}}}")

    # ------------------------------------------------------------------------
    # Patched netlist, simulated again
    # ------------------------------------------------------------------------

    patched = {name: (master, dict(pins)) for name, (master, pins) in old_cells.items() if name not in removed}
    for name, pin in moved:
        patched[name][1][pin] = cut_output
    for instance, master, nets in new_instances:
        output_pin, input_pins = made_pins[instance]
        patched[instance] = (master, dict(zip([output_pin] + input_pins, nets)))
    for register, entry in new_registers.items():
        patched[entry["instance"]] = (entry["master"], {"QN": entry["output"], "D": entry["d"], "CLK": "clock"})
    patched_evaluate, _ = signed.signatures(patched, old_ports, library, macro_outputs)
    patched_states = signed.next_states(patched, patched_evaluate, library)
    wrong = sorted(name for name in new_states if patched_states.get(name, (None, None, None))[2] != new_states[name][2])
    if wrong:
        sys.exit(f"the patched netlist differs from the new one at {len(wrong)} registers: {wrong[:10]}")
    print(f"patched netlist: all {len(new_states)} registers as in the new netlist")
    for instance, master, nets in new_instances:
        print(f"new cell: {instance} {master} output {nets[0]} inputs {' '.join(nets[1:])}")
    for register, entry in new_registers.items():
        print(f"new register: {entry['instance']} {entry['master']} output {entry['output']} input {entry['d']}")
    print(f"loads moved from {moved_from} to {cut_output}: {len(moved)}")
    for name in removed:
        print(f"removed cell: {name} {old_cells[name][0]}")

    # ------------------------------------------------------------------------
    # Placement and scan
    # ------------------------------------------------------------------------

    anchors = [name for name, _ in moved]
    placed_instances = new_instances + [(entry["instance"], entry["master"], [entry["output"], entry["d"]])
                                        for entry in new_registers.values()]
    placements, fill_removed = signed.place_cells(block, placed_instances, old_drivers, anchors)
    location = {instance: (x, y) for instance, x, y, _ in placements}

    # Each new flop joins the chain of its clock before the stop where it
    # adds the least wire, after no synchronizer stage. It takes the clock
    # and scan enable nets of the nearest flop of that chain.
    chains = read_chains(arguments.chains)
    by_plain_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    touched_extra = set()
    for register, entry in new_registers.items():
        instance = entry["instance"]
        x, y = location[instance]
        chain = max(chains)
        stops = chains[chain]

        def centre(name):
            inst = by_plain_name[name]
            box = inst.getBBox()
            return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

        def point(name):
            if name.startswith("scan_out") or name.startswith("scan_in"):
                box = block.findBTerm(name).getBBox()
                return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            return centre(name)

        def distance(first, second):
            return abs(first[0] - second[0]) + abs(first[1] - second[1])

        here = (x, y)
        best = None
        for index, (_, _, name) in enumerate(stops):
            before = stops[index - 1][2] if index else f"scan_in[{chain}]"
            if SYNCHRONIZER.search(before):
                continue
            cost = distance(point(before), here) + distance(here, point(name)) - distance(point(before), point(name))
            if best is None or cost < best[0]:
                best = (cost, index)
        if best is None:
            sys.exit(f"no place on chain {chain} for {instance}")
        index = best[1]
        successor = stops[index][2]
        if successor.startswith("scan_out"):
            bterm = block.findBTerm(successor)
            sys.exit(f"{instance} would end chain {chain} at {bterm.getName()}, which this patch does not rewire")
        successor_inst = by_plain_name[successor]
        scan_net = successor_inst.findITerm("SI").getNet().getName()
        commands.append(f"connect {{{scan_net}}} {{{instance}}} SI")
        commands.append(f"disconnect {{{successor_inst.getName()}}} SI")
        commands.append(f"connect {{{entry['output']}}} {{{successor_inst.getName()}}} SI")
        nearest = min((name for _, _, name in stops if not name.startswith("scan_")),
                      key=lambda name: distance(centre(name), here))
        neighbour = by_plain_name[nearest]
        clock_net = neighbour.findITerm("CLK").getNet().getName()
        enable_net = neighbour.findITerm("SE").getNet().getName()
        commands.append(f"connect {{{clock_net}}} {{{instance}}} CLK")
        commands.append(f"connect {{{enable_net}}} {{{instance}}} SE")
        touched_extra |= {scan_net, clock_net, enable_net}
        inverted = stops[index][1]
        stops.insert(index, [stops[index][0], inverted, instance.lstrip("\\")])
        for stop in stops[index + 1:]:
            stop[0] += 1
            stop[1] ^= 1
        print(f"scan: {instance} on chain {chain} at position {index}, before {successor}, "
              f"clock {clock_net} and scan enable {enable_net} of {nearest}")
    write_chains(arguments.chains_out, chains)

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------

    changed_instances = [old_states[name][0] for name in changed]
    new_cell_names = [instance for instance, _, _ in new_instances] + [entry["instance"] for entry in new_registers.values()]
    touched = {net for _, _, nets in placed_instances for net in nets} | {moved_from, cut_output} | touched_extra \
        | {net for name in removed for net in old_cells[name][1].values()}
    masters = {instance: master for instance, master, _ in placed_instances}
    crossings = held_crossings(block, [(instance, masters[instance], x, y, orientation)
                                      for instance, x, y, orientation in placements], touched)
    for net, where in sorted(crossings.items()):
        print(f"held net rerouted: {net}, its wires over {' '.join(f'{i} {l}' for i, l in sorted(where))}")
    print(f"held nets whose wires cross new cells: {len(crossings)}")
    touched = sorted(touched | set(crossings))
    with open(arguments.patch, "w") as channel:
        channel.write("# Generated by eco/eco2_patch.py from the database and netlist below\n")
        channel.write(f"# database {arguments.database}\n# netlist  {arguments.netlist}\n")
        for name in only_new:
            channel.write(f"# new register {name}\n")
        channel.write(f"# cut {old_net} by {new_net}, loads moved from {moved_from}\n")
        channel.write(f"set eco_changed_registers {{{' '.join('{' + name + '}' for name in changed_instances)}}}\n")
        channel.write(f"set eco_new_registers {{{' '.join('{' + entry['instance'] + '}' for entry in new_registers.values())}}}\n")
        channel.write(f"set eco_new_cells {{{' '.join('{' + name + '}' for name in new_cell_names)}}}\n")
        channel.write(f"set eco_removed_cells {{{' '.join('{' + name + '}' for name in removed)}}}\n")
        channel.write(f"set eco_touched_nets {{{' '.join('{' + net + '}' for net in touched)}}}\n")
        channel.write(f"set eco_fill_removed {{{' '.join('{' + name + '}' for name in fill_removed)}}}\n")
        channel.write("\n".join(commands) + "\n")
        for name in fill_removed:
            channel.write(f"remove_cell {{{name}}}\n")
        for instance, x, y, orientation in placements:
            channel.write(f"place_new_cell {{{instance}}} {x} {y} {orientation}\n")
    print(f"patch: {len(new_cell_names)} new cells, {len(removed)} cells removed, {len(moved)} loads moved to the cut, "
          f"{len(changed)} registers changed")
    for instance, x, y, orientation in placements:
        print(f"placed: {instance} at ({x / unit:.3f}, {y / unit:.3f}) um {orientation}")
    print(f"fill cells removed under new cells: {len(fill_removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
