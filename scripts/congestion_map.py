"""Congestion maps of a global route on Metal2 to Metal5, from what scripts/congestion_map.tcl writes.

    python3 scripts/congestion_map.py DIR

Reads DIR/segments.txt (each net's route as segments between gcell centres) and DIR/grid.txt (gcell edges, the
solver band, the flow's layer adjustments). A wire along its layer's direction uses one track on each gcell edge
that it crosses; an edge holds the layer's tracks across the gcell (0.48 um pitch on Metal2 and Metal4, 0.42 um on
Metal3) less the flow's adjustment. A gcell's usage is that of the busier of its two edges on the layer. Writes
DIR/congestion_LAYER.csv (usage in percent per gcell) and DIR/congestion_summary.txt: over the solver band, the
mean, the 95th percentile and the largest usage, and the share of gcells above 80% and above 100%. Exits 1 if an
input is missing or holds no wire on a layer.
"""

import bisect
import os
import sys
from collections import defaultdict

LAYERS = {"Metal2": ("vertical", 0.48), "Metal3": ("horizontal", 0.42), "Metal4": ("vertical", 0.48),
          "Metal5": ("horizontal", 0.42)}


def fail(message):
    sys.exit(f"CONGESTION MAP FAIL: {message}")


if len(sys.argv) != 2:
    fail("usage: congestion_map.py DIR")
folder = sys.argv[1]
grid = {}
try:
    for line in open(os.path.join(folder, "grid.txt")):
        key, *values = line.split()
        grid[key] = values
    segment_lines = open(os.path.join(folder, "segments.txt")).read().split("\n")
except OSError as error:
    fail(str(error))
for key in ("dbu", "x", "y", "band", "adjustments", "source"):
    if key not in grid:
        fail(f"grid.txt has no {key} line")
dbu = float(grid["dbu"][0])
xs = [float(value) for value in grid["x"]]
ys = [float(value) for value in grid["y"]]
band_y0, band_y1 = (float(value) for value in grid["band"])
adjustment = dict(zip(grid["adjustments"][0::2], (float(value) for value in grid["adjustments"][1::2])))


def index(edges, value):
    return min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)


# EDGE USAGE
# usage[layer][(i, j)] counts wires across the edge from gcell (i, j) to its upper (vertical layers) or right
# (horizontal layers) neighbour.
usage = {layer: defaultdict(int) for layer in LAYERS}
wires = 0
for line in segment_lines:
    words = line.split()
    if len(words) != 6 or words[2] != words[5] or words[2] not in LAYERS:
        continue
    layer = words[2]
    x1, y1, x2, y2 = (float(words[k]) / dbu for k in (0, 1, 3, 4))
    direction = LAYERS[layer][0]
    if direction == "vertical" and x1 == x2 and y1 != y2:
        i = index(xs, x1)
        j1, j2 = sorted((index(ys, y1), index(ys, y2)))
        for j in range(j1, j2):
            usage[layer][(i, j)] += 1
        wires += 1
    elif direction == "horizontal" and y1 == y2 and x1 != x2:
        j = index(ys, y1)
        i1, i2 = sorted((index(xs, x1), index(xs, x2)))
        for i in range(i1, i2):
            usage[layer][(i, j)] += 1
        wires += 1
if wires == 0:
    fail("segments.txt holds no wire on Metal2 to Metal5")

# MAPS AND SUMMARY
lines = [f"Global route of {grid['source'][0]}: usage of gcell edges on Metal2 to Metal5, from its segments",
         f"solver band y = {band_y0:.1f} to {band_y1:.1f} um",
         f"{'layer':7s} {'gcells':>7s} {'mean':>7s} {'p95':>7s} {'max':>7s} {'>80%':>8s} {'>100%':>8s}"]
for layer, (direction, pitch) in LAYERS.items():
    if not usage[layer]:
        fail(f"no wire on {layer}")
    values = []
    with open(os.path.join(folder, f"congestion_{layer}.csv"), "w") as handle:
        handle.write("x0_um,y0_um,x1_um,y1_um,usage_pct\n")
        for i in range(len(xs) - 1):
            for j in range(len(ys) - 1):
                span = (xs[i + 1] - xs[i]) if direction == "vertical" else (ys[j + 1] - ys[j])
                capacity = int(span / pitch) * (1.0 - adjustment.get(layer, 0.0))
                before = (i, j - 1) if direction == "vertical" else (i - 1, j)
                used = max(usage[layer].get((i, j), 0), usage[layer].get(before, 0))
                value = 100.0 * used / capacity if capacity > 0 else 0.0
                handle.write(f"{xs[i]:.2f},{ys[j]:.2f},{xs[i + 1]:.2f},{ys[j + 1]:.2f},{value:.1f}\n")
                if band_y0 <= (ys[j] + ys[j + 1]) / 2 <= band_y1:
                    values.append(value)
    if not values:
        fail(f"no gcell of {layer} in the solver band")
    values.sort()
    count = len(values)
    lines.append(f"{layer:7s} {count:7d} {sum(values) / count:6.1f}% {values[int(0.95 * (count - 1))]:6.1f}% "
                 f"{values[-1]:6.1f}% {100.0 * sum(v > 80 for v in values) / count:7.2f}% "
                 f"{100.0 * sum(v > 100 for v in values) / count:7.2f}%")
with open(os.path.join(folder, "congestion_summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
