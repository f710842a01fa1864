#!/usr/bin/env python3
"""Budget record tables from the flat timing reports of two runs."""
import argparse
import re
import sys

# INTERFACES
# name, direction, port groups, budget before, budget after (max/min in ps; shift mode holds every port to 60%)
PORT_INTERFACES = [
    ("link input", "input", ["rx_valid", "rx_vc", "rx_flit"], "720/0", "720/0"),
    ("link output", "output", ["rx_credit", "tx_valid", "tx_vc", "tx_flit"], "690/0", "690/0"),
    ("crossbar output", "output", ["xb_out_flit"], "440/0", "440/0"),
    ("crossbar input", "input", ["xb_in_flit"], "745/45", "745/45"),
    ("crossbar control", "input", ["xb_in_valid", "xb_in_vc"], "450/45", "450/45"),
    ("allocator request", "output", ["sa_req_valid", "sa_req_vc", "sa_req_port"], "740/0", "740/0"),
    ("allocator grant", "input", ["sa_grant"], "775/45", "775/45"),
    ("credit hint", "input", ["sa_credit_ok"], "280/45", "280/45"),
    ("configuration", "input", ["cfg_cols_m1", "cfg_rows_m1", "cfg_x", "cfg_x_west", "cfg_y", "cfg_z", "cfg_port"],
     "250/0", "250/0"),
    ("errors", "output", ["err_parity", "err_illegal"], "650/0", "650/0"),
    ("reset", "input", ["rst_n"], "450/0", "450/0"),
    ("scan inputs", "input", ["scan_en", "scan_in"], "655/0", "655/0"),
    ("scan outputs", "output", ["scan_out"], "715/0", "715/0"),
]
VPORT_INTERFACES = [entry for entry in PORT_INTERFACES if not entry[0].startswith("link")] + [
    ("bond input", "input", ["z_rx_valid", "z_rx_vc", "z_rx_flit", "z_tx_credit"], "444.4/0", "444.4/-10"),
    ("bond output", "output", ["z_rx_credit", "z_tx_valid", "z_tx_vc", "z_tx_flit"], "444.4/0", "444.4/0"),
    ("credits to the top", "output", ["tx_credit"], "595/0", "595/0"),
    ("wrapper controls", "input", ["wrp_shift", "wrp_capture", "wrp_update", "wrp_intest", "wrp_extest", "wrp_si"],
     "550/0", "550/0"),
    ("wrapper output", "output", ["wrp_so"], "615/0", "615/0"),
]
TOP_INTERFACES = [
    ("planar link inputs", "input", [f"{edge}_{port}" for edge in "nesw"
                                     for port in ("rx_valid", "rx_vc", "rx_flit", "tx_credit")], "488.8/0", "488.8/0"),
    ("planar link outputs", "output", [f"{edge}_{port}" for edge in "nesw"
                                       for port in ("rx_credit", "tx_valid", "tx_vc", "tx_flit")], "488.8/0",
     "488.8/0"),
    ("bond inputs", "input", ["z_rx_valid", "z_rx_vc", "z_rx_flit", "z_tx_credit"], "444.4/0", "444.4/0"),
    ("bond outputs", "output", ["z_rx_credit", "z_tx_valid", "z_tx_vc", "z_tx_flit"], "444.4/0", "444.4/0"),
    ("local port inputs", "input", ["loc_rx_valid", "loc_rx_vc", "loc_rx_flit", "loc_tx_credit"], "400/0", "400/0"),
    ("local port outputs", "output", ["loc_rx_credit", "loc_tx_valid", "loc_tx_vc", "loc_tx_flit"], "400/0",
     "400/0"),
    ("cluster inputs", "input", ["clu_req_in", "clu_rdata_in"], "444.4/0", "444.4/0"),
    ("cluster outputs", "output", ["clu_req_out", "clu_rdata_out"], "444.4/0", "444.4/0"),
    ("APB inputs (pclk)", "input", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_pstrb",
                                    "apb_pprot"], "5000/0", "5000/0"),
    ("APB outputs (pclk)", "output", ["apb_prdata", "apb_pready", "apb_pslverr"], "5000/0", "5000/0"),
    ("scan and wrapper inputs", "input", ["scan_en", "scan_mode", "scan_in", "wrp_shift", "wrp_capture",
                                          "wrp_update", "wrp_intest", "wrp_extest", "wrp_si"], "444.4/0", "444.4/0"),
    ("scan and wrapper outputs", "output", ["scan_out", "wrp_so"], "444.4/0", "444.4/0"),
    ("core reset", "input", ["rst_n"], "bound at mean arrival", "bound at pin edge"),
    ("APB reset", "input", ["presetn"], "bound at mean arrival", "bound at pin edge"),
]
LEVELS = [
    ("xp_port", ["u_port_n", "u_port_e", "u_port_s", "u_port_w"], PORT_INTERFACES),
    ("xp_vport", ["u_vport"], VPORT_INTERFACES),
]

