#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_ports import module_ports

# Setup is compared at SS with the slow model, hold at FF with the fast one.
CHECKS = (("setup", "ss", "slow"), ("hold", "ff", "fast"))


def write_wrapper(netlist, path):
    ports = module_ports(netlist, "xp_top")
    lines = [f"module xp_top_model ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  xp_top u_tile ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_slacks(path):
    """{port: (setup, hold)} in ps, None where no path is constrained"""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: not a port and two slacks: {line}")
        values = []
        for field in fields[1:]:
            value = float(field)
            values.append(None if math.isinf(value) or abs(value) >= 1e20 else value)
        slacks[fields[0]] = tuple(values)
    if not slacks:
        raise SystemExit(f"{path}: no ports")
    return slacks


def compare(flat, model, check):
    """Rows {(group, check): [ports, flat worst, model worst, largest difference, its port]}, the largest difference
    and the problems of one check"""
    index = 0 if check == "setup" else 1
    problems = [f"{port}: only on the {'flat' if port in flat else 'model'} side"
                for port in sorted(set(flat) ^ set(model))]
    rows = {}
    largest = (0.0, "")
    for port in sorted(set(flat) & set(model)):
        flat_slack = flat[port][index]
        model_slack = model[port][index]
        if (flat_slack is None) != (model_slack is None):
            problems.append(f"{port}: {check} is timed on the {'flat' if model_slack is None else 'model'} side only")
            continue
        if flat_slack is None:
            continue
        row = rows.setdefault((re.sub(r"\[\d+\]$", "", port), check), [0, flat_slack, model_slack, 0.0, ""])
        row[0] += 1
        row[1] = min(row[1], flat_slack)
        row[2] = min(row[2], model_slack)
        difference = model_slack - flat_slack
        if abs(difference) >= abs(row[3]):
            row[3:] = [difference, port]
        if abs(difference) >= abs(largest[0]):
            largest = (difference, port)
    return rows, largest, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", help="command of the layout tool, without its script")
    parser.add_argument("--flat", help="folder of the flat netlists and parasitics")
    parser.add_argument("--netlist", help="the tile's netlist, for its ports")
    parser.add_argument("--model", nargs=2, action="append", metavar=("CORNER", "LIBERTY"), default=[])
    parser.add_argument("--libs-ss")
    parser.add_argument("--libs-ff")
    parser.add_argument("--sdc")
    parser.add_argument("--work")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--slacks", nargs=2, metavar=("FLAT", "MODEL"), help="compare two files of port slacks only")
    options = parser.parse_args()

    if options.slacks:
        flat, model = read_slacks(options.slacks[0]), read_slacks(options.slacks[1])
        problems = list(dict.fromkeys(compare(flat, model, "setup")[2] + compare(flat, model, "hold")[2]))
        for problem in problems:
            print(f"tile model: {problem}")
        print(f"tile model: {'fail' if problems else 'pass'}")
        return 1 if problems else 0

    needed = ("layout", "flat", "netlist", "libs_ss", "libs_ff", "sdc", "work")
    if not all(getattr(options, name) for name in needed) or sorted(dict(options.model)) != ["fast", "slow"]:
        parser.error("without --slacks, every option but --threads is needed, and --model for slow and fast")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "xp_top_model.v"
    write_wrapper(options.netlist, wrapper)
    models = dict(options.model)
    libraries = {"ss": options.libs_ss, "ff": options.libs_ff}
    script = Path(__file__).parent.parent / "flow" / "tile_model_check.tcl"

    slacks = {}
    for check, corner, model_corner in CHECKS:
        for side in ("flat", "model"):
            out = work / f"{side}_{corner}.tsv"
            out.unlink(missing_ok=True)
            environment = dict(os.environ, SIDE=side, FLAT=options.flat, WRAPPER=str(wrapper), SDC=options.sdc,
                               MODEL=models[model_corner], LIBS=libraries[corner], OUT=str(out),
                               THREADS=options.threads)
            log = work / f"{side}_{corner}.log"
            result = subprocess.run(shlex.split(options.layout) + ["-log", str(log), str(script)], env=environment,
                                    stdout=subprocess.DEVNULL)
            if result.returncode != 0 or not out.is_file():
                raise SystemExit(f"tile model: the {side} session at {corner} failed, see {log}")
            slacks[side, corner] = read_slacks(out)

    rows = {}
    largest = {}
    problems = []
    for check, corner, _ in CHECKS:
        check_rows, largest[check], check_problems = compare(slacks["flat", corner], slacks["model", corner], check)
        rows.update(check_rows)
        problems += check_problems

    problems = list(dict.fromkeys(problems))
    if not rows:
        problems.append("no port is timed on both sides")
    faults = sorted(Path(options.flat).glob("*.spef.faults"))
    lines = ["Tile model against flat timing", ""]
    for fault in faults:
        lines += [f"FAULTS: {fault.read_text().strip()}. The flat side is timed on approximate parasitics there, "
                  "so the comparison is no pass.", ""]
    lines += ["Slack at each port of the tile with the tile's functional constraints, setup at SS against the slow "
              "model and hold at FF against the fast one. Port delays count from the clock's source on both sides, "
              "so these are not the sign-off's slacks, which count from the tile's mean clock arrival. A difference "
              "is the model's slack less the flat slack.", ""]
    rule = "================  =====  =====  ========  ========  ==========  ===================="
    lines += [rule, "ports             check  count  flat      model     largest     at port",
              "                                (ps)      (ps)      difference", rule]
    for (group, check), (count, flat_worst, model_worst, difference, port) in sorted(rows.items()):
        lines.append(f"{group:16}  {check:5}  {count:5}  {flat_worst:8.1f}  {model_worst:8.1f}  {difference:10.1f}  "
                     f"{port}")
    lines += [rule, ""]
    for check in ("setup", "hold"):
        difference, port = largest[check]
        lines.append(f"Largest {check} difference: {difference:.1f} ps at {port}.")
    lines.append("")
    lines += [f"PROBLEM: {problem}" for problem in problems]
    report = work / "report.rst"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems or faults else 0


if __name__ == "__main__":
    sys.exit(main())
