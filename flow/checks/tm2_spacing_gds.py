# TopMetal2 wide-line spacing on the GDS
#
# klayout -b -r flow/checks/tm2_spacing_gds.py -rd gds=GDS [-rd topcell=CELL] [-rd window=UM]

import os
import sys
import time

import klayout.db as db

start = time.time()
wide_limit = 5.0
space_limit = 5.0
run_limit = 50.0
listed = 50


def report(message):
    print(f"tm2_spacing_gds: {message} [{time.time() - start:.1f} s]", flush=True)


def give_up(message):
    report(f"cannot run, {message}")
    sys.exit(2)


# Read the stream
gds_file = globals().get("gds", "")
if not os.path.isfile(gds_file):
    give_up(f"no GDS file '{gds_file}'")
layout = db.Layout()
layout.read(gds_file)
top_name = globals().get("topcell", "")
if not top_name and len(layout.top_cells()) != 1:
    give_up(f"{len(layout.top_cells())} top cells in {gds_file}, name one with topcell")
top = layout.cell(top_name) if top_name else layout.top_cell()
if top is None:
    give_up(f"no top cell '{top_name}' in {gds_file}")
dbu = layout.dbu
report(f"read {gds_file}, top cell {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Collect TopMetal2 drawing (134/0) flat
metal_layer = layout.find_layer(134, 0)
if metal_layer is None:
    give_up("no TopMetal2 layer 134/0")
metal = db.Region(top.begin_shapes_rec(metal_layer))
shapes = metal.count()
metal.merge()
if metal.is_empty():
    give_up("TopMetal2 is empty")
report(f"TopMetal2 {shapes} shapes, {metal.count()} merged polygons")

# Keep the parts wider than 5 um, leaving inductors out as the kit does
half = round(wide_limit / 2 / dbu)
wide = metal.dup()
inductor_layer = layout.find_layer(27, 0)
if inductor_layer is not None:
    wide -= db.Region(top.begin_shapes_rec(inductor_layer))
wide = wide.sized(-half).sized(half)
report(f"{wide.count()} polygons wider than {wide_limit:g} um")

# Check every TopMetal2 edge against the wide parts. The projection metric
# measures only the facing part of two edges, so a run is the length over
# which they are side by side, and a run of exactly 50 um passes. Shielding
# is turned off because each wide edge lies on its own TopMetal2 edge, which
# would shield it and hide every pair of wide lines (the kit's TM2.bR
# formula finds only wide against narrow for this reason). A pair seen
# through a third line is real, since that line cannot fit in under 5 um
# without breaking TM2.a or TM2.b.
def facing(distance):
    return metal.separation_check(
        wide, round(distance / dbu), False, db.Region.Projection, None,
        round(run_limit / dbu) + 1, None, False)


pairs = facing(space_limit)
report(f"{pairs.count()} edge pairs under {space_limit:g} um over {run_limit:g} um")

# Merge the pairs into places. A pair of wide lines shows up once from
# either side, so the pairs alone count it twice.
places = pairs.polygons().merged()
for index, place in enumerate(sorted(places.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))):
    if index == listed:
        report(f"... {places.count() - listed} more places")
        break
    box = place.bbox()
    inside = [pair for pair in pairs.each() if box.contains(pair.bbox().center())]
    gap = min(pair.distance() for pair in inside) * dbu
    run = max(min(pair.first.length(), pair.second.length()) for pair in inside) * dbu
    where = box.to_dtype(dbu)
    report(f"VIOLATION {gap:.3f} um apart over {run:.1f} um at ({where.left:.2f} {where.bottom:.2f}) ({where.right:.2f} {where.top:.2f})")

# Find the closest wide parallel run, inside or outside the rule
window = float(globals().get("window", "20"))
nearby = facing(window)
if nearby.is_empty():
    closest = f"none within {window:g} um"
else:
    closest = f"closest {min(pair.distance() for pair in nearby.each()) * dbu:.3f} um"
report(f"{places.count()} places under {space_limit:g} um, {closest}")
sys.exit(1 if places.count() else 0)
