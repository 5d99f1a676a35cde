#!/usr/bin/env python3
import argparse

# CHIP STRAPS
# The chip's TopMetal2 straps run east to west, each net every 200 um, VDD 50 um and VSS 150 um above a multiple of
# 200 um from the block's lower edge. A feed point is each crossing with a TopMetal1 strap of the same net.
CHIP_PITCH = 200.0
CHIP_OFFSET = {"VDD": 50.0, "VSS": 150.0}

# BLOCK STRAPS
STRAP_PITCH = 100.8
STRAP_WIDTH = 4.0
STRAP_FIRST = {"VDD": 65.52, "VSS": 115.92}
EAST_MARGIN = 20.16


def points(net, die_width, strap_bottom, strap_top):
    columns = []
    x = STRAP_FIRST[net]
    while x + STRAP_WIDTH / 2 <= die_width - EAST_MARGIN:
        columns.append(round(x, 2))
        x += STRAP_PITCH
    rows = []
    y = CHIP_OFFSET[net]
    while y <= strap_top:
        if y >= strap_bottom:
            rows.append(y)
        y += CHIP_PITCH
    return [(x, y) for x in columns for y in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, default=3043.68)
    parser.add_argument("--strap-bottom", type=float, default=22.46)
    parser.add_argument("--strap-top", type=float, default=1890.22)
    args = parser.parse_args()

    print("[power]")
    for net in ("VDD", "VSS"):
        feed = points(net, args.die_width, args.strap_bottom, args.strap_top)
        print(f"sources.{net} = [")
        for start in range(0, len(feed), 5):
            row = ", ".join(f'["TopMetal1", {x}, {y}]' for x, y in feed[start:start + 5])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
