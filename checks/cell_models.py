#!/usr/bin/env python3
"""Writes simulation models of standard cells from their Liberty views."""

import argparse
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def closing_braces(text):
    """Maps the place of every opening brace to that of its closing brace."""
    pairs = {}
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match[0] == "{":
            stack.append(match.start())
        elif stack:
            pairs[stack.pop()] = match.start()
        else:
            raise LibertyError(f"unbalanced brace at offset {match.start()}")
    if stack:
        raise LibertyError(f"unbalanced brace at offset {stack[-1]}")
    return pairs


def groups(text, start, end, pairs):
    """Yields (kind, argument, body start, body end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        close = pairs[match.end() - 1]
        yield match[1], match[2].strip().strip('"'), match.end(), close
        position = close + 1


def attributes(text, start, end, pairs):
    """Simple attributes of one group, leaving out its inner groups."""
    flat = []
    position = start
    for _, _, body_start, body_end in groups(text, start, end, pairs):
        header = text.rfind("\n", position, body_start)
        flat.append(text[position:header if header > position else body_start])
        position = body_end + 1
    flat.append(text[position:end])
    found = {}
    for match in re.finditer(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;", "".join(flat)):
        found[match[1]] = match[2].strip().strip('"')
    return found


def expression(function):
    """Turns a Liberty boolean function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise LibertyError(f"function not understood: {function}")
    output = []
    previous = None
    for token in tokens:
        operand_start = token not in ("*", "&", "+", "|", "^", ")", "'")
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"[\w]", previous)):
            output.append("&")
        if token == "'":
            # postfix negation applies to the operand just written
            if output[-1] == ")":
                depth = 0
                for index in range(len(output) - 1, -1, -1):
                    depth += output[index] == ")"
                    depth -= output[index] == "("
                    if depth == 0:
                        output.insert(index, "~")
                        break
            else:
                output.insert(len(output) - 1, "~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "!":
            output.append("~")
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        else:
            output.append(token)
        previous = token
    return " ".join(output)


def read_cells(path):
    text = strip_comments(Path(path).read_text(errors="replace"))
    pairs = closing_braces(text)
    library = next(groups(text, 0, len(text), pairs), None)
    if not library or library[0] != "library":
        raise LibertyError(f"{path}: no library group")
    cells = {}
    for kind, name, start, end in groups(text, library[2], library[3], pairs):
        if kind != "cell":
            continue
        cell = {"pins": [], "ff": None, "latch": None, "gate": None, "statetable": False}
        cell_attributes = attributes(text, start, end, pairs)
        if "clock_gating_integrated_cell" in cell_attributes:
            cell["gate"] = cell_attributes["clock_gating_integrated_cell"]
        for inner, argument, inner_start, inner_end in groups(text, start, end, pairs):
            values = attributes(text, inner_start, inner_end, pairs)
            if inner == "pin":
                direction = values.get("direction")
                if direction in ("input", "output"):
                    cell["pins"].append((argument, direction, values.get("function") or values.get("state_function")))
            elif inner == "ff":
                cell["ff"] = ([word.strip() for word in argument.split(",")], values)
            elif inner == "latch":
                cell["latch"] = ([word.strip() for word in argument.split(",")], values)
            elif inner == "statetable":
                cell["statetable"] = True
        cells[name] = cell
    return cells


def model(name, cell):
    pins = cell["pins"]
    ports = ", ".join(pin for pin, _, _ in pins)
    lines = [f"module {name} ({ports});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")

    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or {pin for pin, _, _ in pins} != {"CLK", "ENA", "SE", "GCLK"}:
            raise LibertyError(f"{name}: clock gate kind {cell['gate']} has no model")
        lines += [
            "  reg IQ;",
            "  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;",
            "  assign GCLK = CLK & IQ;",
        ]
    elif cell["statetable"]:
        raise LibertyError(f"{name}: state table without a clock gate")

    if cell["ff"]:
        (state, inverse), values = cell["ff"]
        clock = expression(values["clocked_on"])
        following = expression(values["next_state"])
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clock_w = {clock};"]
        events = ["posedge clock_w"]
        body = []
        if "clear" in values or "preset" in values:
            clear = expression(values.get("clear", "0"))
            preset = expression(values.get("preset", "0"))
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}[values.get("clear_preset_var1", "X")]
            lines += [f"  wire clear_w = {clear};", f"  wire preset_w = {preset};"]
            events += ["posedge clear_w", "posedge preset_w"]
            body += [f"if (clear_w && preset_w) {state} <= {both};",
                     f"else if (clear_w) {state} <= 1'b0;",
                     f"else if (preset_w) {state} <= 1'b1;",
                     "else "]
        lines.append(f"  always @({' or '.join(events)}) {' '.join(body)}{state} <= {following};")

    if cell["latch"]:
        (state, inverse), values = cell["latch"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(values['enable'])}) {state} = {expression(values['data_in'])};"]

    for pin, direction, function in pins:
        if direction != "output" or pin == "GCLK" and cell["gate"]:
            continue
        if not function:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF, for empty models of the physical cells")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    try:
        for path in arguments.libraries:
            for name, cell in read_cells(path).items():
                cells.setdefault(name, cell)
        text = "".join(model(name, cell) for name, cell in sorted(cells.items()))
        physical = set()
        for path in arguments.lef:
            for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(errors="replace"), re.M | re.S):
                if not set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M)) - {"VDD", "VSS"}:
                    physical.add(name)
        physical -= set(cells)
        # taps, fillers and decaps have no function, and stand in the netlist without connections
        text += "".join(f"module {name};\nendmodule\n" for name in sorted(physical))
    except (LibertyError, KeyError, OSError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    if not cells:
        print("FAIL cell models: no cells read")
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"cell models: {len(cells)} cells from {len(arguments.libraries)} libraries, {len(physical)} physical cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
