#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture_def  # noqa: E402

# Standard-cell density of a layout by region: west of the feedthrough gap, the gap column and east of it. The room of a
# region is its core area less macros and the hard placement blockages of the closed pin channels, read from the
# placed design since the routed one has given them up to fill. Filler and tap cells are not counted.
if len(sys.argv) != 3:
    sys.exit("usage: region_density.py LAYOUT.def PLACED.def")
masters = picture_def.read_lef(os.environ["LEF_FILES"].split())
layout_def = sys.argv[1]
design = picture_def.read_def(layout_def)
dbu = design.dbu

# BLOCKAGES
text = open(sys.argv[2]).read()
blockages = []
if "\nBLOCKAGES" in text:
    section = text.split("\nBLOCKAGES")[1].split("END BLOCKAGES")[0]
    for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        if "SOFT" in match.group(1) or "PARTIAL" in match.group(1):
            continue
        blockages.append([int(match.group(index)) / dbu for index in range(2, 6)])

# CELLS ADDED IN LAYOUT
# Told apart by the names that the flow's steps give them
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_trunk|u_[a-z]+_bank\d+_clock_)")),
    ("SRAM input", re.compile(r"^u_[a-z]+_bank\d+_input\d")),
    ("hold", re.compile(r"^hold\d")),
    ("repair", re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_length|input|output)\d")),
]
counts = {name: [0, 0.0] for name, _ in KINDS}

# REGIONS
cells = []
macros = []
for component in design.components.values():
    master = masters[component.master]
    if master.kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")) or "_fill_" in component.master:
        continue
    box = [value / dbu for value in component.box(masters, dbu)]
    (macros if master.kind.startswith("BLOCK") else cells).append(box)
    name = picture_def.bare(component.name)
    for kind, pattern in KINDS:
        if pattern.match(name):
            counts[kind][0] += 1
            counts[kind][1] += (box[2] - box[0]) * (box[3] - box[1])
            break
if not macros or not cells:
    sys.exit("no macros or no cells in %s" % layout_def)
north = max(box[3] for box in macros)
row = sorted(box for box in macros if abs(box[3] - north) < 1.0)
gap_left, gap_right = max(((left[2], right[0]) for left, right in zip(row, row[1:])), key=lambda span: span[1] - span[0])
# The core is the extent of the placement rows, which the macro halos cut but never shorten at the core's edges.
rows = [[int(value) for value in match.groups()] for match in
        re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", open(layout_def).read(), re.M)]
if not rows:
    sys.exit("no rows in %s" % layout_def)
row_bottoms = sorted({row[1] for row in rows})
row_height = min(upper - lower for lower, upper in zip(row_bottoms, row_bottoms[1:]))
core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
        max(row[0] + row[2] * row[3] for row in rows) / dbu, (max(row[1] for row in rows) + row_height) / dbu)
regions = [("west", core[0], gap_left), ("gap", gap_left, gap_right), ("east", gap_right, core[2])]


def covered(boxes, x0, x1):
    return sum(max(0.0, min(box[2], x1) - max(box[0], x0)) * (box[3] - box[1]) for box in boxes)


total_room = total_cells = 0.0
for name, x0, x1 in regions:
    room = (x1 - x0) * (core[3] - core[1]) - covered(macros, x0, x1) - covered(blockages, x0, x1)
    area = covered(cells, x0, x1)
    total_room += room
    total_cells += area
    print("REGION %-5s x %7.1f to %7.1f um  room %.3f mm2  cells %.3f mm2  density %.1f%%" % (
        name, x0, x1, room / 1e6, area / 1e6, 100 * area / room))
macro_area = covered(macros, core[0], core[2])
core_area = (core[2] - core[0]) * (core[3] - core[1])
print("DENSITY cells %.3f mm2: %.1f%% of the core less macros, %.1f%% of the room outside closed channels" % (
    total_cells / 1e6, 100 * total_cells / (core_area - macro_area), 100 * total_cells / total_room))
for kind, _ in KINDS:
    print("ADDED %-10s %6d cells  %.3f mm2" % (kind, counts[kind][0], counts[kind][1] / 1e6))