GROUP_LINE = re.compile(r"^(u_\w+)\s+(input|output)\s+(\w+)\s+(\S+)\s+(\S+)\s*$")
TILE_LINE = re.compile(r"^(input|output)\s+(\w+)\s+(\S+)\s+(\S+)\s*$")
SIDE_LINE = re.compile(r"^(u_\w+)\s+(inputs|outputs)\s+(\S+)\s+(\S+)\s*$")


def read_report(path):
    groups = {}
    sides = {}
    tile = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if "Verdict: pass" not in lines and "Verdict: fail" not in lines:
        sys.exit(f"budget tables: {path} has no verdict line, so the run did not finish")
    for line in lines:
        match = GROUP_LINE.match(line)
        if match:
            instance, direction, group, setup, hold = match.groups()
            groups[(instance, direction, group)] = (setup, hold)
            continue
        match = TILE_LINE.match(line)
        if match:
            direction, group, setup, hold = match.groups()
            tile[(direction, group)] = (setup, hold)
            continue
        match = SIDE_LINE.match(line)
        if match:
            instance, side, setup, hold = match.groups()
            sides[(instance, side)] = (setup, hold)
    if not groups or not sides or not tile:
        sys.exit(f"budget tables: {path} has no boundary slack tables")
    return groups, sides, tile


def worst(values):
    numbers = [float(value) for value in values if value != "-"]
    return f"{min(numbers):.1f}" if numbers else "-"


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="functional-mode report of the first flat run")
    parser.add_argument("second", help="functional-mode report of the second flat run")
    args = parser.parse_args()
    runs = [read_report(args.first), read_report(args.second)]

    # Each instance's boundary slack, inputs and outputs apart
    rows = []
    for level, instances, _ in LEVELS:
        for instance in instances:
            for side in ("inputs", "outputs"):
                cells = [instance, side]
                for _, sides, _ in runs:
                    if (instance, side) not in sides:
                        sys.exit(f"budget tables: no {side} line for {instance}")
                    cells += list(sides[(instance, side)])
                rows.append(cells)
    print(table(["instance", "ports", "first SS setup", "first FF hold", "second SS setup", "second FF hold"], rows))
    print()

    # Each interface's budget and its worst instance in each run
    for level, instances, interfaces in LEVELS:
        rows = []
        for name, direction, port_groups, before, after in interfaces:
            cells = [name, before, after]
            for groups, _, _ in runs:
                found = [groups[(instance, direction, group)] for instance in instances for group in port_groups
                         if (instance, direction, group) in groups]
                if not found:
                    sys.exit(f"budget tables: no line for {level} {name}")
                cells += [worst(setup for setup, _ in found), worst(hold for _, hold in found)]
            rows.append(cells)
        print(level)
        print()
        print(table(["interface", "before", "after", "first SS setup", "first FF hold", "second SS setup",
                     "second FF hold"], rows))
        print()

    # The tile's own ports
    rows = []
    for name, direction, port_groups, before, after in TOP_INTERFACES:
        cells = [name, before, after]
        for _, _, tile in runs:
            found = [tile[(direction, group)] for group in port_groups if (direction, group) in tile]
            if not found:
                sys.exit(f"budget tables: no line for the tile's {name}")
            cells += [worst(setup for setup, _ in found), worst(hold for _, hold in found)]
        rows.append(cells)
    print("xp_top")
    print()
    print(table(["interface", "before", "after", "first SS setup", "first FF hold", "second SS setup",
                 "second FF hold"], rows))


if __name__ == "__main__":
    main()
