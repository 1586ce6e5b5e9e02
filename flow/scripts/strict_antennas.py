# Strict antenna ratios on a routed database, for OpenROAD's Python.
#
# OpenROAD's antenna checker counts a driver's diffusion as protection on every layer, so a gate
# whose net climbs to a higher metal and comes down again on a lower one far from the driver
# passes it. The strict antenna check counts a diffusion only on the layers that join it. This
# script computes that ratio from the routed wires: for each metal from Metal1 up, the part of the
# net that the metals so far join to the gate; its metal on that layer over its gate area, or
# nothing once a driver's or a diode's diffusion is in it; summed over the layers. Gates at or over
# the margin are written to GATES, one "instance pin net ratio" a line.
#
# With GUARD=1 the script judges instead the nets named in NETS (one a line), which the detailed
# route is to route again whole, by their global route: each gate's ratio is taken as the metal of
# all the net's guides (their length less their width, at the layer's wire width) over its gate
# area, the most that a route inside the guides could join to it on any layer. On rel-16's
# partition after its first ECO pass this bound held every gate's strict ratio (no gate at 100 or
# more on its wires stood under 100 by the bound; runs/route_passes.rst, probe guard-1).
#
# Environment: DB, REPORT, GATES, MARGIN; VERIFY=1 fails if any gate is at or over the margin;
# GUARD=1 and NETS as above.

import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
margin = float(os.environ["MARGIN"])
verify = os.environ.get("VERIFY", "0") == "1"

metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
level_of = {name: index + 1 for index, name in enumerate(metals)}
top_level = len(metals)
BUCKET = 5 * dbu


def fail(message):
    print(f"[ERROR FLW-0970] {message}")
    sys.exit(1)


# A macro's views give no gate area. Its inputs are taken as a small gate, so that any of them left
# without a diode stands out.
MACRO_GATE_UM2 = 0.1


def gate_area(mterm):
    if mterm.getMaster().isBlock():
        return MACRO_GATE_UM2
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _layer in mterm.getDefaultAntennaModel().getGateArea())


def has_diffusion(iterm):
    master = iterm.getInst().getMaster()
    if master.getName() == "sg13g2_antennanp":
        return True
    io = iterm.getMTerm().getIoType()
    return io in ("OUTPUT", "INOUT")


class Net:
    """Boxes of one net's wires and pins, and which of them touch."""

    def __init__(self, net):
        self.boxes = []  # (level, x0, y0, x1, y1)
        self.cuts = []  # (upper level, lower box, upper box)
        self.pins = []  # (box, iterm)
        wire = net.getWire()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        fail(f"net {net.getName()} holds a block via, which this script doesn't read")
                    box = item.getBox()
                    via_box = via.getBBox()
                    dx = box.xMin() - via_box.xMin()
                    dy = box.yMin() - via_box.yMin()
                    ends = {}
                    for part in via.getBoxes():
                        level = level_of.get(part.getTechLayer().getName())
                        if level is None:
                            continue
                        ends[level] = self.add(level, part.xMin() + dx, part.yMin() + dy,
                                               part.xMax() + dx, part.yMax() + dy)
                    if len(ends) != 2:
                        fail(f"via {via.getName()} on net {net.getName()} joins {len(ends)} metals")
                    lower, upper = sorted(ends)
                    self.cuts.append((upper, ends[lower], ends[upper]))
                else:
                    level = level_of.get(item.getTechLayer().getName())
                    if level is None:
                        fail(f"net {net.getName()} has a wire on {item.getTechLayer().getName()}")
                    box = item.getBox()
                    self.add(level, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer is None or layer.getName() not in level_of:
                    continue
                index = self.add(level_of[layer.getName()], rect.xMin(), rect.yMin(),
                                 rect.xMax(), rect.yMax())
                self.pins.append((index, iterm))

    def add(self, level, x0, y0, x1, y1):
        self.boxes.append((level, x0, y0, x1, y1))
        return len(self.boxes) - 1

    def touching(self):
        """Pairs of boxes on one layer that overlap or abut, with their layer."""
        buckets = defaultdict(list)
        for index, (level, x0, y0, x1, y1) in enumerate(self.boxes):
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    buckets[(level, bx, by)].append(index)
        pairs = set()
        for members in buckets.values():
            for i, a in enumerate(members):
                _, ax0, ay0, ax1, ay1 = self.boxes[a]
                for b in members[i + 1:]:
                    _, bx0, by0, bx1, by1 = self.boxes[b]
                    if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                        pairs.add((min(a, b), max(a, b)))
        return [(self.boxes[a][0], a, b) for a, b in pairs]


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def net_ratios(net):
    """Cumulative strict ratio of each gate on the net, as a dict from iterm to (ratio, layers)."""
    shapes = Net(net)
    if not shapes.pins:
        return {}
    links = [(level, a, b) for level, a, b in shapes.touching()] + shapes.cuts
    gates = {}
    for index, iterm in shapes.pins:
        if iterm.isInputSignal() and not has_diffusion(iterm):
            gates.setdefault(iterm.getId(), [iterm, [], 0.0])
    if not gates:
        return {}
    parent = list(range(len(shapes.boxes)))
    for level in range(1, top_level + 1):
        for link_level, a, b in links:
            if link_level == level:
                ra, rb = find(parent, a), find(parent, b)
                if ra != rb:
                    parent[ra] = rb
        area = defaultdict(float)
        for index, box in enumerate(shapes.boxes):
            if box[0] == level:
                area[find(parent, index)] += (box[3] - box[1]) * (box[4] - box[2]) / (dbu * dbu)
        diffusion = set()
        gate_sum = defaultdict(float)
        member = defaultdict(set)
        for index, iterm in shapes.pins:
            if shapes.boxes[index][0] > level:
                continue
            root = find(parent, index)
            if has_diffusion(iterm):
                diffusion.add(root)
            elif iterm.isInputSignal() and iterm.getId() not in member[root]:
                member[root].add(iterm.getId())
                gate_sum[root] += gate_area(iterm.getMTerm())
        for root, ids in member.items():
            if root in diffusion or gate_sum[root] <= 0:
                ratio = 0.0
            else:
                ratio = area[root] / gate_sum[root]
            for iterm_id in ids:
                entry = gates[iterm_id]
                entry[1].append(round(ratio, 1))
                entry[2] += ratio
    return {iterm_id: entry for iterm_id, entry in gates.items()
            if gate_area(entry[0].getMTerm()) > 0}


def write_gates(over):
    """The listed gates to GATES, one "instance pin net ratio" a line."""
    with open(os.environ["GATES"], "w") as out:
        for ratio, iterm, _layers in over:
            out.write(f"{iterm.getInst().getName()} {iterm.getMTerm().getName()} "
                      f"{iterm.getNet().getName()} {ratio:.1f}\n")


def guard(names):
    """Gates on the named nets by the bound of their guides, as (ratio, iterm, []) at or over the margin."""
    widths = {layer.getName(): layer.getWidth() for layer in block.getTech().getLayers()
              if layer.getType() == "ROUTING"}
    found = []
    judged = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in the database")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        guides = list(net.getGuides())
        if not guides:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"net {name} has no guides")
            continue
        area = 0.0
        for guide in guides:
            layer = guide.getLayer().getName()
            if layer not in widths:
                continue
            box = guide.getBox()
            area += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) * widths[layer] / (dbu * dbu)
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or has_diffusion(iterm):
                continue
            gate = gate_area(iterm.getMTerm())
            if gate <= 0:
                continue
            judged += 1
            if area / gate >= margin:
                found.append((area / gate, iterm, []))
    return judged, found


