#!/usr/bin/env python3
"""IR drop map"""
import csv
import subprocess
import sys

import numpy as np

# Read the per-pin voltages of one supply net
voltage_file, supply, nominal, image_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
points = []
with open(voltage_file) as handle:
    for row in csv.DictReader(handle):
        points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
if not points:
    sys.exit(f"ir_map: no points in {voltage_file}")
print(f"ir_map: {len(points)} pins on {supply}")

# Turn voltages into drops in mV, toward the rail for VSS as well
drops = np.array([abs(nominal - v) * 1000.0 if supply != "VSS" else abs(v) * 1000.0 for _, _, _, v in points])
xs = np.array([p[1] for p in points])
ys = np.array([p[2] for p in points])

# Bin the worst drop into 10 um tiles
tile = 10.0
columns = int(xs.max() // tile) + 1
rows = int(ys.max() // tile) + 1
grid = np.zeros((rows, columns))
np.maximum.at(grid, ((ys // tile).astype(int), (xs // tile).astype(int)), drops)
scale = drops.max() if drops.max() > 0 else 1.0
print(f"ir_map: worst drop {drops.max():.3f} mV ({100 * drops.max() / (nominal * 1000):.3f}% of {nominal} V)")

# List the hot spots, one per 50 um tile
order = np.argsort(-drops)
taken = set()
print("ir_map: hot spots (drop mV, x um, y um, instance)")
for index in order:
    key = (int(xs[index] // 50), int(ys[index] // 50))
    if key in taken:
        continue
    taken.add(key)
    print(f"  {drops[index]:7.3f} {xs[index]:9.1f} {ys[index]:9.1f}  {points[index][0]}")
    if len(taken) == 10:
        break

# Write a heat map, north up, white for no pin
pixels = np.full((rows, columns, 3), 255, dtype=np.uint8)
level = grid / scale
filled = grid > 0
pixels[..., 0][filled] = (255 * level[filled]).astype(np.uint8)
pixels[..., 1][filled] = (255 * (1 - abs(2 * level[filled] - 1))).astype(np.uint8)
pixels[..., 2][filled] = (255 * (1 - level[filled])).astype(np.uint8)
pixels = pixels[::-1]
header = f"P6 {columns} {rows} 255\n".encode()
ppm_file = image_file + ".ppm"
with open(ppm_file, "wb") as handle:
    handle.write(header + pixels.tobytes())
subprocess.run(["convert", ppm_file, "-scale", "400%", image_file], check=True)
print(f"ir_map: wrote {image_file}")
