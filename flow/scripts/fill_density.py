import time

import pya

started = time.time()

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"no cell {top_cell} in {in_gds}")
dbu = layout.dbu

if "die" in globals():
    die = pya.DBox(*[float(value) for value in die.split()]).to_itype(dbu)
else:
    die = top.bbox()
tile = round(float(globals().get("tile", 250)) / dbu)

# Activ filler with a GatPoly bar
# The pitch keeps 1.6 um between Activ fillers, 0.8 um between GatPoly fillers and 1.1 um between
# the two.
fill_cell = layout.create_cell(f"{top_cell}_FILL_ACTIV")
fill_cell.shapes(layout.layer(1, 22)).insert(pya.DBox(0.0, 0.0, 3.4, 3.4))
fill_cell.shapes(layout.layer(5, 22)).insert(pya.DBox(-0.4, 4.5, 3.8, 5.5))
footprint = fill_cell.bbox()
row_step = pya.Vector(round(5.0 / dbu), 0)
column_step = pya.Vector(0, round(6.6 / dbu))
gap = pya.Vector(row_step.x - footprint.width(), column_step.y - footprint.height())

# guard layers, 1.5 um clear (AFil.c, AFil.d, AFil.i, GFil.d, GFil.e)
guard_layers = [(1, 0), (1, 2), (1, 20), (1, 22), (1, 23), (5, 0), (5, 2), (5, 22), (5, 23), (6, 0), (7, 0),
                (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
guard = [layout.find_layer(layer, datatype) for layer, datatype in guard_layers]
guard = [index for index in guard if index is not None]
space = round(1.5 / dbu)

# keep-out round child cells on guard layers
keepout = pya.Region()
uses_guard = {}
for instance in top.each_inst():
    child = instance.cell_index
    if child not in uses_guard:
        uses_guard[child] = any(not layout.cell(child).bbox(index).empty() for index in guard)
    if uses_guard[child]:
        keepout.insert(instance.bbox())
for index in guard:
    keepout.insert(top.shapes(index))
keepout.size(space)
keepout.merge()
area = pya.Region(die.enlarged(-space, -space)) - keepout

# Each pass fills what earlier passes left from its own origin, so that narrow halos get fill too.
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        part = area & pya.Region(pya.Box(x, y, x + tile - gap.x, y + tile - gap.y))
        for attempt in range(4):
            if part.is_empty():
                break
            remaining = pya.Region()
            top.fill_region(part, fill_cell.cell_index(), footprint, row_step, column_step, None, remaining, gap)
            if remaining.area() == part.area():
                break
            part = remaining

# TopMetal2 lanes between the top's straps, given as bottom, pitch and height in um
if globals().get("lanes"):
    bottom, pitch, height = [round(float(value) / dbu) for value in lanes.split()]
    shape_width = min(height, round(10.0 / dbu))
    shape_step = shape_width + round(3.0 / dbu)
    edge = round(1.0 / dbu)
    tm2_filler = top.shapes(layout.layer(134, 22))
    lane_shapes = 0
    y = die.bottom + bottom
    while y + height <= die.top - edge:
        for x in range(die.left + edge, die.right - edge - shape_width + 1, shape_step):
            tm2_filler.insert(pya.Box(x, y, x + shape_width, y + height))
            lane_shapes += 1
        y += pitch
    if lane_shapes == 0:
        raise RuntimeError(f"no TopMetal2 lane fits the die for lanes {lanes}")
    lane_area = lane_shapes * shape_width * height * dbu * dbu
    print(f"fill: {lane_shapes} TopMetal2 shapes, {lane_area:.0f} um2, "
          f"{100 * lane_area / (die.area() * dbu * dbu):.1f}% of the die")

count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
print(f"fill: {count} cells, {count * 3.4 * 3.4:.0f} um2 of Activ, {count * 4.2 * 1.0:.0f} um2 of GatPoly "
      f"in {area.area() * dbu * dbu:.0f} um2 free")

layout.write(out_gds)
print(f"fill done in {time.time() - started:.1f} s")
