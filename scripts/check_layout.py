#!/usr/bin/env python3
"""Measures the layout checklist items that signoff does not, on a level's final DEF."""

import argparse
import collections
import math
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import HALO_UM, LEF_FILES, Check, pending_keys, read_config  # noqa: E402

LEVELS = ("saft_focus", "saft_top")
PARTITIONS = 4
SPARE_SHARE_PCT = 1.0
SPARE_REACH_UM = 250.0
SPARE_SAMPLE_UM = 10.0
DIODE_REACH_UM = 50.0
DIODE = "sg13g2_antennanp"
SMALLEST_DECAP = "sg13g2_decap_4"
TOLERANCE_UM = 0.01
REPOSITORY = pathlib.Path(__file__).resolve().parents[1]


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Size, class and pins of every master, pins with direction, use, gate area and bounding box."""
    masters = {}
    for path in paths:
        path = os.path.expandvars(path)
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: no SIZE or CLASS in {name}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [[float(v) for v in rect] for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                box = (min(r[0] for r in rects), min(r[1] for r in rects),
                       max(r[2] for r in rects), max(r[3] for r in rects)) if rects else None
                pins[pin] = {"direction": direction.group(1) if direction else "INOUT",
                             "use": use.group(1) if use else "SIGNAL",
                             "gate": "ANTENNAGATEAREA" in pin_body, "box": box}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1).split(), "pins": pins}
    return masters


def kind_of(name, master):
    """Which group of the utilization count a master falls in."""
    classes = master["class"]
    if classes[0] in ("BLOCK", "RING", "PAD"):
        return "macro"
    if name.startswith("sg13g2_fill"):
        return "fill"
    if name.startswith("sg13g2_decap"):
        return "decap"
    if "ANTENNACELL" in classes:
        return "diode"
    if "WELLTAP" in classes or classes[0] == "ENDCAP" or "tap" in name.split("_"):
        return "tap"
    return "cell"


def section(text, name, required=True):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Unreadable(f"no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def entries(body, name, declared):
    """The entries of a DEF section, checked against the count that the section declares."""
    found = [entry for entry in re.split(r";\s*\n", body) if entry.strip()]
    if len(found) != declared:
        raise Unreadable(f"{name}: {len(found)} entries read, {declared} declared")
    for entry in found:
        if not entry.lstrip().startswith("- "):
            raise Unreadable(f"{name}: cannot read {entry.strip()[:80]}")
    return found


def place(box, x, y, orient, width, height):
    """A box in a master's frame, placed at (x, y) in orient."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda u, v: (u, v),
        "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v),
        "FS": lambda u, v: (u, height - v),
        "E": lambda u, v: (height - v, u),
        "W": lambda u, v: (v, width - u),
        "FE": lambda u, v: (v, u),
        "FW": lambda u, v: (height - v, width - u),
    }[orient]
    points = [turned(u, v) for u, v in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def read_def(path, masters):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die or not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or END DESIGN")
    units = int(units.group(1))
    design = {"die": tuple(int(v) / units for v in die.groups())}

    # rows
    rows = []
    for line in re.findall(r"^ROW .*", text, re.M):
        match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match or match.group(7) != "1":
            raise Unreadable(f"{path}: cannot read {line}")
        name, _, x, y, _, count, _, step, _ = match.groups()
        rows.append({"name": name, "x": int(x) / units, "y": int(y) / units, "count": int(count),
                     "step": int(step) / units})
    design["rows"] = rows

    # components
    components = {}
    declared, body = section(text, "COMPONENTS")
    for entry in entries(body, "COMPONENTS", declared):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        name, master, rest = match.groups()
        if master not in masters:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF defines")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        if not placed:
            components[name] = {"master": master, "box": None}
            continue
        x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
        orient = placed.group(4)
        width, height = masters[master]["width"], masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "x": x, "y": y, "orient": orient,
                            "box": (x, y, x + width, y + height),
                            "halo": tuple(int(v) / units for v in halo.groups()) if halo else None}
    design["components"] = components

    # pins
    pins = {}
    declared, body = section(text, "PINS")
    for entry in entries(body, "PINS", declared):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read pin {entry.strip()[:80]}")
        name, net, rest = match.groups()
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        boxes = []
        for port in re.split(r"\+ PORT", rest):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
            for rect in re.findall(r"\+ LAYER \S+ (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                local = [int(v) / units for v in rect]
                boxes.append(place((local[0], local[1], local[2], local[3]), x, y, placed.group(3), 0.0, 0.0))
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
               max(b[3] for b in boxes)) if boxes else None
        pins[name] = {"net": net, "direction": direction.group(1) if direction else "INOUT",
                      "use": use.group(1) if use else "SIGNAL", "box": box}
    design["pins"] = pins

    # placement blockages, hard ones only
    blockages = []
    _, body = section(text, "BLOCKAGES", required=False)
    for entry in [entry for entry in re.split(r";\s*\n", body) if entry.strip()]:
        if "PLACEMENT" not in entry or "+ SOFT" in entry or "+ PARTIAL" in entry:
            continue
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append(tuple(int(v) / units for v in rect))
    design["blockages"] = blockages

    # signal nets
    nets = {}
    declared, body = section(text, "NETS")
    for entry in entries(body, "NETS", declared):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        name, rest = match.groups()
        connections = re.split(r"\s\+ ", rest, maxsplit=1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    design["nets"] = nets
    return design


def gap(a, b):
    """Shortest distance between two boxes, 0 when they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def keepouts(design, masters):
    """Macros with their halos, from the DEF or else HALO_UM round every SRAM."""
    boxes = []
    for component in design["components"].values():
        if component["box"] is None or masters[component["master"]]["class"][0] != "BLOCK":
            continue
        x1, y1, x2, y2 = component["box"]
        halo = component["halo"]
        if halo is None:
            halo = (HALO_UM,) * 4 if component["master"].startswith("RM_IHPSG13_") else (0.0,) * 4
        boxes.append((x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3]))
    return boxes


def utilization(check, design, masters):
    area = collections.Counter()
    count = collections.Counter()
    for component in design["components"].values():
        master = masters[component["master"]]
        kind = kind_of(component["master"], master)
        area[kind] += master["width"] * master["height"]
        count[kind] += 1
    placed = [c["box"] for c in design["components"].values()
              if c["box"] and kind_of(c["master"], masters[c["master"]]) == "macro"]
    placed += [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height(masters))
               for row in design["rows"]]
    core = (min(b[0] for b in placed), min(b[1] for b in placed), max(b[2] for b in placed),
            max(b[3] for b in placed))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check.figure("core, rows and macros (um)",
                 f"{core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f}, {core_area:.0f} um2")
    for kind, label in (("cell", "standard cells"), ("macro", "macros"), ("fill", "filler"), ("decap", "decap"),
                        ("tap", "tap cells"), ("diode", "antenna diodes")):
        check.figure(f"{label} (um2)", f"{area[kind]:.0f} in {count[kind]}")
    share = 100 * (area["cell"] + area["macro"]) / core_area
    check.figure("utilization, cells and macros over core (%)", f"{share:.1f}",
                 target="none, the plan's 52% is starting utilization")


def row_height(masters):
    return masters[SMALLEST_DECAP]["height"]


def channels(check, design, masters, config_path, level):
    key = f"{level}_channels"
    if not config_path.is_file():
        raise Unreadable(f"{config_path} is missing")
    settings = read_config(config_path)
    facts = {}
    for name in ("DIE_MARGIN", "SPINE_HEIGHT", "FOCUS_GAP", "FOCUS_CHANNEL"):
        try:
            facts[name] = float(settings[name])
        except (KeyError, ValueError):
            raise Unreadable(f"{config_path}: no number for {name}")
    partitions = sorted(((c["box"], name) for name, c in design["components"].items()
                         if c["master"] == "saft_focus" and c["box"]), key=lambda item: item[0][0])
    check.figure("partition instances", f"{len(partitions)}", len(partitions) == PARTITIONS, f"{PARTITIONS}",
                 key=key)
    if not partitions:
        return
    for (west, west_name), (east, east_name) in zip(partitions, partitions[1:]):
        width = east[0] - west[2]
        check.figure(f"channel {west_name} to {east_name} (um)", f"{width:.2f}",
                     abs(width - facts["FOCUS_CHANNEL"]) < TOLERANCE_UM, f"{facts['FOCUS_CHANNEL']:.0f}", key=key)
    die = design["die"]
    margin = facts["DIE_MARGIN"]
    for label, value in (("west", partitions[0][0][0] - die[0]), ("east", die[2] - partitions[-1][0][2]),
                         ("north", die[3] - max(box[3] for box, _ in partitions))):
        check.figure(f"margin {label} of the partitions (um)", f"{value:.2f}", abs(value - margin) < TOLERANCE_UM,
                     f"{margin:.0f}", key=key)

    # rows start on a grid of one row height, so a gap to rows may exceed its target by less than a row
    height = row_height(masters)
    south = min(box[1] for box, _ in partitions)
    spine = [row for row in design["rows"] if row["y"] + height <= south + TOLERANCE_UM]
    if not spine:
        check.figure("spine rows", "none", False, "rows below the partitions", key=key)
        return
    bottom = min(row["y"] for row in spine)
    top = max(row["y"] for row in spine) + height
    west = min(row["x"] for row in spine)
    east = max(row["x"] + row["count"] * row["step"] for row in spine)
    outline = margin + facts["SPINE_HEIGHT"]
    check.figure("spine rows, y (um)", f"{bottom:.2f} to {top:.2f}",
                 margin - TOLERANCE_UM <= bottom < margin + height and outline - height < top <= outline + TOLERANCE_UM,
                 f"{margin:.0f} to {outline:.0f}, each end within a row of it", key=key)
    check.figure("margin south of the spine rows (um)", f"{bottom - die[1]:.2f}",
                 margin - TOLERANCE_UM <= bottom - die[1] < margin + height,
                 f"{margin:.0f} to {margin + height:.2f}, row grid", key=key)
    space = south - top
    check.figure("partitions to spine rows (um)", f"{space:.2f}",
                 facts["FOCUS_GAP"] - TOLERANCE_UM <= space < facts["FOCUS_GAP"] + height,
                 f"{facts['FOCUS_GAP']:.0f} to {facts['FOCUS_GAP'] + height:.2f}, row grid", key=key)
    check.figure("spine rows, x (um)", f"{west:.2f} to {east:.2f}")


def row_cover(design, masters):
    """For every row, the spans taken by cells, blockages and keep-outs, and the filler cells in it."""
    height = row_height(masters)
    by_y = collections.defaultdict(list)
    for row in design["rows"]:
        row["spans"] = []
        row["fill"] = []
        by_y[round(row["y"], 3)].append(row)

    def rows_under(box):
        found = []
        for y, rows in by_y.items():
            if y < box[3] - TOLERANCE_UM and y + height > box[1] + TOLERANCE_UM:
                found += [row for row in rows
                          if row["x"] < box[2] - TOLERANCE_UM and row["x"] + row["count"] * row["step"] >
                          box[0] + TOLERANCE_UM]
        return found

    for component in design["components"].values():
        box = component["box"]
        if box is None:
            continue
        kind = kind_of(component["master"], masters[component["master"]])
        if kind == "macro":
            continue
        for row in by_y.get(round(box[1], 3), []) if box[3] - box[1] <= height + TOLERANCE_UM else rows_under(box):
            if row["x"] < box[2] - TOLERANCE_UM and row["x"] + row["count"] * row["step"] > box[0] + TOLERANCE_UM:
                row["spans"].append((box[0], box[2], kind))
                if kind == "fill":
                    row["fill"].append(box)
    for box in keepouts(design, masters) + design["blockages"]:
        for row in rows_under(box):
            row["spans"].append((box[0], box[2], "keepout"))
    return by_y


def decap(check, design, masters, level):
    key = f"{level}_decap"
    by_y = row_cover(design, masters)
    empty = 0
    first_empty = None
    for row in design["rows"]:
        # a site partly covered takes no cell, so it counts as covered
        free = bytearray(b"\x01") * row["count"]
        for left, right, _ in row["spans"]:
            first = max(0, math.floor((left - row["x"]) / row["step"] + 1e-6))
            last = min(row["count"], math.ceil((right - row["x"]) / row["step"] - 1e-6))
            if last > first:
                free[first:last] = bytes(last - first)
        count = free.count(1)
        if count and first_empty is None:
            first_empty = (row["x"] + free.index(1) * row["step"], row["y"])
        empty += count
    where = f" first at ({first_empty[0]:.2f}, {first_empty[1]:.2f})" if first_empty else ""
    check.figure("empty row sites", f"{empty}{where}", empty == 0, "0", key=key)

    # a run of filler as wide as the smallest decap could have held one
    smallest = masters[SMALLEST_DECAP]["width"]
    runs = []
    for rows in by_y.values():
        boxes = sorted({box for row in rows for box in row["fill"]})
        start = None
        for index, box in enumerate(boxes):
            if start is None or box[0] > boxes[index - 1][2] + TOLERANCE_UM:
                start = box
            runs.append((box[2] - start[0], start[0], box[1]))
    widest = max(runs, default=None)
    wide = {(x, y) for width, x, y in runs if width >= smallest - TOLERANCE_UM}
    check.figure("filler runs as wide as a decap", f"{len(wide)}", not wide,
                 f"0, narrower than {SMALLEST_DECAP} ({smallest:.2f})", key=key)
    where = f"{widest[0]:.2f} at ({widest[1]:.2f}, {widest[2]:.2f})" if widest else "none"
    check.figure("widest filler run (um)", where)
    for kind, label in (("decap", "decap"), ("fill", "filler")):
        cells = [c for c in design["components"].values() if kind_of(c["master"], masters[c["master"]]) == kind]
        area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells)
        check.figure(f"{label} cells", f"{len(cells)}, {area:.0f} um2")


def spares(check, design, masters, level):
    key = f"{level}_spares"
    groups = collections.defaultdict(list)
    others = 0
    for name, component in design["components"].items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups[int(match.group(1))].append((name, component))
        elif kind_of(component["master"], masters[component["master"]]) not in ("fill", "decap"):
            others += 1
    count = sum(len(cells) for cells in groups.values())
    share = 100 * count / others if others else 0.0
    check.figure("spare cells over other instances (%)",
                 f"{share:.2f}, {count} in {len(groups)} groups, {others} others (fill and decap not counted)",
                 share >= SPARE_SHARE_PCT, f"at least {SPARE_SHARE_PCT:.0f}", key=key)
    untied = [number for number, cells in groups.items() if f"spare_{number}_tie" not in [n for n, _ in cells]]
    check.figure("spare groups without a tie cell", f"{len(untied)}", not untied, "0", key=key)
    unplaced = [name for cells in groups.values() for name, component in cells if component["box"] is None]
    check.figure("spare cells unplaced", f"{len(unplaced)}", not unplaced, "0", key=key)
    boxes = []
    for number, cells in groups.items():
        placed = [component["box"] for _, component in cells if component["box"]]
        if placed:
            boxes.append((number, (min(b[0] for b in placed), min(b[1] for b in placed),
                                   max(b[2] for b in placed), max(b[3] for b in placed))))

    # reach from every row point
    height = row_height(masters)
    macros = [c["box"] for c in design["components"].values()
              if c["box"] and masters[c["master"]]["class"][0] == "BLOCK"]
    worst = (0.0, None, None)
    points = 0
    for row in design["rows"]:
        y = row["y"] + height / 2
        end = row["x"] + row["count"] * row["step"]
        steps = int((end - row["x"]) / SPARE_SAMPLE_UM + 1e-9)
        for step in range(steps + 1):
            x = row["x"] + step * SPARE_SAMPLE_UM
            point = (x, y, x, y)
            if any(overlaps(point, (m[0], m[1], m[2], m[3])) for m in macros):
                continue
            points += 1
            nearest = min(((gap(point, box), number) for number, box in boxes), default=(math.inf, None))
            if nearest[0] > worst[0] or worst[1] is None:
                worst = (nearest[0], (x, y), nearest[1])
    if worst[1] is None:
        check.figure("row points", "none", False, "rows outside the macros", key=key)
        return
    where = f"({worst[1][0]:.2f}, {worst[1][1]:.2f}) to spare_{worst[2]}"
    check.figure("row points sampled", f"{points}, every {SPARE_SAMPLE_UM:.0f} um on every row outside the macros")
    check.figure("farthest row point to a spare group (um)",
                 f"{worst[0]:.2f} at {where}" if boxes else "no spare group",
                 worst[0] <= SPARE_REACH_UM, f"at most {SPARE_REACH_UM:.0f}, point to the group's bounding box",
                 key=key)


def pin_box(design, masters, instance, pin):
    component = design["components"][instance]
    master = masters[component["master"]]
    if pin not in master["pins"] or master["pins"][pin]["box"] is None or component["box"] is None:
        raise Unreadable(f"no shape for {instance}/{pin}")
    return place(master["pins"][pin]["box"], component["x"], component["y"], component["orient"],
                 master["width"], master["height"])


def nearest_diode(design, masters, net, box, prefix):
    """Distance from box to the nearest antenna diode on net."""
    distances = []
    for instance, pin in design["nets"].get(net, []):
        component = design["components"].get(instance)
        if component and component["master"] == DIODE and instance.startswith(prefix) and component["box"]:
            distances.append((gap(box, component["box"]), instance))
    return min(distances, default=(math.inf, None))


def boundary_diodes(check, design, masters, level):
    key = f"{level}_boundary_diodes"
    diodes = sum(1 for c in design["components"].values() if c["master"] == DIODE)
    check.figure(f"{DIODE} instances", f"{diodes}")
    targets = []
    if level == "saft_focus":
        for name, pin in design["pins"].items():
            if pin["direction"] != "INPUT" or pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["box"] is None:
                raise Unreadable(f"input pin {name} has no shape")
            targets.append(("input ports", name, pin["net"], pin["box"], "boundary_diode_"))
    else:
        driven = set()
        for net, terms in design["nets"].items():
            for instance, pin in terms:
                component = design["components"].get(instance)
                if component is None or component["master"] != "saft_focus":
                    continue
                lef_pin = masters["saft_focus"]["pins"].get(pin)
                if lef_pin is None:
                    raise Unreadable(f"saft_focus has no pin {pin}")
                if lef_pin["direction"] == "INPUT" and lef_pin["use"] not in ("POWER", "GROUND"):
                    targets.append(("partition inputs", f"{instance}/{pin}", net,
                                    pin_box(design, masters, instance, pin), ""))
                elif lef_pin["direction"] == "OUTPUT":
                    driven.add(net)
        for net in sorted(driven):
            for instance, pin in design["nets"][net]:
                component = design["components"].get(instance)
                if component is None:
                    continue
                master = masters[component["master"]]
                lef_pin = master["pins"].get(pin)
                if kind_of(component["master"], master) == "macro" or lef_pin is None:
                    continue
                if lef_pin["direction"] == "INPUT" and lef_pin["use"] not in ("POWER", "GROUND") and \
                        kind_of(component["master"], master) != "diode":
                    targets.append(("gates fed by partitions", f"{instance}/{pin}", net,
                                    pin_box(design, masters, instance, pin), ""))
    for group in sorted({target[0] for target in targets}, reverse=True):
        found = []
        for _, name, net, box, prefix in [target for target in targets if target[0] == group]:
            found.append(nearest_diode(design, masters, net, box, prefix) + (name,))
        near = [item for item in found if item[0] <= DIODE_REACH_UM]
        check.figure(f"{group} with a diode", f"{len(near)} of {len(found)}", len(near) == len(found),
                     "all", key=key)
        worst = max(found)
        value = f"{worst[0]:.2f} at {worst[2]}" if worst[1] else f"no diode at {worst[2]}"
        check.figure(f"{group}, farthest diode (um)", value, worst[0] <= DIODE_REACH_UM,
                     f"at most {DIODE_REACH_UM:.0f}, pin to diode outline", key=key)
    if not targets:
        check.figure("pins that need a diode", "none found", False, "at least one", key=key)


def main():
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--lef-list", help="file of LEF paths, one a line, $FLOW_HOME and $PDK_ROOT expanded")
    parser.add_argument("--config", help="the level's flow settings, by default flow/LEVEL/config.mk")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    config = pathlib.Path(args.config) if args.config else REPOSITORY / "flow" / args.level / "config.mk"

    try:
        pending = pathlib.Path(args.pending)
        if not pending.is_file():
            raise Unreadable(f"{pending} is missing")
        lefs = list(args.lef)
        if args.lef_list:
            if not os.path.isfile(args.lef_list):
                raise Unreadable(f"{args.lef_list} is missing")
            lefs += [line.strip() for line in open(args.lef_list) if line.strip()]
        masters = read_lef(lefs or LEF_FILES)
        for name in (SMALLEST_DECAP, DIODE) + (("saft_focus",) if args.level == "saft_top" else ()):
            if name not in masters:
                raise Unreadable(f"no LEF defines {name}")
        design = read_def(args.def_file, masters)
        check = Check(pending_keys(pending))
        print(f"check_layout: {args.level} {args.def_file}")
        utilization(check, design, masters)
        if args.level == "saft_top":
            channels(check, design, masters, config, args.level)
        decap(check, design, masters, args.level)
        spares(check, design, masters, args.level)
        boundary_diodes(check, design, masters, args.level)
    except (Unreadable, OSError) as error:
        print(f"check_layout: FAIL, cannot read: {error}")
        return 2
    opened = f", {check.opened} open" if check.opened else ""
    print(f"check_layout: {'FAIL, ' + str(check.failed) + ' failed' if check.failed else 'PASS'}{opened}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
