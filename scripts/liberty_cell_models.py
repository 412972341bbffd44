#!/usr/bin/env python3
# ============================================================================
# liberty_cell_models.py  Zero-delay Verilog models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys


class ModelError(Exception):
    pass


# ============================================================================
# Liberty reading
# ============================================================================

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def closing_brace(text, start):
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced braces")


GROUP_HEAD = re.compile(r"([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{")
SIMPLE_ATTRIBUTE = re.compile(r'([A-Za-z_][\w]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]+?)\s*;')


def top_level(body):
    """Groups and simple attributes at the outer level of a group body."""
    groups = []
    attributes = {}
    position = 0
    while position < len(body):
        head = GROUP_HEAD.search(body, position)
        end = head.start() if head else len(body)
        for match in SIMPLE_ATTRIBUTE.finditer(body, position, end):
            attributes[match.group(1)] = match.group(2).strip().strip('"')
        if not head:
            break
        close = closing_brace(body, head.end() - 1)
        arguments = [argument.strip().strip('"') for argument in head.group(2).split(",")]
        groups.append((head.group(1), arguments, body[head.end():close]))
        position = close + 1
    return groups, attributes


def find_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in wanted and name not in cells:
                close = closing_brace(text, match.end() - 1)
                cells[name] = strip_comments(text[match.end():close])
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def verilog_expression(function, pins):
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    # Juxtaposed operands mean AND
    output = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or token not in "!'*&+|^()"
        if previous_operand and operand_start:
            output.append("&")
        if token == "'":
            raise ModelError(f"postfix negation in '{function}' is not handled")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        elif token in ("0", "1"):
            output.append("1'b" + token)
        else:
            if token not in pins:
                raise ModelError(f"function '{function}' names unknown pin {token}")
            output.append(token)
        previous_operand = token == ")" or token not in "!'*&+|^()"
    return " ".join(output)


# ============================================================================
# Cell models
# ============================================================================

PRESET_VALUE = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def state_block(kind, variables, attributes, pins, lines):
    state, complement = variables
    signals = dict(pins)
    signals.update({state: "internal", complement: "internal"})

    def expression(key, default):
        if key in attributes:
            return verilog_expression(attributes[key], signals)
        return default

    clear = expression("clear", "1'b0")
    preset = expression("preset", "1'b0")
    both = PRESET_VALUE.get(attributes.get("clear_preset_var1", "X"), "1'bx")
    both_complement = PRESET_VALUE.get(attributes.get("clear_preset_var2", "X"), "1'bx")

    lines.append(f"  reg  {state};")
    lines.append(f"  wire {complement};")
    lines.append(f"  wire clear_{state}  = {clear};")
    lines.append(f"  wire preset_{state} = {preset};")
    lines.append(f"  assign {complement} = (clear_{state} === 1'b1 && preset_{state} === 1'b1) ? {both_complement} : ~{state};")

    # An unknown clear or preset makes the state unknown, so that a reset
    # pin that is not driven shows as X rather than as a clean reset.
    if kind == "ff":
        if "clocked_on" not in attributes or "next_state" not in attributes:
            raise ModelError("ff without clocked_on or next_state")
        clocked = verilog_expression(attributes["clocked_on"], signals)
        data = verilog_expression(attributes["next_state"], signals)
        lines.append(f"  wire clock_{state} = {clocked};")
        lines.append(f"  always @(posedge clock_{state} or posedge clear_{state} or posedge preset_{state}) begin")
        update = f"{state} <= {data};"
        assign = "<="
    else:
        if "enable" not in attributes or "data_in" not in attributes:
            raise ModelError("latch without enable or data_in")
        enable = verilog_expression(attributes["enable"], signals)
        data = verilog_expression(attributes["data_in"], signals)
        lines.append(f"  wire enable_{state} = {enable};")
        lines.append("  always @* begin")
        update = (f"if (enable_{state} === 1'b1) {state} = {data}; "
                  f"else if (enable_{state} !== 1'b0 && {state} !== ({data})) {state} = 1'bx;")
        assign = "="
    lines.append(f"    if (clear_{state} === 1'b1 && preset_{state} === 1'b1) {state} {assign} {both};")
    lines.append(f"    else if (clear_{state} === 1'b1) {state} {assign} 1'b0;")
    lines.append(f"    else if (preset_{state} === 1'b1) {state} {assign} 1'b1;")
    lines.append(f"    else if (clear_{state} !== 1'b0 || preset_{state} !== 1'b0) {state} {assign} 1'bx;")
    lines.append(f"    else {update}")
    lines.append("  end")


def cell_model(name, body):
    groups, _ = top_level(body)
    pins = {}
    functions = {}
    states = []
    for kind, arguments, group_body in groups:
        if kind == "pin":
            _, attributes = top_level(group_body)
            for pin in arguments:
                pins[pin] = attributes.get("direction", "")
                if "function" in attributes:
                    functions[pin] = attributes["function"]
        elif kind in ("ff", "latch"):
            states.append((kind, arguments, top_level(group_body)[1]))
        elif kind in ("statetable", "ff_bank", "latch_bank", "bus", "bundle"):
            raise ModelError(f"cell {name} has a {kind} group, which is not modelled")

    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if not outputs:
        raise ModelError(f"cell {name} has no output pin")

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    for kind, arguments, attributes in states:
        if len(arguments) != 2:
            raise ModelError(f"cell {name}: {kind} group needs two variables")
        state_block(kind, arguments, attributes, {pin: "pin" for pin in pins}, lines)
    signals = {pin: "pin" for pin in pins}
    for _, arguments, _ in states:
        signals.update({variable: "internal" for variable in arguments})
    for pin in outputs:
        if pin not in functions:
            raise ModelError(f"cell {name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(functions[pin], signals)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================================
# Netlist cells
# ============================================================================

def netlist_cells(path):
    text = read_text(path)
    defined = set(re.findall(r"^\s*module\s+([\w]+)", text, flags=re.M))
    used = set(re.findall(r"^\s*([A-Za-z_][\w]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    return sorted(used - defined - keywords)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the Liberty cells a netlist uses")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[],
                        help="a cell or macro modelled elsewhere")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        wanted = set(netlist_cells(arguments.netlist)) - set(arguments.skip)
        cells = find_cells(arguments.liberty, wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise ModelError("no Liberty cell for " + ", ".join(missing))
        models = [cell_model(name, cells[name]) for name in sorted(cells)]
    except (ModelError, OSError) as error:
        print(f"liberty_cell_models: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/liberty_cell_models.py from the Liberty function attributes\n\n")
        handle.write("\n".join(models))
    print(f"liberty_cell_models: {len(models)} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
