#!/usr/bin/env python3
import argparse
import sys
import tomllib

from def_pins import read_def
from power_sources import CHIP_OFFSET, CHIP_PITCH

parser = argparse.ArgumentParser(description="A layout holds the outline, pins and feed points of the one whose place it takes")
parser.add_argument("--reference", required=True, help="routed DEF of the release whose place is taken")
parser.add_argument("--layout", required=True, help="routed DEF of the new release")
parser.add_argument("--power", required=True, help="sign-off feed points of the reference")
args = parser.parse_args()

failures = []
units, reference_die, reference_pins = read_def(args.reference)
layout_units, layout_die, layout_pins = read_def(args.layout)

# OUTLINE
if (layout_units, layout_die) != (units, reference_die):
    failures.append(f"die {layout_die} at {layout_units} units, where the reference has {reference_die} at {units}")
else:
    print(f"ok   outline {reference_die[2] / units:.2f} x {reference_die[3] / units:.2f} um")

# PINS
# The placement status is left out, since a pin that the pin placer put down is fixed when it is placed from a table.
for name in sorted(set(reference_pins) | set(layout_pins)):
    if name not in layout_pins or name not in reference_pins:
        failures.append(f"pin {name} is only in the {'reference' if name in reference_pins else 'layout'}")
    elif reference_pins[name][:2] != layout_pins[name][:2]:
        before, after = reference_pins[name][1][0], layout_pins[name][1][0]
        failures.append(f"pin {name} moved or changed: {before} in the reference, {after} in the layout")
if not any(failure.startswith("pin ") for failure in failures):
    print(f"ok   {len(layout_pins)} pins with the reference's nets, layers and shapes")

# FEED POINTS
# A feed point is a crossing of a chip strap with a TopMetal1 shape of the supply pin of the same net. The layout must
# have the reference's crossings, and every point that sign-off feeds must be one of them.
def crossings(pins, net):
    found = set()
    for layer, x0, y0, x1, y1 in pins[net][1] if net in pins else ():
        if layer != "TopMetal1":
            continue
        y = CHIP_OFFSET[net]
        while y * units <= y1:
            if y * units >= y0:
                found.add((round((x0 + x1) / 2 / units, 2), round(y, 2)))
            y += CHIP_PITCH
    return found


with open(args.power, "rb") as stream:
    listed = tomllib.load(stream)["power"]["sources"]
for net in ("VDD", "VSS"):
    found = crossings(layout_pins, net)
    reference = crossings(reference_pins, net)
    fed = {(round(x, 2), round(y, 2)) for layer, x, y in listed[net]}
    if not found or found != reference:
        failures.append(f"{net} crossings differ: {len(found - reference)} in the layout only, "
                        f"{len(reference - found)} in the reference only, such as {sorted(found ^ reference)[:3]}")
    elif not fed <= found:
        failures.append(f"{net}: {len(fed - found)} fed points on no strap, such as {sorted(fed - found)[:3]}")
    else:
        print(f"ok   {len(found)} {net} crossings as in the reference, {len(fed)} of them fed by sign-off")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
