#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|SL|R))\s+\S")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def own_attributes(body):
    # Attributes of this group alone, with nested groups cut out
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return dict(ATTRIBUTE.findall("".join(flat)))


def parse_cell(text, start):
    open_brace = text.index("{", start)
    body = text[open_brace + 1:block_end(text, open_brace)]
    cell = {"pins": [], "ff": None, "latch": None, "statetable": False}
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            break
        close = block_end(body, match.end() - 1)
        kind, arguments = match.group(1), [name.strip(' "') for name in match.group(2).split(",")]
        attributes = own_attributes(body[match.end():close])
        if kind == "pin":
            cell["pins"].append((arguments[0], attributes.get("direction"), attributes.get("function")))
        elif kind == "statetable":
            cell["statetable"] = True
        else:
            cell[kind] = (arguments, attributes)
        position = close + 1
    return cell


def expression(function):
    # Liberty writes NOT as !, AND as * or a space and OR as +
    text = function.strip()
    text = re.sub(r"\s*\*\s*", " & ", text)
    text = re.sub(r"\s*\+\s*", " | ", text)
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text)
    text = text.replace("!", "~")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


def module(name, cell):
    ports = [(pin, direction) for pin, direction, _ in cell["pins"] if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    for pin, direction in ports:
        lines.append(f"  {direction} {pin};")

    if cell["ff"]:
        (state, state_bar), attributes = cell["ff"]
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        lines.append(f"  reg {state}, {state_bar};")
        sensitivity = [f"{edge} {clock}"]
        for kind in ("clear", "preset"):
            if kind in attributes:
                lines.append(f"  wire {kind}_active = {expression(attributes[kind])};")
                sensitivity.append(f"posedge {kind}_active")
        lines.append(f"  always @({' or '.join(sensitivity)}) begin")
        branches = []
        if "clear" in attributes and "preset" in attributes:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
            first = both[attributes.get("clear_preset_var1", "X")]
            second = both[attributes.get("clear_preset_var2", "X")]
            branches.append(("clear_active & preset_active", first, second))
        if "clear" in attributes:
            branches.append(("clear_active", "1'b0", "1'b1"))
        if "preset" in attributes:
            branches.append(("preset_active", "1'b1", "1'b0"))
        keyword = "if"
        for condition, value, value_bar in branches:
            lines.append(f"    {keyword} ({condition}) begin")
            lines.append(f"      {state} <= {value};")
            lines.append(f"      {state_bar} <= {value_bar};")
            lines.append("    end")
            keyword = "else if"
        next_state = expression(attributes["next_state"])
        indent = "    "
        if branches:
            lines.append("    else begin")
            indent = "      "
        lines.append(f"{indent}{state} <= {next_state};")
        lines.append(f"{indent}{state_bar} <= ~({next_state});")
        if branches:
            lines.append("    end")
        lines.append("  end")
    elif cell["latch"]:
        (state, state_bar), attributes = cell["latch"]
        lines.append(f"  reg {state}, {state_bar};")
        lines.append("  always @* begin")
        lines.append(f"    if ({expression(attributes['enable'])}) begin")
        lines.append(f"      {state} = {expression(attributes['data_in'])};")
        lines.append(f"      {state_bar} = ~({expression(attributes['data_in'])});")
        lines.append("    end")
        lines.append("  end")

    for pin, direction, function in cell["pins"]:
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="physical cells without a function")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = set()
    for path in arguments.netlists:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match:
                    wanted.add(match.group(1))

    lines = ["`timescale 1ns / 1ps", ""]
    found = set()
    for name in sorted(wanted & set(arguments.empty)):
        lines.extend([f"module {name};", "endmodule", ""])
        found.add(name)
    problems = []
    for path in arguments.liberty:
        text = read_text(path)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            cell = parse_cell(text, match.start())
            found.add(name)
            unmodelled = [pin for pin, direction, function in cell["pins"] if direction == "output" and not function]
            if cell["statetable"] or unmodelled:
                problems.append(name)
                continue
            lines.extend(module(name, cell))

    # A cell without a model would leave an unresolved module, so stop here
    problems.extend(sorted(wanted - found))
    if problems:
        sys.exit("liberty_models: no model for " + " ".join(problems))

    Path(arguments.out).write_text("\n".join(lines))
    print(f"liberty_models: {len(found)} cells modelled")


if __name__ == "__main__":
    main()
