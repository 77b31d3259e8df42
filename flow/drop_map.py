#!/usr/bin/env python3
import argparse
import csv
import sys

from congestion_map import write_png


def read_drops(path, supply):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["Layer"] != "M1":
                continue
            drop = abs(supply - float(row["Voltage"]))
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{path}: no M1 nodes")
    return points


def colour(level):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="net voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in volts shown as red")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    options = parser.parse_args()

    points = read_drops(options.voltage_csv, options.supply)
    width = int(max(x for x, _, _ in points) * options.scale) + 2
    height = int(max(y for _, y, _ in points) * options.scale) + 2
    worst = [0.0] * (width * height)
    for x, y, drop in points:
        index = (height - 1 - int(y * options.scale)) * width + int(x * options.scale)
        worst[index] = max(worst[index], drop)
    pixels = bytearray()
    for drop in worst:
        pixels.extend(colour(min(drop / options.full_scale, 1.0)) if drop > 0 else (255, 255, 255))
    write_png(options.png, width, height, pixels)
    peak = max(points, key=lambda point: point[2])
    print(f"{options.voltage_csv}: worst drop {peak[2] * 1000:.2f} mV at ({peak[0]:.2f}, {peak[1]:.2f}) um")


if __name__ == "__main__":
    main()
