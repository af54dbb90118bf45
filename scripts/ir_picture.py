#!/usr/bin/env python3
"""Drop map of VDD (top) and VSS (bottom) from the solver's voltage files, one colour scale for both
rails from zero (blue) to the worst pin (red). Grey has no cell pin, white squares are the feed points
and a black cross marks the worst pin of each rail.

Usage: python3 scripts/ir_picture.py PICTURE DIE_WIDTH DIE_HEIGHT SUPPLY VDD.csv VDD.vsrc VSS.csv VSS.vsrc
"""

import struct
import sys
import zlib

SCALE = 3
GAP = 6
LEVELS = 32
GREY, WHITE, BLACK = LEVELS, LEVELS + 1, LEVELS + 2


def palette():
    colours = []
    for level in range(LEVELS):
        t = level / (LEVELS - 1)
        # blue, cyan, green, yellow, red
        stops = [(0, 0, 160), (0, 170, 220), (40, 180, 60), (240, 220, 0), (210, 20, 20)]
        position = t * (len(stops) - 1)
        low = min(int(position), len(stops) - 2)
        part = position - low
        colours.append(tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1])))
    return colours + [(110, 110, 110), (255, 255, 255), (0, 0, 0)]


def drops(voltages, supply, columns, rows):
    grid = [[None] * columns for _ in range(rows)]
    with open(voltages) as lines:
        next(lines)
        values = [line.rstrip().split(",") for line in lines]
    if not values:
        sys.exit(f"{voltages} holds no voltage")
    worst = (0.0, 0, 0)
    for value in values:
        x, y, voltage = float(value[3]), float(value[4]), float(value[5])
        drop = abs(supply - voltage)
        column, row = min(int(x), columns - 1), min(int(y), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
        if drop > worst[0]:
            worst = (drop, column, row)
    return grid, worst


def feed_points(sources):
    with open(sources) as lines:
        return [tuple(float(word) for word in line.split(",")[:2]) for line in lines if line.strip()]


def panel(grid, worst, points, top, columns, rows):
    pixels = [[GREY] * (columns * SCALE) for _ in range(rows * SCALE)]
    for row in range(rows):
        for column in range(columns):
            drop = grid[row][column]
            if drop is not None:
                level = min(LEVELS - 1, int(drop / top * (LEVELS - 1) + 0.5))
                for dy in range(SCALE):
                    pixels[(rows - 1 - row) * SCALE + dy][column * SCALE:(column + 1) * SCALE] = [level] * SCALE
    height = rows * SCALE
    for x, y in points:
        px, py = int(x * SCALE), height - 1 - int(y * SCALE)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= py + dy < height and 0 <= px + dx < columns * SCALE:
                    pixels[py + dy][px + dx] = WHITE
    _, column, row = worst
    px, py = column * SCALE + SCALE // 2, (rows - 1 - row) * SCALE + SCALE // 2
    for step in range(-6, 7):
        for x, y in ((px + step, py), (px, py + step)):
            if 0 <= y < height and 0 <= x < columns * SCALE:
                pixels[y][x] = BLACK
    return pixels


def write_png(path, pixels, colours, comment):
    width, height = len(pixels[0]), len(pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        out.write(chunk(b"tEXt", b"Software\x00scripts/ir_picture.py"))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    picture, width, height, supply = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    columns, rows = int(width) + 1, int(height) + 1
    rails = [(drops(sys.argv[5], supply, columns, rows), feed_points(sys.argv[6])),
             (drops(sys.argv[7], 0.0, columns, rows), feed_points(sys.argv[8]))]
    top = max(worst[0] for (_, worst), _ in rails)
    if top <= 0.0:
        sys.exit("no drop in the voltage files")
    pixels = []
    for (grid, worst), points in rails:
        if pixels:
            pixels += [[WHITE] * (columns * SCALE) for _ in range(GAP)]
        pixels += panel(grid, worst, points, top, columns, rows)
    comment = f"static IR drop, VDD top and VSS bottom, blue 0 mV to red {1e3 * top:.2f} mV"
    write_png(picture, pixels, palette(), comment)
    print(f"{picture}: {len(pixels[0])} x {len(pixels)} pixels, {comment}")


if __name__ == "__main__":
    main()
