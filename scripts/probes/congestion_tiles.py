"""Global-routing overflow of a congestion report, summed by 250 um tile.

Run with Python 3:
    python3 scripts/probes/congestion_tiles.py congestion.rpt

Reads the router's congestion report (one marker an overflowing edge) and
prints the total and a grid of overflow by tile, north at the top.
"""
import collections
import re
import sys

TILE = 250.0

text = open(sys.argv[1]).read()
markers = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", text)
if not markers and "violation type" in text:
    sys.exit("congestion_tiles: markers found but none parsed")
tiles = collections.Counter()
for overflow, x, y in markers:
    tiles[(int(float(x) // TILE), int(float(y) // TILE))] += int(overflow)
print("total overflow %d on %d markers" % (sum(tiles.values()), len(markers)))
if tiles:
    columns = max(key[0] for key in tiles) + 1
    for row in range(max(key[1] for key in tiles), -1, -1):
        print("%5.0f " % (row * TILE) + " ".join("%5d" % tiles[(column, row)] for column in range(columns)))
