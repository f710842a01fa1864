#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

PARTITIONS = {"xp_port": 4, "xp_vport": 1}
MACRO = "fakeregfile_64x64"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def kind(master):
    if master in PARTITIONS:
        return "partition"
    if master == MACRO:
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def netlist_kinds(path):
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[kind(match.group(1))] += 1
    return counts


def def_kinds(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    counts[kind(match.group(2))] += 1
    if not inside:
        sys.exit(f"cell counts: {path} has no COMPONENTS section")
    return counts


def cells(counts):
    return counts["logic"] + counts["tie"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    options = parser.parse_args()

    # LEVELS
    # The top's own cells at placement are read from its placed tile, every other figure from the level's files.
    files = {
        "xp_port": ("xp_port/synth.v", "xp_port/place.def", "xp_port/final.def"),
        "xp_vport": ("xp_vport/synth.v", "xp_vport/place.def", "xp_vport/final.def"),
        "xp_top": ("xp_top/synth.v", "xp_top/tile_place.def", "xp_top/final.def"),
    }
    counts = {}
    for level, paths in files.items():
        found = []
        for path in paths:
            path = os.path.join(options.build, path)
            if not os.path.isfile(path):
                sys.exit(f"cell counts: no {path}")
            found.append(netlist_kinds(path) if path.endswith(".v") else def_kinds(path))
        counts[level] = found

    # TABLE
    rows = []
    tile = [collections.Counter(), collections.Counter(), collections.Counter()]
    for level, found in counts.items():
        copies = PARTITIONS.get(level, 1)
        name = "top (own)" if level == "xp_top" else level
        synthesis, placed, routed = found
        rows.append((name, copies, cells(synthesis), cells(placed), placed["tie"], placed["tap"], cells(routed),
                     routed["fill"], placed["macro"]))
        for total, part in zip(tile, found):
            for key, value in part.items():
                if key != "partition":
                    total[key] += copies * value
    synthesis, placed, routed = tile
    rows.append(("tile", 1, cells(synthesis), cells(placed), placed["tie"], placed["tap"], cells(routed),
                 routed["fill"], placed["macro"]))

    rule = "  ".join(["=" * 11] + ["=" * 9] * 8)
    print("Cell counts from", options.build)
    print()
    print("Cells are standard cells with tie cells in, and taps, fill, decap, macros and partitions out. The")
    print("columns of ties, taps and macros are of the placed design, fill of the routed one. The tile row")
    print("counts four xp_port, one xp_vport and the top's own cells.")
    print()
    print(rule)
    print("level        instances  synthesis  placed     ties       taps       routed     fill       macros")
    print(rule)
    for name, copies, *figures in rows:
        copies = "" if name == "tile" else str(copies)
        print(f"{name:<11}  {copies:>9}  " + "  ".join(f"{figure:>9,}" for figure in figures))
    print(rule)


if __name__ == "__main__":
    main()
