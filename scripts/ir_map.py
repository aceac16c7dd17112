#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py   Picture of a rail's drop map
# ----------------------------------------------------------------------

import argparse
import struct
import sys
import zlib

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------
# Blue at no drop through green and yellow to red at the limit; bins
# over the limit are drawn magenta, bins without cells dark grey.
RAMP = [(0.00, (20, 40, 140)), (0.35, (30, 160, 90)), (0.70, (235, 215, 40)), (1.00, (215, 30, 30))]
OVER = (230, 0, 230)
EMPTY = (50, 50, 50)
SOURCE = (255, 255, 255)


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    limit = None
    bin_um = None
    sources = []
    rows = []
    with open(args.map) as file:
        for line in file:
            words = line.split()
            if line.startswith("# source"):
                sources.append((float(words[2]), float(words[3])))
            elif line.startswith("#"):
                limit = float(words[words.index("limit") + 1])
                bin_um = float(words[words.index("rows") + 2])
            elif line.strip():
                rows.append([float(value) for value in line.split(",")])
    if limit is None or bin_um is None or not rows:
        sys.exit(f"ir_map: {args.map} has no header or no rows")

    scale = args.scale
    height = len(rows) * scale
    width = len(rows[0]) * scale
    pixels = []
    for row in rows:
        line = []
        for value in row:
            line.extend([EMPTY if value < 0 else colour(value / limit)] * scale)
        pixels.extend([list(line) for _ in range(scale)])

    # Taps as white squares
    for x, y in sources:
        column = int(x / bin_um * scale)
        row = height - 1 - int(y / bin_um * scale)
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = SOURCE

    # Colour bar from no drop to the limit, then the magenta of excess
    bar = []
    for column in range(width):
        share = 1.1 * column / (width - 1)
        bar.append(colour(share))
    pixels.extend([[(255, 255, 255)] * width] * 4)
    pixels.extend([list(bar) for _ in range(12)])

    write_png(args.image, pixels)
    print(f"ir_map: wrote {args.image}, {width} x {len(pixels)} pixels")


if __name__ == "__main__":
    main()
