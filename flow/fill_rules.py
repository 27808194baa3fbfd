#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("output")
parser.add_argument("--layers", nargs="+", required=True)
args = parser.parse_args()

rules = json.load(open(args.rules))
missing = [layer for layer in args.layers if layer not in rules["layers"]]
if missing:
    sys.exit(f"{args.rules}: no fill rule for {', '.join(missing)}")

# the block fills its own layers only, and TopMetal2 is the chip's
dropped = sorted(set(rules["layers"]) - set(args.layers))
rules["layers"] = {layer: rules["layers"][layer] for layer in args.layers}
with open(args.output, "w") as output:
    json.dump(rules, output, indent=2)
print(f"fill rules for {', '.join(args.layers)}; left out: {', '.join(dropped) or 'none'}")
