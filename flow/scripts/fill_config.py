#!/usr/bin/env python3
"""Writes a level's metal fill settings from the platform's: Metal2 gets smaller shapes at the
rule's spacing, and layers a level does not own can be left out."""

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

# The routed partition reached 33.3% of Metal2 with 5 x 2 um shapes 1.2 um apart, against 35%
# (M2.j). Shapes down to the filler's minimum width of 1.0 um, 0.6 um apart (M2Fil.b: 0.42),
# fill the gaps between the signal wires.
metal2 = layers["Metal2"]["non-opc"]
metal2["width"] = [5.0, 3.0, 1.5]
metal2["height"] = [2.0, 1.5, 1.0]
metal2["space_to_fill"] = 0.6
json.dump(config, open(args.out, "w"), indent=2)
