#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET = 5.0
FEW = 64


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def supply(run, net):
    path = Path(run) / "ir" / f"{net}.log"
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(path), re.M)
    if not match:
        raise InputError(f"{path}: no supply voltage")
    return float(match.group(1))


def voltages(run, net):
    # Rows of a run's node voltages as (instance, x, y, volts)
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise InputError(f"{path}: the first line is not the voltage table's header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: a location or voltage that is not a number")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path}:{number}: a location or voltage that is not finite")
            rows.append((fields[0], x, y, volts))
    if not rows:
        raise InputError(f"{path}: no nodes")
    return rows


def placements(def_file):
    text = read_text(def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{def_file}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    found = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section.group(1)):
        found[name] = (master, int(x) / scale, int(y) / scale, orient)
    return found


def sizes(lef_files):
    found = {}
    for lef in lef_files:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(lef), re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if size:
                found[name] = (float(size.group(1)), float(size.group(2)))
    return found


def transform(placement, size, x, y):
    _, origin_x, origin_y, orient = placement
    width, height = size
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    raise InputError(f"orientation {orient} is not handled")


class Nodes:
    # The top's nodes of one instance, bucketed for a nearest search unless there are only a few
    def __init__(self, points):
        self.points = points
        self.buckets = {}
        for x, y, drop in points:
            self.buckets.setdefault((int(x // BUCKET), int(y // BUCKET)), []).append((x, y, drop))

    def nearest(self, x, y):
        if len(self.points) <= FEW:
            return min(self.points, key=lambda node: (node[0] - x) ** 2 + (node[1] - y) ** 2)
        column, row = int(x // BUCKET), int(y // BUCKET)
        best = None
        ring = 0
        while ring < 1000:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for node in self.buckets.get((i, j), ()):
                        distance = (node[0] - x) ** 2 + (node[1] - y) ** 2
                        if best is None or distance < best[0]:
                            best = (distance, node)
            # A node found in this ring may still lose to one a ring further out.
            if best is not None and math.sqrt(best[0]) <= ring * BUCKET:
                return best[1]
            ring += 1
        return best[1] if best else None


def combine(options, net):
    top_supply = supply(options.top, net)
    is_ground = top_supply == 0.0

    def drop(volts, level_supply):
        return volts - level_supply if is_ground else level_supply - volts

    top_rows = voltages(options.top, net)
    by_instance = {}
    for instance, x, y, volts in top_rows:
        by_instance.setdefault(instance, []).append((x, y, drop(volts, top_supply)))
    top_worst = max(((drop(volts, top_supply), instance, x, y) for instance, x, y, volts in top_rows))
    combined_worst = top_worst
    partition_worst = {}

    for master, run in options.partition:
        level_supply = supply(run, net)
        part_rows = voltages(run, net)
        instances = [name for name, place in options.placements.items() if place[0] == master]
        if not instances:
            raise InputError(f"{options.def_file}: no instance of {master}")
        if master not in options.sizes:
            raise InputError(f"no LEF gives the size of {master}")
        partition_worst[master] = max((drop(volts, level_supply), instance, x, y)
                                      for instance, x, y, volts in part_rows)
        for name in instances:
            if name not in by_instance:
                raise InputError(f"{options.top}/ir/{net}.voltage.csv: no node of {name}")
            nodes = Nodes(by_instance[name])
            for instance, x, y, volts in part_rows:
                tile_x, tile_y = transform(options.placements[name], options.sizes[master], x, y)
                top_x, top_y, top_drop = nodes.nearest(tile_x, tile_y)
                total = top_drop + drop(volts, level_supply)
                if total > combined_worst[0]:
                    combined_worst = (total, f"{name}.{instance}", tile_x, tile_y)

    missing = {name for name, place in options.placements.items() if place[0] in options.partition_masters}
    missing -= set(by_instance)
    if missing:
        raise InputError(f"{options.top}/ir/{net}.voltage.csv: no node of {', '.join(sorted(missing))}")
    return top_worst, partition_worst, combined_worst


def percent(volts, reference):
    return 100.0 * volts / reference


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each rail, the top's and a partition's at "
                                     "the same place added, from the sign-off runs' IR outputs.")
    parser.add_argument("--top", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the tile's DEF that the run judged")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=FOLDER",
                        help="a partition's sign-off output folder")
    parser.add_argument("--lef", action="extend", nargs="+", default=[], help="LEFs with the partitions' sizes")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-net", default="VDD", help="net whose supply the percentages are of")
    parser.add_argument("--limit", type=float, default=2.5, help="combined drop limit in percent of the supply")
    parser.add_argument("--out", help="file for the table as well")
    options = parser.parse_args()

    lines = []
    try:
        options.partition = [tuple(entry.split("=", 1)) for entry in options.partition]
        if not options.partition or any(len(entry) != 2 for entry in options.partition):
            raise InputError("give each partition as MASTER=FOLDER")
        options.partition_masters = {master for master, _ in options.partition}
        options.placements = placements(options.def_file)
        options.sizes = sizes(options.lef)
        reference = supply(options.top, options.power_net)
        if reference <= 0.0:
            raise InputError(f"{options.power_net} has no supply above 0 V")
        results = {net: combine(options, net) for net in options.nets}
    except (InputError, OSError) as error:
        print(f"ir_combined: {error}", file=sys.stderr)
        return 2

    failed = False
    lines.append(f"Static drop in % of {reference:.3f} V (mV), limit {options.limit:.1f}% combined")
    lines.append("")
    for net, (top_worst, partition_worst, combined_worst) in results.items():
        lines.append(f"{net}")
        lines.append(f"  top alone        {percent(top_worst[0], reference):6.3f}% ({1000 * top_worst[0]:.2f} mV)"
                     f" at {top_worst[1]} ({top_worst[2]:.3f}, {top_worst[3]:.3f})")
        for master, worst in partition_worst.items():
            lines.append(f"  {master:<16} {percent(worst[0], reference):6.3f}% ({1000 * worst[0]:.2f} mV)"
                         f" at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
        state = "pass" if percent(combined_worst[0], reference) <= options.limit else "FAIL"
        failed |= state == "FAIL"
        lines.append(f"  combined         {percent(combined_worst[0], reference):6.3f}%"
                     f" ({1000 * combined_worst[0]:.2f} mV) at {combined_worst[1]}"
                     f" ({combined_worst[2]:.3f}, {combined_worst[3]:.3f}): {state}")
    text = "\n".join(lines)
    print(text)
    if options.out:
        Path(options.out).write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
