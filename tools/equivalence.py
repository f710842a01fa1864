#!/usr/bin/env python3
import gzip
import os
import re
import shutil
import subprocess
import sys


def main():
    level, rtl, libraries, macro, netlist, folder = sys.argv[1:7]
    threads = os.environ.get("THREADS", "4")
    rtl = [os.path.realpath(path) for path in rtl.split()]
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    # Liberty as plain text, one folder below the job
    plain = []
    for library in libraries.split():
        name = os.path.basename(library).removesuffix(".gz")
        target = os.path.join(inputs, name)
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rb") as source, open(target, "wb") as copy:
            shutil.copyfileobj(source, copy)
        plain.append(os.path.join("in", name))

    # Reference from the RTL, with the macro as a box and without the scan outputs
    boxes = []
    for path in rtl:
        with open(path) as handle:
            if re.search(rf"\bmodule\s+{macro}\b", handle.read()):
                boxes = ["--blackbox", macro]
    findings = os.path.join(folder, "findings.txt")
    command = ["gatesyn", "ref", "--threads", threads, "--top", level, "--remove-port", "scan_out",
               "-o", os.path.join(inputs, "ref.v"), "--findings", findings, *boxes]
    for library in plain:
        command += ["--lib", os.path.join(folder, library)]
    subprocess.run(command + rtl, check=True, cwd=folder)

    # Where the RTL leaves a value unknown (an index past the end, a case without default), the netlist may take
    # any value there, so the job lets an unknown of the reference match anything.
    with open(findings) as handle:
        open_values = [line.strip() for line in handle
                       if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in open_values:
        print(f"reference leaves a value open: {line}")
    golden_x = "dont_care" if open_values else "free"

    # Netlist copy whose scan outputs are inner wires
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{level}\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{level}'
verilog_design2_top: '{level}'
liberty_files: [{", ".join(f"'{path}'" for path in plain)}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: 4
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
threads: {threads}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equivalence of {netlist}: exit {result.returncode} (0 is a proof)")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
