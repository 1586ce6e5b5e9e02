#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"([0-9]+\.[0-9]+|[0-9]+) % \(at most [0-9.]+\), ([0-9]+\.[0-9]+|[0-9]+) mV at ")
CORNER_TEXT = re.compile(r"\bcorner ([a-z]+_([0-9]+)p([0-9]+)V_\w+)")
ROUNDING_MV = 0.01


class Unreadable(Exception):
    pass


def read_level(folder):
    path = pathlib.Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    try:
        checks = report["checks"]
        ir_items = {item["name"]: item.get("text", "") for item in checks["ir"]["items"]}
        power_items = {item["name"]: item.get("text", "") for item in checks["power"]["items"]}
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no ir or power section ({type(error).__name__} {error})")

    # ir runs at the power check's corner, so its percentages are of that corner's supply
    corner = CORNER_TEXT.search(power_items.get("total", ""))
    if not corner:
        raise Unreadable(f"{path}: no corner in the power check's total")
    supply_v = float(f"{corner.group(2)}.{corner.group(3)}")

    drops = {}
    for rail in RAILS:
        match = DROP_TEXT.match(ir_items.get(f"drop/{rail}", ""))
        if not match:
            raise Unreadable(f"{path}: no figure for {rail} in the ir check")
        percent, millivolts = float(match.group(1)), float(match.group(2))
        if percent <= 0 or millivolts <= 0:
            raise Unreadable(f"{path}: {rail} drop of {percent}% is not a solved grid")
        if abs(percent / 100 * supply_v * 1000 - millivolts) > ROUNDING_MV:
            raise Unreadable(f"{path}: {rail} {percent}% and {millivolts} mV disagree with {supply_v} V")
        drops[rail] = percent
    return {"top": report.get("top"), "inputs": report.get("inputs", {}),
            "corner": corner.group(1), "supply_v": supply_v, "drops": drops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--focus", required=True, help="signoff --out folder of saft_focus")
    parser.add_argument("--top", required=True, help="signoff --out folder of saft_top")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()
    if not (args.scale > 0 and args.limit_pct > 0):
        print("ir_total: FAIL --scale and --limit-pct must be positive")
        return 1

    try:
        focus = read_level(args.focus)
        top = read_level(args.top)
    except Unreadable as error:
        print(f"ir_total: FAIL cannot read {error}")
        return 1

    # percentages add only on one supply, and only for the partition that the top was built with
    if focus["top"] == top["top"]:
        print(f"ir_total: FAIL both reports are of {top['top']}")
        return 1
    if focus["supply_v"] != top["supply_v"]:
        print(f"ir_total: FAIL supplies differ, {focus['supply_v']} V and {top['supply_v']} V")
        return 1
    changed = sorted(name for name in set(focus["inputs"]) & set(top["inputs"])
                     if focus["inputs"][name] != top["inputs"][name])
    if changed:
        print(f"ir_total: FAIL the reports read different files, first {changed[0]}")
        return 1

    supply_mv = focus["supply_v"] * 1000
    over = []
    for rail in RAILS:
        total = focus["drops"][rail] + top["drops"][rail]
        scaled = total * args.scale
        verdict = "ok" if scaled < args.limit_pct else "FAIL"
        if verdict == "FAIL":
            over.append(f"{rail} {scaled:.5f}%")
        print(f"{rail}: partition {focus['drops'][rail]:.5f}% + top {top['drops'][rail]:.5f}%"
              f" = {total:.5f}%, x {args.scale:g} = {scaled:.5f}% ({scaled / 100 * supply_mv:.2f} mV),"
              f" limit {args.limit_pct:g}% of {focus['supply_v']:.2f} V ({args.limit_pct / 100 * supply_mv:.1f} mV)"
              f" at {focus['corner']}, {verdict}")

    if over:
        print(f"ir_total: FAIL {', '.join(over)} not under {args.limit_pct:g}%")
        return 1
    print("ir_total: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
