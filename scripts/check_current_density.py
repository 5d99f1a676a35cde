#!/usr/bin/env python3
import collections
import csv
import re
import sys

lef_files = [name for name in sys.argv[1:] if name.endswith(".lef")]
def_files = [name for name in sys.argv[1:] if name.endswith(".def")]
current_files = [name for name in sys.argv[1:] if name.endswith(".csv")]
if not lef_files or len(def_files) != 1 or not current_files:
    sys.exit("usage: check_current_density.py TECH.lef [MACRO.lef ...] FINAL.def NET.current.csv ...")
tech_lef, def_file = lef_files[0], def_files[0]


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# LIMITS
# DCCURRENTDENSITY is in mA per um of width on a routing layer and in mA per cut on a cut layer.
limits = {}
kinds = {}
layer = None
with open(tech_lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        elif layer and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2])
        elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
if not limits:
    fail("no DCCURRENTDENSITY in " + tech_lef)

# MACROS
# The SRAMs' own supply metal up to Metal4 is the macro's, with widths that only its LEF knows, and is not judged here.
sizes = {}
for name in lef_files[1:]:
    with open(name) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# SUPPLY WIRING
# Straps and rails give the width under each wire segment, and the via arrays the cut count under each via segment.
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
via_cuts = {}
vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
if vias:
    for name, body in re.findall(r"\n\s*- (\S+)(.*?);", vias.group(1), re.S):
        rows = re.search(r"ROWCOL (\d+) (\d+)", body)
        cut = re.search(r"LAYERS \S+ (\S+) \S+", body)
        if rows and cut:
            via_cuts[name] = (cut.group(1), int(rows.group(1)) * int(rows.group(2)))
macro_boxes = []
for master, x, y, orient in re.findall(r"\n\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
if len(lef_files) > 1 and not macro_boxes:
    fail("no instance of the macros of %s in %s" % (" ".join(lef_files[1:]), def_file))
special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
if not special:
    fail("no supply wiring in " + def_file)

cell = 20.0
straps = collections.defaultdict(list)
cuts = collections.defaultdict(list)
for net_text in re.split(r"\n\s*- ", special.group(1))[1:]:
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net_text):
        name, width, x0, y0, x1, y1 = match.groups()
        x0, y0, width = int(x0), int(y0), int(width)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width / 2
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        for gx in range(int(box[0] / units // cell), int(box[2] / units // cell) + 1):
            for gy in range(int(box[1] / units // cell), int(box[3] / units // cell) + 1):
                straps[(name, gx, gy)].append((box, width / units))
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( (\d+) (\d+) \) (\S+)", net_text):
        name, x, y, via = match.groups()
        if via in via_cuts:
            cut_layer, count = via_cuts[via]
            cuts[(cut_layer, int(x) // units // int(cell), int(y) // units // int(cell))].append((int(x), int(y), count))


def width_at(layer, x, y):
    best = None
    for box, width in straps.get((layer, int(x // cell), int(y // cell)), []):
        if box[0] <= x * units <= box[2] and box[1] <= y * units <= box[3]:
            best = width if best is None else max(best, width)
    return best


def via_at(cut_layer, x, y):
    best = None
    for gx in (int(x // cell) - 1, int(x // cell), int(x // cell) + 1):
        for gy in (int(y // cell) - 1, int(y // cell), int(y // cell) + 1):
            for vx, vy, count in cuts.get((cut_layer, gx, gy), []):
                distance = abs(vx / units - x) + abs(vy / units - y)
                if best is None or distance < best[0]:
                    best = (distance, vx, vy, count)
    return best


def in_macro(x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macro_boxes)


cut_above = {}
order = list(kinds)
for index, name in enumerate(order):
    if kinds[name] == "ROUTING":
        for after in order[index + 1:]:
            if kinds[after] == "CUT":
                cut_above[name] = after
                break

# CURRENTS
# Metal1 off the rails is the cells' own pin metal, from the pin to the rail, and is left to the cell library too.
first_layer = next(name for name in order if kinds[name] == "ROUTING")
worst = {}
unknown = 0
judged = 0
inside = 0
in_cells = 0
for path in current_files:
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    via_currents = collections.defaultdict(float)
    segments = 0
    with handle:
        for row in csv.reader(handle):
            if not row or not re.match(r"^-?[0-9.]", row[-1].strip()):
                continue
            layer0, x0, y0, layer1, x1, y1 = row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]), float(row[5])
            current = abs(float(row[6])) * 1000.0
            segments += 1
            judged += 1
            if layer0 == layer1 and order.index(layer0) <= order.index("Metal4") and in_macro(x0, y0) and in_macro(x1, y1):
                inside += 1
                continue
            if layer0 == layer1:
                width = width_at(layer0, (x0 + x1) / 2, (y0 + y1) / 2)
                if width is None and layer0 == first_layer:
                    in_cells += 1
                    continue
                if width is None or layer0 not in limits:
                    unknown += 1
                    continue
                ratio = current / width / limits[layer0]
                key = layer0
                where = "%s at (%.1f, %.1f), %.3f mA in %.2f um" % (path, x0, y0, current, width)
            else:
                lower = layer0 if order.index(layer0) < order.index(layer1) else layer1
                cut_layer = cut_above.get(lower)
                via = via_at(cut_layer, x0, y0) if cut_layer else None
                if via is None or via[0] > 10.0 or cut_layer not in limits:
                    unknown += 1
                    continue
                via_currents[(cut_layer, via[1], via[2], via[3])] += current
                continue
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, where)
    if segments == 0:
        fail("no current segments in " + path)
    for (cut_layer, x, y, count), current in via_currents.items():
        ratio = current / count / limits[cut_layer]
        if cut_layer not in worst or ratio > worst[cut_layer][0]:
            worst[cut_layer] = (ratio, "%s at (%.1f, %.1f), %.3f mA in %d cuts" % (path, x / units, y / units, current, count))

# VERDICT
failures = 0
for name in order:
    if name not in worst:
        continue
    ratio, where = worst[name]
    status = "ok  " if ratio <= 1.0 else "FAIL"
    failures += ratio > 1.0
    print("%s %-10s %5.1f%% of the DC limit, worst %s" % (status, name, 100 * ratio, where))
# A segment that matches no strap or via of the DEF can't be judged, so more than a few of them fail the check.
if unknown > 0.01 * judged:
    failures += 1
    print("FAIL %d of %d segments lie on no supply shape of the DEF" % (unknown, judged))
elif unknown:
    print("note %d of %d segments lie on no supply shape of the DEF and were not judged" % (unknown, judged))
if inside:
    print("note %d segments of the SRAMs' own supply pins were left to the macro" % inside)
if in_cells:
    print("note %d segments of the cells' own supply pins on %s were left to the cell library" % (in_cells, first_layer))
if failures:
    print("CURRENT DENSITY FAILED on %d layers" % failures)
    sys.exit(1)
print("CURRENT DENSITY PASSED")
