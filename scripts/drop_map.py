#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py : picture of the static drop over a die
# ----------------------------------------------------------------------------
"""Draw the static drop of one supply net as a PNG, from the voltage table
(Instance, Terminal, Layer, X location, Y location, Voltage) that the drop
analysis writes. Each bin shows the largest drop of the terminals in it, on
a scale from dark blue (no drop) through green and yellow to red (the full
scale); bins without a terminal stay black."""

import argparse
import csv
import os
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.33, (30, 160, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels, notes):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, text in notes.items():
            out.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + text.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="the net's voltage table")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=1.0, help="um per bin")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per bin")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in mV drawn red")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = int(args.die[0] / args.bin) + 1
    height = int(args.die[1] / args.bin) + 1
    worst = [[None] * width for _ in range(height)]
    count = 0
    peak = 0.0
    peak_at = None
    if not os.path.isfile(args.voltage):
        sys.exit(f"drop_map: no voltage table {args.voltage}")
    with open(args.voltage) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = (volts if args.ground else args.supply - volts) * 1000.0
            x = int(float(row["X location"]) / args.bin)
            y = height - 1 - int(float(row["Y location"]) / args.bin)
            if not (0 <= x < width and 0 <= y < height):
                sys.exit(f"drop_map: terminal outside the die at line {count + 2}")
            if worst[y][x] is None or drop > worst[y][x]:
                worst[y][x] = drop
            if peak_at is None or drop > peak:
                peak = drop
                peak_at = (row["Instance"], float(row["X location"]), float(row["Y location"]))
            count += 1
    if count == 0:
        sys.exit("drop_map: no terminal in the table")

    pixels = []
    for row in worst:
        line = [(0, 0, 0) if value is None else colour(value / args.full_scale) for value in row]
        line = [rgb for rgb in line for _ in range(args.zoom)]
        pixels += [line] * args.zoom
    # The picture names its generator and table, since it is committed.
    source = os.path.normpath(args.voltage)
    if "/signoff/" in source:
        source = "signoff/" + source.split("/signoff/", 1)[1]
    notes = {
        "Software": "scripts/drop_map.py",
        "Comment": f"Generated from {source}, full scale {args.full_scale:g} mV",
    }
    write_png(args.out, width * args.zoom, height * args.zoom, pixels, notes)
    instance, x, y = peak_at
    print(f"drop_map: {count} terminals, largest drop {peak:.2f} mV at {instance} ({x:g}, {y:g}), "
          f"full scale {args.full_scale:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
