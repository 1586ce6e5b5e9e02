#!/usr/bin/env python3
"""Holds a placed saft_focus DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import pathlib
import re
import sys

# floorplan targets, from north to south
STACK = [("u_sample0", "R0"), ("u_sample1", "MX"), ("u_voxel0", "R0"), ("u_voxel1", "MX"), ("u_table", "R0")]
HEIGHT_UM = 1410.0
SOUTH_BAND_UM = 90.0
# band above each MX macro
BAND_UM = {"u_voxel1": 110.0, "u_sample1": 90.0}
CHANNEL_UM = 20.0
HALO_UM = 10.0
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
STRAP_COVER_PCT = 10.0
ROUTING_LAYERS = ("Metal2", "Metal5")
SCAN_CHAINS = 2
TOLERANCE_UM = 0.01

LEF_FILES = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Check:
    def __init__(self, pending):
        self.failed = 0
        self.opened = 0
        self.pending = pending

    def figure(self, label, value, passed=True, target="", key=None):
        # a miss whose key stands in signoff/pending is reported as open, not passed
        listed = not passed and key in self.pending
        state = "ok  " if passed else "open" if listed else "FAIL"
        self.failed += not passed and not listed
        self.opened += listed
        print(f"{state} {label:<44} {value}{'  (target ' + target + ')' if target else ''}")


def pending_keys(path):
    """The first word of every row of the open-items list."""
    if not path.is_file():
        sys.exit(f"check_floorplan: {path} is missing")
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def read_lef(paths):
    """Size and output pins of every master."""
    masters = {}
    for path in paths:
        path = os.path.expandvars(path)
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            outputs = re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body)
            masters[name] = (float(size.group(1)), float(size.group(2)), set(outputs))
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)) / units, int(place.group(3)) / units,
                                place.group(4))
        else:
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    for entry in section("PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        pins[name] = (net, "USE POWER" in rest or "USE GROUND" in rest,
                      layer.group(1) if layer else None,
                      (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)

    blockages = [[int(v) / units for v in box] for box in
                 re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]

    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0])

    straps = collections.defaultdict(list)
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", section("SPECIALNETS"), re.M | re.S):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(TopMetal1) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
            straps[net].append((int(width) / units, int(x1) / units))
    return die, components, pins, blockages, nets, straps


def read_config(path):
    """Plain assignments of a flow config, with $(NAME) references to earlier ones expanded."""
    settings = {}
    for line in open(path):
        match = re.match(r"(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line.strip())
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref.group(1), ref.group(0)), match.group(2))
            settings[match.group(1)] = value.strip()
    return settings


def core_box(settings, die):
    """The core from the flow's CORE_AREA, else the die."""
    values = settings.get("CORE_AREA", "").split()
    if len(values) != 4:
        sys.exit("check_floorplan: CORE_AREA is not set in the flow's settings")
    return tuple(float(v) for v in values)


