# ============================================================================
# eco1_patch.py  Netlist patch of a functional ECO, found by signatures
# ============================================================================

# Run under openroad -python. Every register is matched by name between the
# routed database and the resynthesised netlist. Random patterns on the
# register outputs, input ports and macro outputs are simulated through both,
# and a register whose next-state signature differs has changed. Its new
# fan-in cone is rebuilt in the database from the resynthesised cells, and
# every node of that cone whose signature some database net already carries
# is taken from that net. The patch is written as commands of the apply
# stage (eco/eco1_apply.tcl).

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

import odb

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEARCH_ROWS = 12

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find("\n    pin (") if "\n    pin (" in pin_body else len(pin_body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            # Tie cells carry no function in the kit's Liberty
            for pin, function in outputs.items():
                if function is None and name.startswith(("TIEHI", "TIELO")):
                    outputs[pin] = "1" if name.startswith("TIEHI") else "0"
            cells[name] = {"sequential": sequential, "inputs": inputs,
                           "outputs": {pin: compile_function(function) if function else None
                                       for pin, function in outputs.items()}}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^']|[01]", text)
    python = []
    for token in tokens:
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            python.append(f"values[{token!r}]")
        elif token == "1":
            python.append("MASK")
        elif token == "0":
            python.append("0")
        else:
            python.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}[token])
    return eval("lambda values: (" + " ".join(python) + ") & MASK")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A netlist is a dict of cells, name -> (master, {pin: net}), plus the input
# port nets. Both sides name flops and macros alike, so those and the ports
# are the leaves.

def register_name(name):
    name = name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"__\d+$", "", name)


