#!/usr/bin/env python3
# Bethel-DFE currents through the supply taps and bus joints
#
# Reads the resistor currents that sign-off's IR check writes (NET.current.csv)
# and sums, for each tap of power.sources, the current of every resistor
# with one node on the tap's TopMetal2 and one elsewhere, and for each VSS
# joint the current through its TopVia2 landing. A tap is taken as 28 um
# wide about its source point, below the VDD bus for VDD (y < 17 um) and
# within the VSS bus for VSS (y < 16 um).

import argparse
import csv
import pathlib
import sys
import tomllib

TAP_HALF = 14.0
TAP_TOP = {"VDD": 17.0, "VSS": 16.0}

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", type=pathlib.Path)
parser.add_argument("--config", type=pathlib.Path, required=True)
parser.add_argument("--landing", action="append", default=[],
                    help="x0,x1 of a VSS joint's TopVia2 landing, in um")
arguments = parser.parse_args()

config = tomllib.loads(arguments.config.read_text())
sources = config["power"]["sources"]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


failed = False
for net in ("VDD", "VSS"):
    path = arguments.ir_dir / f"{net}.current.csv"
    if not path.exists():
        print(f"taps: {path} is missing")
        failed = True
        continue
    boxes = [(x - TAP_HALF, -1.0, x + TAP_HALF, TAP_TOP[net]) for layer, x, y in sources[net]]
    tap_current = [0.0] * len(boxes)
    landing_current = [0.0] * len(arguments.landing)
    landings = [tuple(float(value) for value in text.split(",")) for text in arguments.landing]
    rows = 0
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:3] != ["Node0 Layer", "Node0 X location", "Node0 Y location"] or header[-1] != "Current":
            print(f"taps: unexpected header in {path}: {header}")
            sys.exit(1)
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
            rows += 1
            for index, box in enumerate(boxes):
                if (layer0 == "TopMetal2" and inside(box, x0, y0)) != (layer1 == "TopMetal2" and inside(box, x1, y1)):
                    tap_current[index] += current
            if net == "VSS" and {layer0, layer1} == {"TopMetal1", "TopMetal2"}:
                for index, (left, right) in enumerate(landings):
                    if left <= x0 <= right and y0 < 20.0:
                        landing_current[index] += current
    if rows == 0:
        print(f"taps: {path} holds no resistor")
        failed = True
        continue
    total = sum(tap_current)
    for (layer, x, y), current in zip(sources[net], tap_current):
        print(f"taps: {net} tap at {x:.1f} um carries {current * 1000:.2f} mA ({100 * current / total:.1f} %)")
    print(f"taps: {net} total {total * 1000:.2f} mA over {rows} resistors")
    for (left, right), current in zip(landings, landing_current):
        if net == "VSS":
            print(f"taps: VSS joint landing {left:.1f} to {right:.1f} um carries {current * 1000:.2f} mA")
sys.exit(1 if failed else 0)
