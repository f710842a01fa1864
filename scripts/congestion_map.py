#!/usr/bin/env python3
import argparse
import re
import struct
import zlib


def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS BLOCK", body):
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
                sizes[name] = (float(width), float(height))
    return sizes


def placed_blocks(def_text, sizes):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", def_text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, blocks


def overflow(report):
    found = []
    text = open(report).read()
    pattern = (r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
               r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for capacity, usage, excess, x0, y0, x1, y1 in re.findall(pattern, text):
        found.append((int(excess), float(x0), float(y0), float(x1), float(y1)))
    return found


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw global route overflow over the blocks of a placed design.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    options = parser.parse_args()

    die, blocks = placed_blocks(open(options.def_file).read(), block_sizes(options.lef))
    scale = options.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[24, 24, 32] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                line[3 * column:3 * column + 3] = colour

    # Blocks grey, overflow from yellow (one track) to red (four and more)
    for box in blocks:
        fill(*box, (90, 90, 100))
    for excess, *box in sorted(overflow(options.report)):
        level = min(excess, 4)
        fill(*box, (255, 255 - 60 * level, 0))
    write_png(options.out, width, height, pixels)


if __name__ == "__main__":
    main()
