# TopMetal2 spacing fault layout
#
# klayout -b -r flow/checks/tm2_spacing_fault.py -rd out=GDS
#
# Each row holds one case. The first five rows break TM2.bR and the last
# four keep it, so tm2_spacing_gds.py must report exactly five places.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_fault")
metal = layout.layer(134, 0)
faults = 0


def line(x, y, width, height):
    top.shapes(metal).insert(db.DBox(x, y, x + width, y + height))


# Draw the pairs that break the rule
print("tm2_spacing_fault: wide pair 4 um apart")
line(0, 0, 100, 12)
line(0, 16, 100, 12)
faults += 1

print("tm2_spacing_fault: wide and narrow line 3 um apart")
line(0, 100, 100, 12)
line(0, 115, 100, 3)
faults += 1

print("tm2_spacing_fault: notch 4 um wide between two wide arms")
top.shapes(metal).insert(db.DPolygon([
    db.DPoint(0, 200), db.DPoint(112, 200), db.DPoint(112, 228), db.DPoint(0, 228),
    db.DPoint(0, 216), db.DPoint(100, 216), db.DPoint(100, 212), db.DPoint(0, 212)]))
faults += 1

print("tm2_spacing_fault: 3 mm straps 4.99 um apart")
line(0, 300, 3000, 12)
line(0, 316.99, 3000, 12)
faults += 1

# Abutting pieces must be merged before the run is measured, since no
# single piece runs over 50 um
print("tm2_spacing_fault: wide pair in 20 um pieces 4.5 um apart")
for x in range(0, 100, 20):
    line(x, 400, 20, 12)
    line(x, 416.5, 20, 12)
faults += 1

# Draw the pairs that keep it
print("tm2_spacing_fault: wide pair 6 um apart")
line(0, 500, 100, 12)
line(0, 518, 100, 12)

print("tm2_spacing_fault: wide pair exactly 5 um apart")
line(0, 600, 100, 12)
line(0, 617, 100, 12)

print("tm2_spacing_fault: wide pair 4 um apart over exactly 50 um")
line(0, 700, 100, 12)
line(50, 716, 100, 12)

print("tm2_spacing_fault: 5 um lines 4 um apart")
line(0, 800, 100, 5)
line(0, 809, 100, 5)

layout.write(out)
print(f"tm2_spacing_fault: wrote {out}, {faults} faults")