def union_area(boxes, clip):
    """Area of the union of boxes, inside clip."""
    cx1, cy1, cx2, cy2 = clip
    boxes = [(max(x1, cx1), max(y1, cy1), min(x2, cx2), min(y2, cy2)) for x1, y1, x2, y2 in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth-report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    for path in (args.def_file, args.config, args.synth_report):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")

    check = Check(pending_keys(pathlib.Path(args.pending)))
    masters = read_lef(LEF_FILES)
    die, components, pins, blockages, nets, straps = read_def(args.def_file)
    settings = read_config(args.config)
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.figure("partition (um)", f"{width:.2f} x {height:.2f}", abs(height - HEIGHT_UM) < TOLERANCE_UM,
                 f"height {HEIGHT_UM:.0f}")

    # macro stack
    macros = {}
    for name, (master, status, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13_"):
            short = re.sub(r"[./\\]+u_macro$", "", name)
            macros[short] = (master, status, x, y, orient, masters[master][0], masters[master][1])
    if sorted(macros) != sorted(name for name, _ in STACK):
        check.figure("macros", " ".join(sorted(macros)), False, " ".join(name for name, _ in STACK))
        return finish(check)
    orient_names = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    for name, planned in STACK:
        master, status, x, y, orient, w, h = macros[name]
        orient = orient_names.get(orient, orient)
        check.figure(f"{name} orientation", orient, orient == planned, planned)
        check.figure(f"{name} west edge (um)", f"{x:.2f}", abs(x - die[0]) < TOLERANCE_UM, "flush west")
        check.figure(f"{name} fixed", status, status in ("FIXED", "FIRM"), "FIXED")
    south_to_north = [macros[name] for name, _ in reversed(STACK)]
    table = south_to_north[0]
    check.figure("south band (um)", f"{table[3] - die[1]:.2f}", abs(table[3] - die[1] - SOUTH_BAND_UM) < TOLERANCE_UM,
                 f"{SOUTH_BAND_UM:.0f}")
    for lower, upper, (lower_name, _), (upper_name, _) in zip(
            south_to_north, south_to_north[1:], list(reversed(STACK)), list(reversed(STACK))[1:]):
        gap = upper[3] - (lower[3] + lower[6])
        facing = orient_names.get(lower[4], lower[4]) == "MX"
        target = BAND_UM[lower_name] if facing else CHANNEL_UM
        label = "band" if facing else "plain channel"
        check.figure(f"{label} {lower_name} to {upper_name} (um)", f"{gap:.2f}", abs(gap - target) < TOLERANCE_UM,
                     f"{target:.0f}")
    top = south_to_north[-1][3] + south_to_north[-1][6]
    check.figure("macro stack top (um)", f"{top:.2f}", top <= die[3], f"at most {die[3]:.2f}")

    # halos and channel blockages
    keepouts = [(x, y - HALO_UM, x + w + HALO_UM, y + h + HALO_UM) for _, _, x, y, _, w, h in macros.values()]
    channels = []
    for lower, upper in zip(south_to_north, south_to_north[1:]):
        if orient_names.get(lower[4], lower[4]) == "R0" and orient_names.get(upper[4], upper[4]) == "MX":
            channels.append((die[0], lower[3] + lower[6], max(lower[2] + lower[5], upper[2] + upper[5]) + HALO_UM,
                             upper[3]))
    for channel in channels:
        covered = any(b[0] <= channel[0] + TOLERANCE_UM and b[1] <= channel[1] + TOLERANCE_UM and
                      b[2] >= channel[2] - TOLERANCE_UM and b[3] >= channel[3] - TOLERANCE_UM for b in blockages)
        check.figure(f"channel at {channel[1]:.2f} um blocked", "yes" if covered else "no", covered, "placement blockage")
    intruders = []
    cell_area = 0.0
    cell_count = 0
    for name, (master, status, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13_"):
            continue
        w, h, _ = masters[master]
        cell_area += w * h
        cell_count += 1
        if status == "UNPLACED":
            intruders.append(f"{name} unplaced")
            continue
        for box in keepouts + channels:
            if x < box[2] - TOLERANCE_UM and x + w > box[0] + TOLERANCE_UM and \
                    y < box[3] - TOLERANCE_UM and y + h > box[1] + TOLERANCE_UM:
                intruders.append(name)
                break
    check.figure("cells in halos, channels or unplaced", f"{len(intruders)} {' '.join(intruders[:5])}",
                 not intruders, "0")

    # Utilization counts the macros. The cell density of the placeable area is reported without a
    # target.
    placeable = width * height - union_area(keepouts + channels, core_box(settings, die))
    synth_area = None
    for line in open(args.synth_report):
        match = re.match(r"cell area um2\s+([\d.]+)", line)
        if match:
            synth_area = float(match.group(1))
    if synth_area is None:
        sys.exit(f"check_floorplan: no cell area in {args.synth_report}")
    core = core_box(settings, die)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(m[5] * m[6] for m in macros.values())
    starting = 100 * (synth_area + macro_area) / core_area
    check.figure("core (um)", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}")
    check.figure("core area (um2)", f"{core_area:.0f}")
    check.figure("macro area (um2)", f"{macro_area:.0f}")
    check.figure("synthesized cell area (um2)", f"{synth_area:.0f}")
    check.figure("placeable area (um2)", f"{placeable:.0f}")
    column = width - max(m[2] + m[5] for m in macros.values()) - HALO_UM
    floor = float(settings.get("FOCUS_COLUMN_FLOOR_UM", "0"))
    check.figure("logic column beside the table (um)", f"{column:.2f}", column >= floor - 1.0,
                 f"at least the routing floor {floor:.0f}")
    check.figure("starting utilization, macros included (%)", f"{starting:.1f}",
                 abs(starting - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}", key="saft_focus_utilization")
    check.figure("standard-cell density of the placeable area (%)", f"{100 * synth_area / placeable:.1f}")
    check.figure("placed cells", f"{cell_count}")
    check.figure("placed utilization (%)", f"{100 * cell_area / placeable:.1f}")

    # pins
    signal_pins = {name: pin for name, pin in pins.items() if not pin[1]}
    off_south = [name for name, (_, _, _, place) in signal_pins.items() if place is None or abs(place[1] - die[1]) > 1.0]
    check.figure("signal pins on the south edge", f"{len(signal_pins) - len(off_south)} of {len(signal_pins)}",
                 not off_south, "all")
    low, high = (METAL_ORDER.index(layer) for layer in ROUTING_LAYERS)
    bad_layers = [name for name, (_, _, layer, _) in signal_pins.items()
                  if layer not in METAL_ORDER[low:high + 1]]
    check.figure("signal pins on Metal2 to Metal5", f"{len(signal_pins) - len(bad_layers)} of {len(signal_pins)}",
                 not bad_layers, "all")

    # routing layers and supply straps
    for key, layer in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        check.figure(key, settings.get(key, "unset"), settings.get(key) == layer, layer)
    for net in ("VDD", "VSS"):
        cover = 100 * sum(w for w, _ in straps.get(net, [])) / width
        check.figure(f"{net} TopMetal1 straps (% of width)", f"{cover:.1f}", cover >= STRAP_COVER_PCT,
                     f"at least {STRAP_COVER_PCT:.0f}")

    # scan chains
    drivers = {}
    loads = collections.defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if pin in masters[master][2]:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("sg13g2_sdf")}
    chained = []

    def next_on_chain(net, port):
        """The scan input or scan_out pin that net reaches, through buffers and hold delay cells only."""
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            if ("PIN", port) in nets.get(current, []):
                found.append(("PIN", port))
            for inst, pin in loads[current]:
                if pin == "SCD":
                    found.append((inst, pin))
                elif components[inst][0].startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A" and \
                        (inst, "X") in net_of:
                    queue.append(net_of[(inst, "X")])
        return found

    for chain in range(SCAN_CHAINS):
        port = f"scan_out[{chain}]"
        net = pins.get(f"scan_in[{chain}]", (None,))[0]
        flops = []
        complete = False
        while net and len(flops) <= len(scan_flops):
            following = next_on_chain(net, port)
            if following == [("PIN", port)]:
                complete = True
                break
            scan_inputs = [term for term in following if term[1] == "SCD"]
            if len(scan_inputs) != 1:
                break
            flops.append(scan_inputs[0][0])
            net = net_of.get((scan_inputs[0][0], "Q"))
        ends_on_sync = bool(flops) and "stage1" in flops[-1]
        check.figure(f"scan chain {chain} flops", f"{len(flops)}", complete and not ends_on_sync,
                     "scan_in to scan_out, not ending on a synchronizer's first stage")
        chained.append(flops)
    lengths = [len(flops) for flops in chained]
    check.figure("scan chains balanced", f"{lengths}", max(lengths) - min(lengths) <= 1, "lengths within 1")
    everywhere = [flop for flops in chained for flop in flops]
    check.figure("scan flops on a chain", f"{len(set(everywhere))} of {len(scan_flops)}",
                 set(everywhere) == scan_flops and len(everywhere) == len(set(everywhere)), "all, once")
    return finish(check)


def finish(check):
    opened = f", {check.opened} open" if check.opened else ""
    print(f"check_floorplan: {'FAIL, ' + str(check.failed) + ' failed' if check.failed else 'PASS'}{opened}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
