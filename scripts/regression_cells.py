#!/usr/bin/env python3
import argparse
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]:+*^\-]+|[(){};,:]', text)


def parse(items, position=0):
    body = []
    while position < len(items):
        item = items[position]
        if item == "}":
            return body, position + 1
        name = item
        position += 1
        if position < len(items) and items[position] == "(":
            close = items.index(")", position)
            arguments = [a.strip('"') for a in items[position + 1:close] if a != ","]
            position = close + 1
            if position < len(items) and items[position] == "{":
                children, position = parse(items, position + 1)
                body.append(("group", name, arguments, children))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                body.append(("complex", name, arguments, None))
        elif position < len(items) and items[position] == ":":
            value = items[position + 1].strip('"')
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            body.append(("attribute", name, value, None))
        else:
            position += 1
    return body, position


def attribute(children, name):
    for kind, key, value, _ in children:
        if kind == "attribute" and key == name:
            return value
    return None


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    return re.sub(r"\b([01])\b", r"1'b\1", text).strip()


# The kit's Verilog cells read the delayed nets of their timing checks, which Verilator leaves undriven, so
# the comparison takes zero-delay models from the functions in the Liberty file instead.
def cell_model(name, children):
    pins = []
    for kind, key, arguments, body in children:
        if kind == "group" and key == "pin":
            direction = attribute(body, "direction")
            if direction in ("input", "output", "inout"):
                pins.append((arguments[0], direction, attribute(body, "function"),
                             attribute(body, "state_function")))
    lines = []
    ports = ", ".join(pin for pin, _, _, _ in pins)
    lines.append(f"module {name} ({ports});")
    for pin, direction, _, _ in pins:
        lines.append(f"  {direction} {pin};")

    # state of flip-flops and latches
    for kind, key, arguments, body in children:
        if kind != "group" or key not in ("ff", "latch"):
            continue
        state, state_bar = arguments[0], arguments[1]
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        if key == "ff":
            clock = attribute(body, "clocked_on")
            next_state = expression(attribute(body, "next_state"))
            events = [f"posedge ({expression(clock)})"]
            if clear:
                events.append(f"posedge ({expression(clear)})")
            if preset:
                events.append(f"posedge ({expression(preset)})")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "if"
            if clear:
                lines.append(f"    {branch} ({expression(clear)}) {state} <= 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} ({expression(preset)}) {state} <= 1'b1;")
                branch = "else"
            prefix = "    else " if branch != "if" else "    "
            lines.append(f"{prefix}{state} <= {next_state};")
        else:
            enable = expression(attribute(body, "enable"))
            data = expression(attribute(body, "data_in"))
            lines.append("  always_latch")
            branch = "if"
            if clear:
                lines.append(f"    {branch} ({expression(clear)}) {state} = 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} ({expression(preset)}) {state} = 1'b1;")
                branch = "else if"
            lines.append(f"    {branch} ({enable}) {state} = {data};")

    # integrated clock gate: latch open while the clock is low, gated clock while it is high
    if attribute(children, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
        enables = " | ".join(pin for pin in inputs if pin != "CLK")
        lines.append("  reg int_GATE;")
        lines.append("  always_latch")
        lines.append(f"    if (!CLK) int_GATE = {enables};")

    for pin, direction, function, state_function in pins:
        function = function or state_function
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--cells", nargs="*", help="only these cells")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.liberty) as handle:
        tree, _ = parse(tokens(handle.read()))
    library = next(body for kind, key, _, body in tree if kind == "group" and key == "library")
    models = []
    for kind, key, arguments, body in library:
        if kind == "group" and key == "cell":
            if options.cells and arguments[0] not in options.cells:
                continue
            models.append(cell_model(arguments[0], body))
    if not models:
        sys.exit(f"regression_cells: no cell found in {options.liberty}")
    with open(options.output, "w") as handle:
        handle.write(f"// Written by scripts/regression_cells.py from {options.liberty}\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"regression_cells: {len(models)} cells written to {options.output}")


if __name__ == "__main__":
    main()
