#!/usr/bin/env python3
"""Static drop map of the cluster from sign-off's ir folder: VDD and VSS side by side, as a small PNG."""

import argparse
import csv
import os

from congestion_map import OUTLINE, write_png

UM_PER_PIXEL = 2.0
BACKGROUND = (250, 250, 250)
ENGINE_SIZE = (82.62, 174.96)
GAP = 10


def read_drops(path, supply):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - supply)
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"drop map: no points in {path}")
    return points


def colour(drop, limit):
    # white at no drop, through yellow, to red at the limit and dark red beyond it
    share = drop / limit
    if share >= 1.0:
        return (130, 0, 0)
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def draw(points, limit, width, height):
    columns, rows = int(width / UM_PER_PIXEL) + 1, int(height / UM_PER_PIXEL) + 1
    worst = [[None] * columns for _ in range(rows)]

    # paint each engine's outline with the drop at its pin, then the cells on top
    for name, x, y, drop in points:
        if name.startswith("u_engine_"):
            left, bottom = x - ENGINE_SIZE[0] / 2, y - ENGINE_SIZE[1] / 2
            for row in range(int(bottom / UM_PER_PIXEL), int((bottom + ENGINE_SIZE[1]) / UM_PER_PIXEL)):
                for column in range(int(left / UM_PER_PIXEL), int((left + ENGINE_SIZE[0]) / UM_PER_PIXEL)):
                    if 0 <= row < rows and 0 <= column < columns:
                        worst[row][column] = drop
    for name, x, y, drop in points:
        if not name.startswith("u_engine_"):
            row, column = int(y / UM_PER_PIXEL), int(x / UM_PER_PIXEL)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop

    pixels = []
    for row in reversed(range(rows)):
        pixels.append([BACKGROUND if value is None else colour(value, limit) for value in worst[row]])
    for column in range(columns):
        pixels[0][column] = pixels[-1][column] = OUTLINE
    for row in range(rows):
        pixels[row][0] = pixels[row][-1] = OUTLINE
    return pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.7, help="drop limit in percent of the supply")
    args = parser.parse_args()

    limit = args.volts * args.limit / 100
    maps = []
    for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
        points = read_drops(os.path.join(args.ir, f"{net}.voltage.csv"), supply)
        worst = max(points, key=lambda point: point[3])
        print(f"drop map: {net} {len(points)} points, worst {1000 * worst[3]:.2f} mV "
              f"({100 * worst[3] / args.volts:.2f}%) at {worst[0]}")
        maps.append(points)

    width = max(point[1] for points in maps for point in points) + 8
    height = max(point[2] for points in maps for point in points) + 8
    left, right = (draw(points, limit, width, height) for points in maps)
    gap = [BACKGROUND] * GAP
    pixels = [row_left + gap + row_right for row_left, row_right in zip(left, right)]
    write_png(args.png, pixels, f"static drop, VDD left and VSS right, red at {args.limit}% of {args.volts} V")
    print(f"drop map: {args.png}, {len(pixels[0])} x {len(pixels)} pixels")


if __name__ == "__main__":
    main()
