#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")

# A register's outputs change 1 ps after its edge, so that every clock buffer has switched before any data moves
# and the zero-delay gates between registers cannot race the tree.
CLOCK_TO_OUTPUT = "#1"


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = None
    group = None
    with opener(path, "rt") as text:
        for line in text:
            line = re.sub(r"/\*.*?\*/", "", line)
            found = GROUP.match(line)
            if found:
                kind, arguments = found.group(1), found.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": arguments.strip('"'), "pins": [], "state": None}
                    cells[cell["name"]] = cell
                elif cell is not None and len(stack) == 3 and kind in ("pin", "bus", "ff", "latch", "statetable"):
                    group = {"kind": kind, "names": [name.strip(' "') for name in arguments.split(",")]}
                    if kind in ("pin", "bus"):
                        cell["pins"].append(group)
                    else:
                        cell["state"] = group
            else:
                found = ATTRIBUTE.match(line)
                if found and group is not None and len(stack) == 3:
                    group[found.group(1)] = found.group(2).strip()
            for _ in range(line.count("}")):
                stack.pop()
                if len(stack) < 3:
                    group = None
                if len(stack) < 2:
                    cell = None
    return cells


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)


def model(cell):
    pins = cell["pins"]
    if any(pin["kind"] == "bus" for pin in pins):
        return None
    inputs = [pin["names"][0] for pin in pins if pin.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.get("direction") == "output"]
    if not outputs:
        return None
    ports = [f"input {name}" for name in inputs] + [f"output {pin['names'][0]}" for pin in outputs]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    state = cell["state"]
    if state is not None:
        if state["kind"] == "statetable":
            return None
        variable, inverse = state["names"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {inverse} = ~{variable};")
        if state["kind"] == "ff":
            clock = state["clocked_on"].strip()
            edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
            clear = state.get("clear")
            preset = state.get("preset")
            events = [edge]
            if clear:
                lines.append(f"  wire clear = {expression(clear)};")
                events.append("posedge clear")
            if preset:
                lines.append(f"  wire preset = {expression(preset)};")
                events.append("posedge preset")
            lines.append(f"  always @({' or '.join(events)})")
            both = {"L": "1'b0", "H": "1'b1", "N": variable, "T": f"~{variable}", "X": "1'bx"}
            branches = []
            if clear and preset:
                both_value = both.get(state.get("clear_preset_var1", "X"), "1'bx")
                branches.append(("clear && preset", both_value))
            if clear:
                branches.append(("clear", "1'b0"))
            if preset:
                branches.append(("preset", "1'b1"))
            for index, (condition, value) in enumerate(branches):
                keyword = "if" if index == 0 else "else if"
                lines.append(f"    {keyword} ({condition}) {variable} <= {CLOCK_TO_OUTPUT} {value};")
            prefix = "    else " if branches else "    "
            lines.append(f"{prefix}{variable} <= {CLOCK_TO_OUTPUT} {expression(state['next_state'])};")
        else:
            lines.append("  always @*")
            lines.append(f"    if ({expression(state['enable'])}) {variable} <= {CLOCK_TO_OUTPUT} "
                         f"{expression(state['data_in'])};")
    for pin in outputs:
        if "function" not in pin:
            return None
        lines.append(f"  assign {pin['names'][0]} = {expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells of Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    written = 0
    skipped = []
    seen = set()
    body = ["`timescale 1ps/1ps"]
    for library in arguments.libraries:
        for name, cell in read_cells(Path(library)).items():
            if name in seen:
                continue
            seen.add(name)
            text = model(cell)
            if text is None:
                if cell["pins"]:
                    skipped.append(name)
                continue
            body.append(text)
            written += 1
    if written == 0:
        sys.exit("liberty_cells: no cell found")
    Path(arguments.out).write_text("\n".join(body) + "\n")
    print(f"liberty_cells: {written} cells written to {arguments.out}, {len(skipped)} left out "
          f"({' '.join(sorted(skipped)[:8])}{' ...' if len(skipped) > 8 else ''})")


if __name__ == "__main__":
    main()
