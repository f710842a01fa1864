#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist_ports import module_ports

CHAIN = re.compile(r"^chain (\d+)(?: on \w+)?: (\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\]")
REPORTS = {"xp_top": "tile_scan_chains.txt"}

# Scan chain indices of the tile, by partition instance: the first top-level chain and the partition's count
TILE_CHAINS = {"u_port_n": (0, "xp_port"), "u_port_e": (4, "xp_port"), "u_port_s": (8, "xp_port"),
               "u_port_w": (12, "xp_port"), "u_vport": (16, "xp_vport")}
HALF_PERIOD_PS = 5000

# The die wrapper register shifts in functional mode, one boundary cell on each bond net, and keeps its polarity.
WRAPPER_CELLS = 654


def chain_lengths(report):
    if not report.exists():
        raise SystemExit(f"scan shift: no chain report {report}; the level's chains are not stitched")
    lengths = {}
    for line in report.read_text().splitlines():
        if line.startswith("chain"):
            found = CHAIN.match(line)
            if not found or found.group(3) != found.group(4):
                raise SystemExit(f"scan shift: {report}: line not understood: {line}")
            lengths[int(found.group(3))] = int(found.group(2))
    if not lengths:
        raise SystemExit(f"scan shift: {report} lists no chain")
    return lengths


def expected_lengths(level, build, report=None):
    own = chain_lengths(report or build / level / "reports" / REPORTS.get(level, "scan_chains.txt"))
    if level != "xp_top":
        return own
    lengths = dict(own)
    for first, part in TILE_CHAINS.values():
        for chain, length in chain_lengths(build / part / "reports" / "scan_chains.txt").items():
            lengths[first + chain] = length
    return lengths


def bench(level, ports, lengths, wrapper=False):
    if wrapper:
        chains = 1
        held = {"scan_en": 0, "scan_mode": 0, "rst_n": 1, "presetn": 1, "wrp_shift": 1}
        serial = {"wrp_si": "scan_in", "wrp_so": "scan_out"}
        inverting = False
    else:
        chains = ports["scan_in"][1]
        held = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "presetn": 1}
        serial = {"scan_in": "scan_in", "scan_out": "scan_out"}
        inverting = True
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        raise SystemExit(f"scan shift: no expected length for chains {missing} of {level}")
    # Both clock ports take the one shift clock, since every chain stays in one domain.
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("clk", "pclk"):
            connections.append(f".{name}(clk)")
        elif name in serial:
            connections.append(f".{name}({serial[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'d{held.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    table = "\n".join(f"    length[{chain}] = {lengths[chain]};" for chain in range(chains))
    longest = max(lengths[chain] for chain in range(chains))
    return f"""`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {3 * longest + 6};
  localparam bit INVERTING = {int(inverting)};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  logic trace [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int inverted [CHAINS];
  int failures = 0;

  {level} dut ({", ".join(connections)});

  // STREAM
  // Alternating bits that fill the chain, as many zeros, then a single one that walks through every flop
  function automatic logic stream(int chain, int index);
    if (index < length[chain]) return index[0];
    if (index == 2 * length[chain]) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
{table}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        trace[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          // Every scan flop drives its successor from QN, so a scan chain of odd length inverts.
          logic expected;
          expected = stream(chain, cycle - length[chain]) ^ (INVERTING && length[chain][0]);
          if (scan_out[chain] !== expected) mismatches[chain]++;
          if (scan_out[chain] !== ~expected) inverted[chain]++;
        end
        scan_in[chain] = stream(chain, cycle);
      end
      #{HALF_PERIOD_PS} clk = 1'b1;
      #{HALF_PERIOD_PS} clk = 1'b0;
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival;
      arrival = -1;
      for (int cycle = CYCLES - 2; cycle > 0; cycle--) begin
        if (trace[chain][cycle] !== trace[chain][CYCLES - 1]) begin
          if (trace[chain][cycle - 1] === trace[chain][CYCLES - 1]) arrival = cycle;
          break;
        end
      end
      if (arrival < 0)
        $display("chain %0d: %0d flops expected, the walking one never came out, %0d of %0d bits wrong", chain,
                 length[chain], mismatches[chain], CYCLES - length[chain]);
      else
        $display("chain %0d: %0d flops expected, %0d measured, %0d of %0d bits wrong%s", chain, length[chain],
                 arrival - 2 * length[chain], mismatches[chain], CYCLES - length[chain],
                 inverted[chain] == 0 ? " (every bit inverted)" : "");
      if (mismatches[chain] != 0) failures++;
    end
    if (failures != 0) $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
"""


def netlist_of(level, build):
    # A netlist older than the chain report belongs to an earlier stitch, as while a level is being rebuilt.
    report = build / level / "reports" / REPORTS.get(level, "scan_chains.txt")
    stitched = report.stat().st_mtime if report.exists() else 0
    for stage in ("final.v", "place.v"):
        path = build / level / stage
        if path.exists() and path.stat().st_mtime >= stitched:
            return path
    raise SystemExit(f"scan shift: no netlist of {level} in {build / level} as new as its chain report")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--cells", type=Path, required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--chains", type=Path, help="chain list in place of the level's own report")
    parser.add_argument("--netlist", type=Path, help="netlist of the level in place of its final or placed one")
    parser.add_argument("--wrapper", action="store_true", help="shift the die wrapper register instead")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, given -f FILES --top TOP")
    arguments = parser.parse_args()

    level = arguments.level
    netlists = [arguments.netlist or netlist_of(level, arguments.build)]
    if level == "xp_top":
        netlists += [netlist_of(part, arguments.build) for part in ("xp_port", "xp_vport")]
    ports = module_ports(netlists[0], level)
    if arguments.wrapper:
        if "wrp_si" not in ports:
            raise SystemExit(f"scan shift: {level} has no die wrapper register")
        lengths = chain_lengths(arguments.chains) if arguments.chains else {0: WRAPPER_CELLS}
    else:
        lengths = expected_lengths(level, arguments.build, arguments.chains)

    work = arguments.work / (f"{level}_wrapper" if arguments.wrapper else level)
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_shift_tb.sv").write_text(bench(level, ports, lengths, arguments.wrapper))
    files = [arguments.cells, *map(Path, arguments.models), *netlists, work / "scan_shift_tb.sv"]
    for path in files:
        if not path.exists():
            raise SystemExit(f"scan shift: missing {path}")
    (work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    what = "die wrapper register" if arguments.wrapper else "scan chains"
    print(f"scan shift: {what} of {level} from {', '.join(map(str, netlists))}")
    start = time.time()
    command = shlex.split(arguments.simulate) + ["-f", str((work / "files.f").resolve()), "--top", "scan_shift_tb"]
    with open(work / "simulation.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    output = (work / "simulation.log").read_text()
    for line in output.splitlines():
        if line.startswith("chain ") or "SCAN SHIFT" in line:
            print(line)
    print(f"scan shift: {level} simulated in {time.time() - start:.0f} s, log {work / 'simulation.log'}")
    if "SCAN SHIFT" not in output:
        print("\n".join(output.splitlines()[-20:]))
    if result.returncode != 0 or "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
        sys.exit(f"scan shift: {level} failed")


if __name__ == "__main__":
    main()
