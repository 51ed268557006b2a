"""Router markers against the global route's layer usage and the cell density, by bin.

Run with `openroad -python -exit scripts/route_map.py` (make route-map-LEVEL). Reads the
global-route database (its routing guides) and a detailed router's marker report, and
writes, for the bins of ROUTE_MAP_BIN_X x ROUTE_MAP_BIN_Y um that lie at least half on rows:
the markers by type and by layer, the densest bins, and for each routing layer the markers
per bin against the share of the layer's tracks that the guides use there (the calibration
of the global route's layer adjustments), and against the cells' share of the bin's area.

A guide's length along the layer's direction counts as one track over that length; a via
layer's markers count to the metal layer below it. Exits 2 when a file is missing, a marker
entry cannot be read, or a guide lies on a routing layer above M1 without a track grid. Guides on M1 are the pins' own and are
left out.
"""
import collections
import os
import re
import sys

import odb


def fail(message):
    print(f"route_map: {message}", file=sys.stderr)
    sys.exit(2)


level = os.environ.get("LEVEL", "")
db_path = os.environ.get("ROUTE_MAP_DB", f"build/{level}/6_global.odb")
drc_path = os.environ.get("ROUTE_MAP_DRC", f"build/{level}/reports/route_drc.rpt")
out_path = os.environ.get("ROUTE_MAP_OUT", f"build/{level}/reports/route_map.rpt")
bin_x = float(os.environ.get("ROUTE_MAP_BIN_X", "10"))
bin_y = float(os.environ.get("ROUTE_MAP_BIN_Y", "5"))
for path in (db_path, drc_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
chip = db.getChip()
if chip is None:
    fail(f"{db_path} holds no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
tech = db.getTech()

# Routing layers with their direction and track pitch, from the database's track grids
layers = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    if layer.getType() != "ROUTING" or layer.getRoutingLevel() < 2:
        continue
    horizontal = layer.getDirection() == "HORIZONTAL"
    # tracks of every pattern over the die's extent across the layer's direction
    die = block.getDieArea()
    if horizontal:
        count, span = len(grid.getGridY()), die.dy() / dbu
    else:
        count, span = len(grid.getGridX()), die.dx() / dbu
    if count == 0:
        continue
    pitch = span / count
    layers[layer.getName()] = (horizontal, pitch)
if not layers:
    fail(f"{db_path} has no track grids")
via_below = {}
for layer in tech.getLayers():
    if layer.getType() == "CUT":
        lower = layer.getLowerLayer()
        if lower is not None:
            via_below[layer.getName()] = lower.getName()


def bin_of(x, y):
    return (int(x // bin_x), int(y // bin_y))


# Bins at least half on rows
row_area = collections.Counter()
for row in block.getRows():
    box = row.getBBox()
    x0, y0, x1, y1 = (v / dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bx in range(int(x0 // bin_x), int(x1 // bin_x) + 1):
        for by in range(int(y0 // bin_y), int(y1 // bin_y) + 1):
            w = min(x1, (bx + 1) * bin_x) - max(x0, bx * bin_x)
            h = min(y1, (by + 1) * bin_y) - max(y0, by * bin_y)
            if w > 0 and h > 0:
                row_area[(bx, by)] += w * h
bins = {b for b, a in row_area.items() if a >= 0.5 * bin_x * bin_y}
if not bins:
    fail(f"{db_path} has no rows")

# Guide use: track length by layer and bin
use = collections.Counter()
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if guide.getLayer().getRoutingLevel() < 2:
            continue  # pin-access guides on M1
        if name not in layers:
            fail(f"guide of {net.getName()} on {name}, which has no track grid")
        guides += 1
        horizontal, _ = layers[name]
        box = guide.getBox()
        x0, y0, x1, y1 = (v / dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if horizontal:
            by = int(((y0 + y1) / 2) // bin_y)
            for bx in range(int(x0 // bin_x), int(x1 // bin_x) + 1):
                length = min(x1, (bx + 1) * bin_x) - max(x0, bx * bin_x)
                if length > 0:
                    use[(name, bx, by)] += length
        else:
            bx = int(((x0 + x1) / 2) // bin_x)
            for by in range(int(y0 // bin_y), int(y1 // bin_y) + 1):
                length = min(y1, (by + 1) * bin_y) - max(y0, by * bin_y)
                if length > 0:
                    use[(name, bx, by)] += length
if guides == 0:
    fail(f"{db_path} has no routing guides (not a global-route database)")
layers = {name: value for name, value in layers.items() if any(k[0] == name for k in use)}

# Cell area by bin
cells = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    cells[bin_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)] += \
        master.getWidth() * master.getHeight() / dbu / dbu

# Markers
text = open(drc_path).read()
entries = text.split("violation type:")[1:]
if text.strip() and not entries:
    fail(f"{drc_path} has text but no marker entry")
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
by_type = collections.Counter()
by_layer = collections.Counter()
markers = collections.Counter()
outside = 0
for entry in entries:
    kind = entry.split("\n", 1)[0].strip()
    match = pattern.search(entry)
    if not kind or match is None:
        fail(f"cannot read marker entry: {entry.strip()[:120]!r}")
    x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
    name = match.group(5)
    by_type[kind] += 1
    by_layer[name] += 1
    metal = via_below.get(name, name)
    where = bin_of((x0 + x1) / 2, (y0 + y1) / 2)
    if where not in bins:
        outside += 1
    markers[("all",) + where] += 1
    markers[(metal,) + where] += 1

with open(out_path, "w") as out:
    out.write(f"Router markers against global-route use, {len(entries)} markers\n")
    out.write(f"  database {db_path}, markers {drc_path}\n")
    out.write(f"  {len(bins)} bins of {bin_x:g} x {bin_y:g} um at least half on rows; "
              f"{outside} markers outside them\n\n")
    out.write("By type: " + ", ".join(f"{k} {n}" for k, n in by_type.most_common()) + "\n")
    out.write("By layer: " + ", ".join(f"{k} {n}" for k, n in by_layer.most_common()) + "\n\n")
    out.write("Densest bins (x, y of the lower left corner, um):\n")
    for key, n in sorted(((k, n) for k, n in markers.items() if k[0] == "all"),
                         key=lambda item: -item[1])[:15]:
        _, bx, by = key
        shares = " ".join(f"{name} {100 * use[(name, bx, by)] / (bin_x * bin_y / pitch):.0f}%"
                          for name, (_, pitch) in sorted(layers.items()))
        out.write(f"  ({bx * bin_x:g}, {by * bin_y:g}) {n} markers, cells "
                  f"{100 * cells[(bx, by)] / (bin_x * bin_y):.0f}%, guides {shares}\n")
    out.write("\nMarkers per bin against the share of the layer's tracks in the guides:\n")
    for name, (_, pitch) in sorted(layers.items()):
        buckets = collections.defaultdict(lambda: [0, 0])
        capacity = bin_x * bin_y / pitch
        for bx, by in bins:
            share = 100 * use[(name, bx, by)] / capacity
            bucket = min(int(share // 10) * 10, 90)
            buckets[bucket][0] += 1
            buckets[bucket][1] += markers[(name, bx, by)]
        row = "  ".join(f"{b}-{b + 10}%: {n} bins {m / n:.1f}" for b, (n, m) in sorted(buckets.items()))
        out.write(f"  {name}  {row}\n")
    out.write("\nAll markers per bin against the cells' share of the bin's area:\n")
    buckets = collections.defaultdict(lambda: [0, 0])
    for bx, by in bins:
        bucket = min(int(100 * cells[(bx, by)] / (bin_x * bin_y) // 5) * 5, 60)
        buckets[bucket][0] += 1
        buckets[bucket][1] += markers[("all", bx, by)]
    out.write("  " + "  ".join(f"{b}-{b + 5}%: {n} bins {m / n:.1f}"
                               for b, (n, m) in sorted(buckets.items())) + "\n")
print(f"route_map: {len(entries)} markers, {guides} guides; wrote {out_path}")