def database_netlist(block):
    cells = {}
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = net.getName()
        cells[inst.getName()] = (inst.getMaster().getName(), pins)
    ports = {bterm.getNet().getName(): bterm.getName() for bterm in block.getBTerms()
             if bterm.getIoType() == "INPUT" and bterm.getNet() is not None}
    return cells, ports


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def verilog_netlist(path, macro_pins):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header_end = text.index(");") + 2
    ports = {}
    for declaration in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s+)?([\\\w.\[\]$]+)\s*;", text):
        name = declaration.group(4)
        if declaration.group(1):
            high, low = int(declaration.group(2)), int(declaration.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
        else:
            ports[name] = name
    cells = {}
    for statement in text[header_end:].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("wire", "input", "output", "reg", "endmodule"):
            continue
        if statement.startswith("assign"):
            raise ValueError(f"assign statement in {path}: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()])*)\)", connections):
            bits = split_concatenation(net)
            if len(bits) == 1 and pin not in macro_pins.get(master, {}):
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


def net_key(net):
    return net.lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def leaf_signature(key):
    return random.Random(key).getrandbits(WIDTH)


def signatures(cells, ports, library, macro_outputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            if cell is not None and pin in cell["outputs"]:
                drivers[net_key(net)] = (name, pin)
            elif re.sub(r"\[\d+\]$", "", pin) in macro_outputs.get(master, ()):
                drivers[net_key(net)] = (name, pin)
    value = {}
    for net, port in ports.items():
        value[net_key(net)] = leaf_signature(f"port {port}")
    value["1'b0"] = value["1'h0"] = 0
    value["1'b1"] = value["1'h1"] = MASK

    def leaf(name, master, pin):
        cell = library.get(master)
        if cell is None or cell["sequential"] or cell["outputs"].get(pin) is None:
            return True
        return False

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in drivers:
                value[current] = leaf_signature(f"floating {current}")
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = cells[name]
            if leaf(name, master, pin):
                value[current] = leaf_signature(f"leaf {register_name(name)} {pin}")
                stack.pop()
                continue
            cell = library[master]
            waiting = [net_key(pins[input_pin]) for input_pin in cell["inputs"]
                       if input_pin in pins and net_key(pins[input_pin]) not in value]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {input_pin: value[net_key(pins[input_pin])] for input_pin in cell["inputs"] if input_pin in pins}
            value[current] = cell["outputs"][pin](inputs)
            stack.pop()
        return value[net]

    return evaluate, drivers


def next_states(cells, evaluate, library):
    states = {}
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        if cell and cell["sequential"] and "D" in pins and "CLK" in pins:
            states[register_name(name)] = (name, net_key(pins["D"]), evaluate(net_key(pins["D"])))
    return states


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell goes into a run of fill cells in a row near the mean of the
# drivers of its inputs and the register that the cone feeds. No other cell
# moves, and the fill that it covers is removed. The final stage fills what
# is left of the gap.

def place_cells(block, new_instances, drivers, registers):
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    row_of = {row.getBBox().yMin(): row for row in rows}
    contents = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if box.yMin() in row_of:
            contents.setdefault(box.yMin(), []).append(
                [box.xMin(), box.xMax(), inst.getName(), inst.getMaster().getType() == "CORE_SPACER"])
    locations = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        locations[inst.getName()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    net_drivers = {net: name for net, (name, _) in drivers.items()}
    placements = []
    fill_removed = []
    for instance, master_name, nets in new_instances:
        master = block.getDataBase().findMaster(master_name)
        width = master.getWidth()
        points = [locations[net_drivers[net]] for net in nets[1:] if net in net_drivers]
        points += [locations[name] for name in registers]
        if not points:
            sys.exit(f"{instance} has no placed neighbour")
        target_x = sum(x for x, _ in points) / len(points)
        target_y = sum(y for _, y in points) / len(points)
        best = None
        for row in rows:
            box = row.getBBox()
            centre_y = (box.yMin() + box.yMax()) / 2
            if abs(centre_y - target_y) > SEARCH_ROWS * box.dy():
                continue
            site = row.getSite().getWidth()
            spans = []
            for low, high, name, fill in sorted(contents.get(box.yMin(), [])):
                if fill and spans and spans[-1][1] == low and spans[-1][2]:
                    spans[-1][1] = high
                else:
                    spans.append([low, high, fill])
            for start, end, fill in spans:
                if not fill or end - start < width:
                    continue
                x = box.xMin() + round((target_x - width / 2 - box.xMin()) / site) * site
                x = min(max(x, start), end - width)
                cost = abs(x + width / 2 - target_x) + abs(centre_y - target_y)
                if best is None or cost < best[0]:
                    best = (cost, row, x)
        if best is None:
            sys.exit(f"no free site for {instance} within {SEARCH_ROWS} rows")
        _, row, x = best
        y = row.getBBox().yMin()
        cells = contents[y]
        for cell in list(cells):
            if cell[3] and cell[0] < x + width and cell[1] > x:
                fill_removed.append(cell[2])
                cells.remove(cell)
        cells.append([x, x + width, instance, False])
        placements.append((instance, x, y, row.getOrient()))
        locations[instance] = (x + width / 2, y + row.getBBox().dy() / 2)
        net_drivers[nets[0]] = instance
    return placements, fill_removed


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--expect", type=int, default=None)
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    macro_pins = {}
    macro_outputs = {}
    for master in {inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}:
        macro_pins[master.getName()] = {re.sub(r"\[\d+\]$", "", mterm.getName()) for mterm in master.getMTerms()}
        macro_outputs[master.getName()] = {re.sub(r"\[\d+\]$", "", mterm.getName()) for mterm in master.getMTerms()
                                           if mterm.getIoType() == "OUTPUT"}

    old_cells, old_ports = database_netlist(block)
    new_cells, new_ports = verilog_netlist(arguments.netlist, macro_pins)
    for cells in (old_cells, new_cells):
        missing = {master for master, _ in cells.values() if master not in library}
        missing = {master for master in missing if master not in macro_pins
                   and not master.startswith(("TAPCELL", "FILLER", "DECAP"))}
        if missing:
            sys.exit(f"no Liberty function for {sorted(missing)}")

    old_evaluate, old_drivers = signatures(old_cells, old_ports, library, macro_outputs)
    new_evaluate, new_drivers = signatures(new_cells, new_ports, library, macro_outputs)
    old_states = next_states(old_cells, old_evaluate, library)
    new_states = next_states(new_cells, new_evaluate, library)

    # Registers
    only_old = sorted(set(old_states) - set(new_states))
    only_new = sorted(set(new_states) - set(old_states))
    if only_new:
        sys.exit(f"registers only in the new netlist, which this patch cannot add: {only_new[:10]}")
    changed = sorted(name for name in new_states if old_states[name][2] != new_states[name][2])
    print(f"registers: {len(new_states)} matched, {len(only_old)} only in the database, {len(changed)} changed")
    for name in changed:
        print(f"changed register: {name}")
    if arguments.expect is not None and len(changed) != arguments.expect:
        sys.exit(f"{len(changed)} changed registers, {arguments.expect} expected")

    # Every database net by signature, evaluated on demand from the nets
    # that drive cells, clock nets aside
    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    by_signature = {}
    for net in sorted(old_drivers):
        if net not in clock_nets:
            by_signature.setdefault(old_evaluate(net), net)
    for net in old_ports:
        by_signature.setdefault(old_evaluate(net_key(net)), net_key(net))

    commands = []
    new_instances = []
    made = {}
    counter = {"cell": 0, "net": 0}

    def realise(net):
        signature = new_evaluate(net)
        if signature in by_signature:
            return by_signature[signature]
        if net in made:
            return made[net]
        if net not in new_drivers:
            sys.exit(f"net {net} of the new netlist has no driver")
        name, pin = new_drivers[net]
        master, pins = new_cells[name]
        if library[master]["sequential"]:
            sys.exit(f"new cone of a changed register reaches {name}, a register with no match")
        inputs = {input_pin: realise(net_key(pins[input_pin])) for input_pin in library[master]["inputs"]}
        instance = f"{arguments.prefix}_cell_{counter['cell']}"
        output = f"{arguments.prefix}_net_{counter['net']}"
        counter["cell"] += 1
        counter["net"] += 1
        commands.append(f"new_cell {instance} {master}")
        commands.append(f"new_net {output}")
        commands.append(f"connect {output} {instance} {pin}")
        for input_pin, input_net in inputs.items():
            commands.append(f"connect {{{input_net}}} {instance} {input_pin}")
        new_instances.append((instance, master, [output] + list(inputs.values())))
        made[net] = output
        return output

    rewired = []
    for name in changed:
        instance, old_net, _ = old_states[name]
        _, new_net, _ = new_states[name]
        net = realise(new_net)
        commands.append(f"disconnect {{{instance}}} D")
        commands.append(f"connect {{{net}}} {{{instance}}} D")
        rewired.append((instance, old_net, net))

    # Dead cells of the old cones, swept back from each old next-state net
    loads = {}
    for cell_name, (master, pins) in old_cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            if cell is None or pin not in cell["outputs"]:
                loads.setdefault(net, set()).add((cell_name, pin))
    for instance, old_net, _ in rewired:
        loads[old_net].discard((instance, "D"))
    for new_instance, _, nets in new_instances:
        for net in nets[1:]:
            loads.setdefault(net, set()).add((new_instance, "input"))
    removed = []
    port_nets = {bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet() is not None}
    queue = [old_net for _, old_net, _ in rewired]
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

    placements, fill_removed = place_cells(block, new_instances, old_drivers, [instance for instance, _, _ in rewired])
    unit = block.getDbUnitsPerMicron()

    with open(arguments.patch, "w") as channel:
        channel.write("# Generated by eco/eco1_patch.py from the database and netlist below\n")
        channel.write(f"# database {arguments.database}\n# netlist  {arguments.netlist}\n")
        for name in changed:
            channel.write(f"# changed register {name}\n")
        channel.write(f"set eco_changed_registers {{{' '.join('{' + name + '}' for name in changed)}}}\n")
        channel.write(f"set eco_new_cells {{{' '.join(instance for instance, _, _ in new_instances)}}}\n")
        channel.write(f"set eco_removed_cells {{{' '.join('{' + name + '}' for name in removed)}}}\n")
        touched = sorted({net for _, _, nets in new_instances for net in nets}
                         | {net for _, old_net, net in rewired for net in (old_net, net)}
                         | {net for name in removed for net in old_cells[name][1].values()})
        channel.write(f"set eco_touched_nets {{{' '.join('{' + net + '}' for net in touched)}}}\n")
        channel.write(f"set eco_fill_removed {{{' '.join('{' + name + '}' for name in fill_removed)}}}\n")
        channel.write("\n".join(commands) + "\n")
        for name in fill_removed:
            channel.write(f"remove_cell {{{name}}}\n")
        for instance, x, y, orientation in placements:
            channel.write(f"place_new_cell {instance} {x} {y} {orientation}\n")
    print(f"patch: {len(new_instances)} new cells, {len(removed)} cells removed, {len(rewired)} registers rewired")
    for instance, master, nets in new_instances:
        print(f"new cell: {instance} {master} output {nets[0]} inputs {' '.join(nets[1:])}")
    for name in removed:
        print(f"removed cell: {name} {old_cells[name][0]}")
    for instance, x, y, orientation in placements:
        print(f"placed: {instance} at ({x / unit:.3f}, {y / unit:.3f}) um {orientation}")
    print(f"fill cells removed under new cells: {len(fill_removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
