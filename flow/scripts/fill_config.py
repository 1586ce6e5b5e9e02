#!/usr/bin/env python3
"""Writes a level's metal fill settings from the platform's."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("platform")
parser.add_argument("out")
parser.add_argument("--drop", nargs="*", default=[])
args = parser.parse_args()

config = json.load(open(args.platform))
layers = config["layers"]
for name in args.drop:
    if name not in layers:
        sys.exit(f"fill_config: no layer {name} in {args.platform}")
    del layers[name]

# Metal2 reached 33.3% against 35% (M2.j) with 5 x 2 um shapes, so shapes down to 1.0 um wide and
# 0.6 um apart fill the gaps between signal wires.
metal2 = layers["Metal2"]["non-opc"]
metal2["width"] = [5.0, 3.0, 1.5]
metal2["height"] = [2.0, 1.5, 1.0]
metal2["space_to_fill"] = 0.6
json.dump(config, open(args.out, "w"), indent=2)
