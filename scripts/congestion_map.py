#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py : routing demand of the global route, per tile and layer
# ==============================================================================

"""Reads the routing guides of a globally routed layout and counts, for each
gcell and routing layer, the nets whose guide runs through it along the
layer (a guide longer than one gcell). Each count is divided by the layer's
tracks in the gcell after the flow's layer adjustment, and a tile's figure
is the mean over its gcells of the fullest layer. Writes a picture (a PPM
that make turns into PNG: blue empty, green half, red full and above, grey
where the guides cross no gcell) and a short report. Exits 1 on a file it
cannot read or an empty route."""

import argparse
import re
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the same layout, for its die")
parser.add_argument("--tile", type=int, default=4, help="gcells per tile side")
parser.add_argument("--ppm", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()

# Track pitch (um) of each routing layer across its direction, and the share
# of its tracks that the global router may use (flow/settings.tcl,
# layer_adjustments)
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
ADJUST = {"Metal2": 0.50, "Metal3": 0.40, "Metal4": 0.20, "Metal5": 0.15}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


with open(args.def_file) as handle:
    head = handle.read(1 << 20)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", head)
if not units or not die:
    fail(f"no units or die area from the origin in {args.def_file}")
units = int(units.group(1))
die_width, die_height = int(die.group(1)), int(die.group(2))

rects = []
gcell = None
with open(args.guide) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and fields[4].startswith("Metal"):
            x1, y1, x2, y2 = map(int, fields[:4])
            rects.append((x1, y1, x2, y2, fields[4]))
            side = min(x2 - x1, y2 - y1)
            gcell = side if gcell is None else min(gcell, side)
        elif fields and fields[0] not in ("(", ")") and len(fields) != 1:
            fail(f"unreadable line in {args.guide}: {line.strip()}")
if not rects or not gcell:
    fail(f"no guides in {args.guide}")

nx = die_width // gcell + 1
ny = die_height // gcell + 1
demand = {layer: np.zeros((ny, nx)) for layer in PITCH}
for x1, y1, x2, y2, layer in rects:
    if layer not in demand:
        continue
    i1, i2 = x1 // gcell, (x2 - 1) // gcell
    j1, j2 = y1 // gcell, (y2 - 1) // gcell
    if i1 == i2 and j1 == j2:
        continue
    demand[layer][j1:j2 + 1, i1:i2 + 1] += 1

gcell_um = gcell / units
usage = np.zeros((ny, nx))
crossed = np.zeros((ny, nx), dtype=bool)
per_layer = {}
for layer, counts in demand.items():
    capacity = gcell_um / PITCH[layer] * (1 - ADJUST[layer])
    ratio = counts / capacity
    usage = np.maximum(usage, ratio)
    crossed |= counts > 0
    per_layer[layer] = ratio

t = args.tile
ty, tx = ny // t, nx // t
tiles = usage[:ty * t, :tx * t].reshape(ty, t, tx, t).mean(axis=(1, 3))
tile_crossed = crossed[:ty * t, :tx * t].reshape(ty, t, tx, t).any(axis=(1, 3))
values = tiles[tile_crossed]

with open(args.report, "w") as out:
    out.write(f"{args.label} congestion from {args.guide}: gcell {gcell_um:g} um, tiles of {t} x {t} gcells\n")
    out.write(f"tiles with routes {values.size} of {tiles.size}\n")
    for share in (0.5, 0.7, 0.9, 1.0):
        out.write(f"tiles at or above {share:.0%} of the adjusted tracks: {int((values >= share).sum())}\n")
    out.write(f"mean {values.mean():.3f}, 99th percentile {np.percentile(values, 99):.3f}, "
              f"fullest tile {values.max():.3f}\n")
    for layer, ratio in per_layer.items():
        seen = ratio[crossed]
        out.write(f"{layer}: mean {seen.mean():.3f}, gcells over the adjusted tracks {int((ratio > 1).sum())}\n")
    j, i = np.unravel_index(np.argmax(np.where(tile_crossed, tiles, -1)), tiles.shape)
    out.write(f"fullest tile at x {i * t * gcell_um:.1f} to {(i + 1) * t * gcell_um:.1f}, "
              f"y {j * t * gcell_um:.1f} to {(j + 1) * t * gcell_um:.1f} um\n")

# Picture: north up, one pixel a tile, scaled by make
image = np.zeros((ty, tx, 3), dtype=np.uint8)
v = np.clip(tiles, 0, 1)
image[..., 0] = (255 * np.clip(2 * v - 1, 0, 1)).astype(np.uint8)
image[..., 1] = (255 * (1 - np.abs(2 * v - 1))).astype(np.uint8)
image[..., 2] = (255 * np.clip(1 - 2 * v, 0, 1)).astype(np.uint8)
image[~tile_crossed] = (128, 128, 128)
image = image[::-1]
with open(args.ppm, "wb") as out:
    out.write(f"P6 {tx} {ty} 255\n".encode())
    out.write(image.tobytes())
print(open(args.report).read(), end="")
