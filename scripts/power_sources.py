#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"power_sources: no {section} section")
    return [part for part in match.group(1).split(";") if part.strip()]


def straps(text, layer):
    found = {}
    for statement in statements(text, "SPECIALNETS"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            found.setdefault(name.group(1), []).append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    return found


def pins(text):
    # Each port of each pin as (pin, net, layer, x, y), the centre of its shape
    found = []
    for statement in statements(text, "PINS"):
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not name:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                           r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        for layer, x0, y0, x1, y1, x, y in ports:
            found.append((name.group(1), name.group(2), layer,
                          int(x) + (int(x0) + int(x1)) // 2, int(y) + (int(y0) + int(y1)) // 2))
    return found


def window(all_pins, pattern):
    points = [(x, y) for pin, _, _, x, y in all_pins if fnmatch.fnmatchcase(pin, pattern)]
    if not points:
        return None
    xs = sorted({x for x, _ in points})
    pitch = min(b - a for a, b in zip(xs, xs[1:]))
    half = pitch // 2
    return (xs[0] - half, min(y for _, y in points) - half, xs[-1] + half, max(y for _, y in points) + half)


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources table of a tile from its grid DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--spacing", type=float, default=20.0, help="um between feed points of a rail")
    parser.add_argument("--reach", type=float, default=5.0, help="um from a lattice point to its strap")
    parser.add_argument("--bond-pins", default="z_*", help="pattern of the bond terminal pins")
    parser.add_argument("--terminal-layer", default="M7", help="layer of the supply bond terminals")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spacing = round(options.spacing * units)
    all_pins = pins(text)
    keep_out = window(all_pins, options.bond_pins)

    def inside(x, y):
        return keep_out and keep_out[0] <= x <= keep_out[2] and keep_out[1] <= y <= keep_out[3]

    found = straps(text, options.layer)
    if not found:
        sys.exit(f"power_sources: no {options.layer} straps in {options.def_file}")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_x, die_y = int(die.group(3)), int(die.group(4))
    reach = round(options.reach * units)

    # A lattice at the spacing in both directions, from half a spacing off the die's south-west corner. Each point
    # outside the bond window goes onto the nearest strap of the rail that runs through it, if one lies within
    # the reach; the window's own straps count where they run beyond it.
    print("[power]")
    columns = range(spacing // 2, die_x + 1, spacing)
    lattice_rows = range(spacing // 2, die_y + 1, spacing)
    for net, shapes in sorted(found.items()):
        points = []
        for x in columns:
            for y in lattice_rows:
                near = [shape for shape in shapes if shape[1] <= y <= shape[2] and abs(shape[0] - x) <= reach]
                if near:
                    strap_x = min(near, key=lambda shape: abs(shape[0] - x))[0]
                    if not inside(strap_x, y):
                        points.append((options.layer, strap_x, y))

            # A piece of strap beyond the window that no row of the lattice crosses, such as a short strap at the
            # die's edge, takes one point at its middle, the nearest piece to the column for each span.
            pieces = []
            for strap_x, low, high in shapes:
                if abs(strap_x - x) > reach:
                    continue
                spans = [(low, high)]
                if keep_out and keep_out[0] <= strap_x <= keep_out[2]:
                    spans = [(low, min(high, keep_out[1])), (max(low, keep_out[3]), high)]
                for start, end in spans:
                    if end > start and not any(start <= y <= end for y in lattice_rows):
                        pieces.append((abs(strap_x - x), strap_x, start, end))
            taken = []
            for _, strap_x, start, end in sorted(pieces):
                if all(end < low or start > high for low, high in taken):
                    taken.append((start, end))
                    points.append((options.layer, strap_x, (start + end) // 2))
        if not points:
            sys.exit(f"power_sources: no feed point on {net}")

        # Supply bond terminals in the window, each a feed point of its rail
        terminals = [(layer, x, y) for _, pin_net, layer, x, y in all_pins
                     if pin_net == net and layer == options.terminal_layer]
        if keep_out and not terminals:
            sys.exit(f"power_sources: {net} has no supply terminal on {options.terminal_layer} in the bond window")
        rows = ",\n".join(f'  ["{layer}", {x / units:.3f}, {y / units:.3f}]' for layer, x, y in points + terminals)
        print(f"sources.{net} = [\n{rows},\n]")


if __name__ == "__main__":
    main()