if os.environ.get("GUARD", "0") == "1":
    with open(os.environ["NETS"]) as listed:
        names = [line.strip() for line in listed if line.strip()]
    judged, over = guard(names)
    over.sort(key=lambda entry: -entry[0])
    write_gates(over)
    with open(os.environ["REPORT"], "w") as report:
        report.write(f"GUARD nets {len(names)} gates {judged} at or over {margin:g} by their guides: {len(over)}\n")
        for ratio, iterm, _layers in over:
            report.write(f"GUARD {ratio:.1f} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                         f"net {iterm.getNet().getName()}\n")
    print(f"[INFO FLW-0973] guard by the guides: {len(names)} nets, {judged} gates, {len(over)} at or over {margin:g}")
    sys.exit(0)

nets = 0
gates = 0
unknown = 0
unrouted = []
over = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getWire() is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        continue
    nets += 1
    for iterm in net.getITerms():
        if iterm.isInputSignal() and not has_diffusion(iterm) and gate_area(iterm.getMTerm()) <= 0:
            unknown += 1
    for iterm, layers, ratio in net_ratios(net).values():
        gates += 1
        if ratio >= margin:
            over.append((ratio, iterm, layers))

over.sort(key=lambda entry: -entry[0])
write_gates(over)
with open(os.environ["REPORT"], "w") as report:
    report.write(f"STRICT nets {nets} gates {gates} without a gate area {unknown} "
                 f"at or over {margin:g}: {len(over)}; nets of several pins without wires {len(unrouted)}\n")
    for name in unrouted:
        report.write(f"UNROUTED {name}\n")
    for ratio, iterm, layers in over:
        box = iterm.getBBox()
        report.write(f"STRICT {ratio:.1f} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                     f"at ({box.xCenter() / dbu:.2f}, {box.yCenter() / dbu:.2f}) "
                     f"net {iterm.getNet().getName()} by layer {layers}\n")
print(f"[INFO FLW-0971] strict antenna ratio: {nets} nets, {gates} gates, {len(over)} at or over {margin:g}"
      + (f", worst {over[0][0]:.1f} at {over[0][1].getInst().getName()}/{over[0][1].getMTerm().getName()}"
         if over else ""))
if unrouted:
    fail(f"{len(unrouted)} nets of several pins have no wires, first {unrouted[0]}")
if verify and over:
    fail(f"{len(over)} gates at or over a strict antenna ratio of {margin:g}")
