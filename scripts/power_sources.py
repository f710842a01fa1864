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
    parser.add_argument("--bond-pins", default="z_*", help="pattern of the bond terminal pins")
    parser.add_argument("--terminal-layer", default="M7", help="layer of the supply bond terminals")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spacing = round(options.spacing * units)
    all_pins = pins(text)
    keep_out = window(all_pins, options.bond_pins)

    def crosses(x, low, high):
        return keep_out and keep_out[0] <= x <= keep_out[2] and low <= keep_out[3] and high >= keep_out[1]

    found = straps(text, options.layer)
    if not found:
        sys.exit(f"power_sources: no {options.layer} straps in {options.def_file}")

    # The window's own straps cross it and carry no feed point, so only the tile's straps beyond it are taken.
    # On those, one point a rail every spacing in both directions.
    print("[power]")
    for net, shapes in sorted(found.items()):
        shapes = [shape for shape in shapes if not crosses(*shape)]
        columns = sorted({x for x, _, _ in shapes})
        chosen = []
        for x in columns:
            if not chosen or x - chosen[-1] >= spacing:
                chosen.append(x)
        points = []
        for x in chosen:
            for _, low, high in sorted(shape for shape in shapes if shape[0] == x):
                y = spacing // 2
                while y <= high:
                    if y >= low:
                        points.append((options.layer, x, y))
                    y += spacing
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
