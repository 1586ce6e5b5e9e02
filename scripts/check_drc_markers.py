"""Checks that every marker of one DRC rule lies inside an instance of a named cell.

Run with KLayout's Python (klayout -b -r scripts/check_drc_markers.py -rd lyrdb=... -rd gds=...
-rd top=... -rd rule=... -rd cells=REGEX). It also fails when the rule has no marker or when an
input cannot be read.
"""

import re
import sys

import pya


def fail(message):
    print(f"check_drc_markers: FAIL, {message}")
    sys.exit(1)


try:
    database = pya.ReportDatabase("markers")
    database.load(lyrdb)
except Exception as error:
    fail(f"cannot read {lyrdb}: {error}")

category = None
for candidate in database.each_category():
    if candidate.name() == rule:
        category = candidate
if category is None:
    fail(f"no category {rule} in {lyrdb}")

points = []
for item in database.each_item_per_category(category.rdb_id()):
    box = pya.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
    if box.empty():
        fail(f"a marker of {rule} has no geometry that this script reads")
    points.append(box.center())
if not points:
    fail(f"{rule} has no marker in {lyrdb}")

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"cannot read {gds}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds}")

pattern = re.compile(cells)
inside = pya.Region()
instances = 0
leaves = {}


def walk(cell, trans):
    global instances
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        for element in instance.cell_inst.each_cplx_trans():
            placed = trans * element
            if pattern.fullmatch(child.name):
                inside.insert(child.bbox().transformed(placed))
                instances += 1
            elif not leaves.setdefault(child.cell_index(), child.child_cells() == 0):
                walk(child, placed)


walk(top_cell, pya.ICplxTrans())
inside.merge()

dbu = layout.dbu
outside = [point for point in points if not inside.interacting(pya.Region(pya.DBox(point, point).enlarged(0.001, 0.001).to_itype(dbu)))]
print(f"check_drc_markers: {rule}: {len(points)} markers, {len(points) - len(outside)} inside "
      f"{instances} instances of {cells}, {len(outside)} outside")
if outside:
    print("check_drc_markers: first outside at " + ", ".join(f"({p.x:.3f}, {p.y:.3f})" for p in outside[:5]))
    fail(f"{len(outside)} markers of {rule} outside every instance of {cells}")
print("check_drc_markers: PASS")
