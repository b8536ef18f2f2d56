#!/usr/bin/env python3
"""Picture of global-route overflow over the macros of a level, as a small PNG."""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text, units, die


def macro_boxes(def_text, units, lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    boxes = []
    components = def_text[def_text.index("COMPONENTS"):def_text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        boxes.append((x, y, x + width, y + height))
    return boxes


def read_overflow(path):
    entry = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    cells = [(int(c), float(x1), float(y1), float(x2), float(y2)) for c, x1, y1, x2, y2 in entry.findall(open(path).read())]
    if not cells and "violation type" in open(path).read():
        sys.exit("congestion_map: no entry of the report could be read")
    return cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    text, units, die = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * args.width for _ in range(height)]

    def fill(box, color, outline=False):
        x1 = max(0, int((box[0] - die[0]) * scale))
        x2 = min(args.width - 1, int((box[2] - die[0]) * scale))
        y1 = max(0, int((die[3] - box[3]) * scale))
        y2 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if not outline or y in (y1, y2) or x in (x1, x2):
                    pixels[y][x] = color

    # overflow per gcell edge, summed over layers, darker for more tracks
    totals = {}
    for congestion, x1, y1, x2, y2 in read_overflow(args.report):
        key = (x1, y1, x2, y2)
        totals[key] = totals.get(key, 0) + congestion
    for key, congestion in totals.items():
        shade = max(0, 230 - 25 * congestion)
        fill(key, (255, shade, shade // 2))
    for box in macro_boxes(text, units, args.lef):
        fill(box, (40, 40, 160), outline=True)
    fill(die, (0, 0, 0), outline=True)
    write_png(args.png, args.width, height, [[channel for pixel in row for channel in pixel] for row in pixels])
    print(f"congestion_map: {len(totals)} gcells over capacity, {sum(totals.values())} tracks, picture {args.png}")


if __name__ == "__main__":
    main()
