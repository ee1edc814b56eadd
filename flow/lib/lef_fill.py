import os
import sys

import odb


def fail(message):
    print(f"[ERROR FLW-0910] lef_fill: {message}", file=sys.stderr)
    sys.exit(1)


# the partition's fill on a layer that the level above also uses lies in bands between the lanes of that level's
# straps. write_abstract_lef leaves fill out, so each band becomes an obstruction of the abstract, and the level
# above keeps its own fill and wires off it
layer_name = os.environ["LEF_FILL_LAYER"]
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LEF_FILL_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rects = sorted(((fill.getRect().yMin(), fill.getRect().yMax(), fill.getRect().xMin(), fill.getRect().xMax())
                for fill in block.getFills() if fill.getTechLayer().getName() == layer_name))
if not rects:
    fail(f"no fill on {layer_name} in {os.environ['LEF_FILL_DB']}")

# rows of fill closer than a lane belong to one band
gap = round(float(os.environ["LEF_FILL_BAND_GAP"]) * dbu)
bands = []
for y0, y1, x0, x1 in rects:
    if bands and y0 <= bands[-1][3] + gap:
        band = bands[-1]
        bands[-1] = [min(band[0], x0), band[1], max(band[2], x1), max(band[3], y1)]
    else:
        bands.append([x0, y0, x1, y1])

with open(os.environ["LEF_FILL_IN"]) as stream:
    lines = stream.read().split("\n")
try:
    start = lines.index("  OBS")
    end = lines.index("  END", start)
except ValueError:
    fail(f"{os.environ['LEF_FILL_IN']} has no obstruction block")
if any(line.strip() == f"LAYER {layer_name} ;" for line in lines[start:end]):
    fail(f"{os.environ['LEF_FILL_IN']} already obstructs {layer_name}")
added = [f"    LAYER {layer_name} ;"] + [
    "     RECT  " + " ".join(f"{value / dbu:g}" for value in band) + " ;" for band in bands]
lines[end:end] = added
with open(os.environ["LEF_FILL_OUT"], "w") as stream:
    stream.write("\n".join(lines))
print(f"lef_fill: {len(bands)} bands of {len(rects)} {layer_name} fill shapes written as obstructions")
