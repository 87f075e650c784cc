#!/usr/bin/env python3
# IR drop maps

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

STOPS = [(0.0, (49, 54, 149)), (0.25, (69, 117, 180)), (0.5, (171, 217, 233)), (0.75, (253, 174, 97)), (1.0, (215, 48, 39))]
OVER = (200, 0, 200)
EMPTY = (235, 235, 235)
BUMP = (0, 0, 0)
WORST = (255, 255, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def fail(message):
    print(f"ir_maps: FAIL {message}")
    sys.exit(1)


def read_drops(path, supply, ground):
    if not os.path.exists(path):
        fail(f"no voltage report {path}")
    points = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"X location", "Y location", "Voltage"} <= set(reader.fieldnames):
            fail(f"{path} has no X location, Y location and Voltage columns")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                point = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num} is not understood")
            drop = volts if ground else supply - volts
            points.append((*point, drop))
    if not points:
        fail(f"{path} lists no nodes")
    return points


def read_sources(path):
    sources = []
    with open(path) as handle:
        for line in handle:
            x, y, size, _ = (float(value) for value in line.split(","))
            sources.append((x, y, size))
    return sources


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with setup.txt, NET.voltage.csv and NET.vsrc")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="drop in percent at full scale")
    parser.add_argument("--scale", type=int, default=3, help="pixels per um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, for reports without setup.txt")
    parser.add_argument("--supply", type=float, help="supply in V, for reports without setup.txt")
    parser.add_argument("--mark-worst", action="store_true", help="ring the node of the worst drop in white")
    options = parser.parse_args()

    # Read the outline and supply
    if options.die and options.supply:
        options.width, options.height = options.die
    else:
        setup = {}
        if not os.path.exists(f"{options.reports}/setup.txt"):
            fail(f"no {options.reports}/setup.txt")
        with open(f"{options.reports}/setup.txt") as handle:
            for line in handle:
                key, value = line.split()
                setup[key] = float(value)
        if not {"die_width", "die_height", "supply"} <= set(setup):
            fail(f"{options.reports}/setup.txt lacks the die size or supply")
        options.width = setup["die_width"]
        options.height = setup["die_height"]
        options.supply = setup["supply"]

    scale = options.scale
    panel_width = int(options.width * scale) + 1
    panel_height = int(options.height * scale) + 1
    margin = 10
    bar_width = 20
    image_width = margin + len(options.nets) * (panel_width + margin) + bar_width + margin
    image_height = panel_height + 2 * margin
    image = numpy.full((image_height, image_width, 3), 255, dtype=numpy.uint8)
    full_scale = options.supply * options.limit / 100.0

    # Draw one panel per rail
    for index, net in enumerate(options.nets):
        ground = net.upper().startswith("VSS")
        points = read_drops(f"{options.reports}/{net}.voltage.csv", options.supply, ground)
        worst = max(points, key=lambda point: point[2])
        print(f"ir_maps: {net} {len(points)} pins, worst {1000 * worst[2]:.1f} mV "
              f"({100 * worst[2] / options.supply:.2f}%) at {worst[0]:.1f} {worst[1]:.1f} um")
        drops = numpy.full((panel_height, panel_width), -1.0)
        for x, y, drop in points:
            column = min(int(x * scale), panel_width - 1)
            row = min(int((options.height - y) * scale), panel_height - 1)
            drops[row, column] = max(drops[row, column], drop)

        # Spread each pin over its neighbourhood so that sparse rows still read as area
        for _ in range(scale):
            shifted = drops.copy()
            for axis, step in ((0, 1), (0, -1), (1, 1), (1, -1)):
                shifted = numpy.maximum(shifted, numpy.roll(drops, step, axis=axis))
            drops = numpy.where(drops < 0, shifted, drops)

        left = margin + index * (panel_width + margin)
        panel = image[margin:margin + panel_height, left:left + panel_width]
        panel[:, :] = EMPTY
        for row, column in zip(*numpy.nonzero(drops >= 0)):
            panel[row, column] = colour(drops[row, column] / full_scale)

        # Mark the bumps
        sources = f"{options.reports}/{net}.vsrc"
        if not os.path.exists(sources):
            print(f"ir_maps: {net} has no source file {sources}, so no bumps are drawn")
        for x, y, size in (read_sources(sources) if os.path.exists(sources) else []):
            half = max(1, int(size * scale / 2))
            column = int(x * scale)
            row = int((options.height - y) * scale)
            panel[max(0, row - half):row + half, max(0, column - 1):column + 2] = BUMP
            panel[max(0, row - 1):row + 2, max(0, column - half):column + half] = BUMP

        # Ring the worst node
        if options.mark_worst:
            column = min(int(worst[0] * scale), panel_width - 1)
            row = min(int((options.height - worst[1]) * scale), panel_height - 1)
            for radius, shade in ((3 * scale, WORST), (3 * scale + 1, BUMP)):
                for step in range(8 * radius):
                    angle = 2 * numpy.pi * step / (8 * radius)
                    ring_row = int(round(row + radius * numpy.sin(angle)))
                    ring_column = int(round(column + radius * numpy.cos(angle)))
                    if 0 <= ring_row < panel_height and 0 <= ring_column < panel_width:
                        panel[ring_row, ring_column] = shade

        # Frame the die
        panel[0, :] = BUMP
        panel[-1, :] = BUMP
        panel[:, 0] = BUMP
        panel[:, -1] = BUMP

    # Draw the colour bar from no drop (bottom) to the limit (top)
    left = image_width - margin - bar_width
    for row in range(panel_height):
        fraction = 1.0 - row / (panel_height - 1)
        image[margin + row, left:left + bar_width] = colour(fraction)

    write_png(options.output, image)
    print(f"ir_maps: wrote {options.output}, full scale {1000 * full_scale:.1f} mV ({options.limit}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
