#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist_ports import module_ports

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PARAMETER = re.compile(r"\b(?:localparam|parameter)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;,)]+)")
ANSI_PORT = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)")
# scan_out and wrp_so carry shift data, which is unknown until a pattern has
# been shifted in, so only the handshake and flow-control outputs are held.
CONTROL = re.compile(r"(_valid|_credit)$|^(apb_pready|apb_pslverr)$")
CLOCKS = {"clk": 444, "pclk": 5000}   # half periods in ps
RESETS = ("rst_n", "presetn")
RESET_CYCLES = 8       # of pclk, so that the slow domain's synchronizer also acts
RUN_CYCLES = 30
CHECK_FROM = 4         # pclk cycles into reset, since the specification holds credits and valids low during reset


def evaluate(expression, values):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(values.get(word.group(0), word.group(0))), expression)
    if not re.fullmatch(r"[\d\s()+\-*/]+", text):
        return None
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}))
    except (SyntaxError, ZeroDivisionError):
        return None


def width_of(msb, lsb, values):
    high = evaluate(msb, values)
    low = evaluate(lsb, values)
    if high is None or low is None:
        raise SystemExit(f"xstate: cannot evaluate the width [{msb}:{lsb}]")
    return high - low + 1


def rtl_ports(files, top):
    values = {}
    header = None
    for path in files:
        text = COMMENT.sub(" ", Path(path).read_text())
        for name, expression in PARAMETER.findall(text):
            value = evaluate(expression, values)
            if value is not None:
                values[name] = value
        found = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
        if found:
            header = found.group(1)
    if header is None:
        raise SystemExit(f"xstate: no module {top} in the RTL")
    ports = {}
    for direction, msb, lsb, name in ANSI_PORT.findall(header):
        width = width_of(msb, lsb, values) if msb else 1
        ports[name] = (direction, width)
    return ports


def bench(top, ports):
    lines = ["`timescale 1ps/1ps", "module xstate_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    checked = [name for name, (direction, _) in ports.items() if direction == "output" and CONTROL.search(name)]
    if not checked:
        raise SystemExit(f"xstate: {top} has no control output")
    lines.append(f"  localparam int CHECKED = {len(checked)};")
    lines.append(f"  localparam int START = {2 * CHECK_FROM * CLOCKS['pclk']};")
    lines.append("  int failures = 0;")
    lines.append("  bit reported [CHECKED];")
    lines.append("")
    lines.append("  // CLOCKS")
    for clock, half in CLOCKS.items():
        if clock in ports:
            lines.append(f"  initial {clock} = 1'b0;")
            lines.append(f"  always #{half} {clock} = ~{clock};")
    lines.append("")
    lines.append("  // INPUTS")
    lines.append("  // Every input is held at 0, the resets asserted, then released away from both clocks' edges.")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in CLOCKS:
            lines.append(f"    {name} = '0;")
    release = (2 * RESET_CYCLES * CLOCKS["pclk"]) + 111
    finish = release + 2 * RUN_CYCLES * CLOCKS["pclk"]
    lines.append(f"    #{release};")
    for name in RESETS:
        if name in ports:
            lines.append(f"    {name} = 1'b1;")
    lines.append(f"    #{finish - release};")
    for name in checked:
        lines.append(f"    if ($isunknown({name})) $display(\"unknown at the end: {name} = %b\", {name});")
    lines.append("    if (failures != 0) $error(\"XSTATE FAIL: %0d control outputs unknown\", failures);")
    lines.append("    else $display(\"XSTATE PASS: %0d control outputs known from %0d ps\", CHECKED, START);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  // CHECK")
    clock = "clk" if "clk" in ports else next(iter(CLOCKS))
    lines.append(f"  always @(negedge {clock}) if ($time >= START) begin")
    for index, name in enumerate(checked):
        lines.append(f"    if (!reported[{index}] && $isunknown({name})) begin")
        lines.append(f"      reported[{index}] = 1'b1;")
        lines.append("      failures++;")
        lines.append(f"      $display(\"unknown: {name} = %b at %0d ps (resets %s)\", {name}, $time, "
                     f"{' && '.join(name for name in RESETS if name in ports) or '1'} ? \"released\" : \"asserted\");")
        lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", checked


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: control outputs known after reset")
    parser.add_argument("top")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, package first")
    parser.add_argument("--netlist", type=Path, help="a netlist of the top in place of the RTL")
    parser.add_argument("--cells", type=Path, help="cell models, for a netlist")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, given -f FILES --top TOP")
    arguments = parser.parse_args()

    if arguments.netlist:
        if not arguments.netlist.exists():
            sys.exit(f"xstate: no netlist {arguments.netlist}")
        ports = module_ports(arguments.netlist, arguments.top)
        sources = [arguments.cells, arguments.netlist]
        label = f"{arguments.top} netlist {arguments.netlist}"
    else:
        ports = rtl_ports(arguments.rtl, arguments.top)
        sources = list(arguments.rtl)
        label = f"{arguments.top} RTL"
    text, checked = bench(arguments.top, ports)

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    (work / "xstate_tb.sv").write_text(text)
    files = [*map(Path, sources), *map(Path, arguments.models), work / "xstate_tb.sv"]
    for path in files:
        if not path.exists():
            sys.exit(f"xstate: missing {path}")
    (work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    print(f"xstate: {label}, {len(checked)} control outputs: {' '.join(checked)}")
    start = time.time()
    command = shlex.split(arguments.simulate) + ["-f", str((work / "files.f").resolve()), "--top", "xstate_tb"]
    with open(work / "simulation.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    output = (work / "simulation.log").read_text()
    for line in output.splitlines():
        if line.startswith("unknown") or "XSTATE" in line:
            print(line)
    print(f"xstate: {label} simulated in {time.time() - start:.0f} s, log {work / 'simulation.log'}")
    if "XSTATE" not in output:
        print("\n".join(output.splitlines()[-15:]))
    if result.returncode != 0 or "XSTATE PASS" not in output or "XSTATE FAIL" in output:
        sys.exit(f"xstate: {label} failed")


if __name__ == "__main__":
    main()
