#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# Blue at no drop, through green and yellow, to red at the full scale. Pixels past the full scale are magenta, and
# pixels without a supply pin (mostly macros) are dark grey.
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
OVER = (230, 60, 230)
EMPTY = (45, 45, 45)
TAP = (255, 255, 255)


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="pin voltages written by the drop analysis")
    parser.add_argument("sources", help="the feed points of the same analysis")
    parser.add_argument("output")
    parser.add_argument("--nominal", type=float, required=True, help="rail voltage, V")
    parser.add_argument("--full-scale-mv", type=float, required=True)
    parser.add_argument("--microns-per-pixel", type=float, default=6.0)
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages) as file:
        for row in csv.DictReader(file):
            drop = abs(arguments.nominal - float(row["Voltage"])) * 1000.0
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{arguments.voltages} holds no pin voltages")
    taps = []
    with open(arguments.sources) as file:
        for line in file:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) >= 2:
                taps.append((float(fields[0]), float(fields[1])))

    left = min(x for x, _, _ in points + [(x, y, 0) for x, y in taps])
    bottom = min(y for _, y, _ in points + [(x, y, 0) for x, y in taps])
    right = max(x for x, _, _ in points + [(x, y, 0) for x, y in taps])
    top = max(y for _, y, _ in points + [(x, y, 0) for x, y in taps])
    step = arguments.microns_per_pixel
    width = int((right - left) / step) + 1
    height = int((top - bottom) / step) + 1

    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int((x - left) / step)
        row = height - 1 - int((y - bottom) / step)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Gaps of a pixel or two between placed cells are filled from their neighbours, so that only larger empty
    # areas such as macros stay grey.
    for _ in range(2):
        filled = [line[:] for line in worst]
        for row in range(height):
            for column in range(width):
                if worst[row][column] is None:
                    around = [worst[r][c] for r in range(max(row - 1, 0), min(row + 2, height))
                              for c in range(max(column - 1, 0), min(column + 2, width)) if worst[r][c] is not None]
                    if len(around) >= 3:
                        filled[row][column] = max(around)
        worst = filled
    pixels = [[EMPTY if drop is None else colour(drop / arguments.full_scale_mv) for drop in line] for line in worst]

    for x, y in taps:
        column = int((x - left) / step)
        row = height - 1 - int((y - bottom) / step)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = TAP

    write_png(arguments.output, width, height, pixels)
    print(f"{arguments.output}: {width} x {height} pixels, worst {max(d for _, _, d in points):.2f} mV, "
          f"red at {arguments.full_scale_mv:.2f} mV")


if __name__ == "__main__":
    main()
