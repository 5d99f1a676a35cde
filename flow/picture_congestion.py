import bisect
import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_def  # noqa: E402

started = time.time()
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
LAYERS = VERTICAL + HORIZONTAL
# The SRAM obstructions cover Metal1 to Metal4, so routes cross a macro on Metal5 alone.
OVER_MACROS = ("Metal5",)


def fail(message):
    sys.stderr.write("congestion map: %s\n" % message)
    sys.exit(1)


def numbers(words, path, line_number):
    try:
        return [int(word) for word in words]
    except ValueError:
        fail("%s:%d: not a number in '%s'" % (path, line_number, " ".join(words)))


# GCELL GRID
grid_path = os.environ.get("CONGESTION_GRID", "")
if not os.path.isfile(grid_path) or os.path.getsize(grid_path) == 0:
    fail("no gcell grid in '%s'" % grid_path)
design = picture_def.Design()
design.die = None
grid_x = []
grid_y = []
layers = {}
macros = []
with open(grid_path) as source:
    for line_number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu" and len(words) == 2:
            design.dbu = numbers(words[1:], grid_path, line_number)[0]
        elif words[0] == "die" and len(words) == 5:
            design.die = tuple(numbers(words[1:], grid_path, line_number))
        elif words[0] == "gcell_x":
            grid_x = numbers(words[1:], grid_path, line_number)
        elif words[0] == "gcell_y":
            grid_y = numbers(words[1:], grid_path, line_number)
        elif words[0] == "layer" and len(words) == 4:
            layers[words[1]] = (words[2], numbers(words[3:], grid_path, line_number)[0])
        elif words[0] == "macro" and len(words) == 6:
            macros.append((words[1], pya.Box(*numbers(words[2:], grid_path, line_number))))
        else:
            fail("%s:%d: unknown line '%s'" % (grid_path, line_number, line.strip()))

missing = [name for name in LAYERS if name not in layers]
if design.die is None or not grid_x or not grid_y or missing:
    fail("%s lacks the die, the gcell lines or layers %s" % (grid_path, " ".join(missing) or "none"))
for name in LAYERS:
    direction, pitch = layers[name]
    expected = "HORIZONTAL" if name in HORIZONTAL else "VERTICAL"
    if direction != expected or pitch <= 0:
        fail("%s is %s with pitch %d, not %s" % (name, direction, pitch, expected))

die = pya.Box(*design.die)
columns = len(grid_x)
rows = len(grid_y)
cells = columns * rows
edges_x = grid_x + [die.right]
edges_y = grid_y + [die.top]


def gcell_box(column, row):
    return pya.Box(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1])


def span(lines, low, high):
    first = max(0, bisect.bisect_right(lines, low) - 1)
    last = min(len(lines) - 1, bisect.bisect_left(lines, high) - 1)
    return range(first, last + 1)


# NETS A GCELL
# A net counts once in a gcell and layer, however many of its guide boxes overlap there. A box of a single gcell is a
# via or a pin's access stack and takes no track across the gcell, so only boxes that run along their layer count.
guides_path = os.environ.get("CONGESTION_GUIDES", "")
if not os.path.isfile(guides_path) or os.path.getsize(guides_path) == 0:
    fail("no route guides in '%s'" % guides_path)
planes = {name: index * cells for index, name in enumerate(LAYERS)}
nets = [0] * (len(LAYERS) * cells)
net_count = 0
covered = None
with open(guides_path) as source:
    for line_number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        if covered is None:
            if words[0] == "(":
                covered = set()
            elif len(words) != 1:
                fail("%s:%d: a net name or '(' expected" % (guides_path, line_number))
        elif words[0] == ")":
            for key in covered:
                nets[key] += 1
            net_count += 1
            covered = None
        elif len(words) == 5:
            x1, y1, x2, y2 = numbers(words[:4], guides_path, line_number)
            plane = planes.get(words[4])
            if plane is None:
                continue
            along_rows = span(grid_y, y1, y2)
            along_columns = span(grid_x, x1, x2)
            if len(along_columns if words[4] in HORIZONTAL else along_rows) < 2:
                continue
            for row in along_rows:
                base = plane + row * columns
                for column in along_columns:
                    covered.add(base + column)
        else:
            fail("%s:%d: a guide box or ')' expected" % (guides_path, line_number))
if covered is not None:
    fail("%s ends inside a net" % guides_path)
if net_count == 0:
    fail("%s holds no nets" % guides_path)

# TRACKS A GCELL
# Power straps and pin access are not taken off the tracks, so the ratio reads low. A gcell is over a macro when its
# centre is, and the wires that reach into it on Metal2 to Metal4 are the macro's pin stubs, which are left out.
over_macro = [False] * cells
for _, box in macros:
    for row in span(grid_y, box.bottom, box.top):
        for column in span(grid_x, box.left, box.right):
            if box.contains(gcell_box(column, row).center()):
                over_macro[row * columns + column] = True

tracks = [0.0] * (len(LAYERS) * cells)
for name in LAYERS:
    _, pitch = layers[name]
    plane = planes[name]
    for row in range(rows):
        height = edges_y[row + 1] - edges_y[row]
        for column in range(columns):
            index = row * columns + column
            across = height if name in HORIZONTAL else edges_x[column + 1] - edges_x[column]
            if name in OVER_MACROS or not over_macro[index]:
                tracks[plane + index] = across / pitch


def ratio(index, names):
    keys = [planes[name] + index for name in names if tracks[planes[name] + index] > 0]
    if not keys:
        return None
    return sum(nets[key] for key in keys) / sum(tracks[key] for key in keys)


worst_horizontal = 0.0
worst_vertical = 0.0
worse = [0.0] * cells
for index in range(cells):
    horizontal = ratio(index, HORIZONTAL)
    vertical = ratio(index, VERTICAL)
    if horizontal is not None:
        worst_horizontal = max(worst_horizontal, horizontal)
    if vertical is not None:
        worst_vertical = max(worst_vertical, vertical)
    worse[index] = max(horizontal or 0.0, vertical or 0.0)
crowded = sum(1 for value in worse if value > 0.85)

# LAYOUT
# Text keeps its size in pixels, so the legend is laid out in pixels at the picture's scale.
BANDS = [
    (0.50, 0.70, "50-70%", 0xfff0a0),
    (0.70, 0.85, "70-85%", 0xfdae61),
    (0.85, 1.00, "85-100%", 0xe34a33),
    (1.00, float("inf"), "over 100%", 0x7f0000),
]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
margin = 10
top_margin = 24
layout, top, die, scale = picture_def.new_layout(design, width, margin)
band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
macro_layer = layout.layer(100, 0)
macro_outline_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

regions = [pya.Region() for _ in BANDS]
for row in range(rows):
    for column in range(columns):
        value = worse[row * columns + column]
        for band, (low, high, _, _) in enumerate(BANDS):
            if low < value <= high:
                regions[band].insert(gcell_box(column, row))
for band, region in enumerate(regions):
    top.shapes(band_layers[band]).insert(region.merged())
for _, box in macros:
    top.shapes(macro_layer).insert(box)
    top.shapes(macro_outline_layer).insert(box)
top.shapes(outline_layer).insert(die)


def text(string, x, y):
    label = pya.Text(string, pya.Trans(pya.Point(round(x), round(y))))
    label.halign = pya.Text.HAlignLeft
    label.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(label)


# TITLE
gcell_size = (edges_x[1] - edges_x[0]) / design.dbu
text("Die %.0f x %.0f um, %.1f um gcells: worst %.0f%% of tracks, %.1f%% of gcells over 85%%" % (
    die.width() / design.dbu, die.height() / design.dbu, gcell_size, 100 * max(worse), 100.0 * crowded / cells),
     die.left, die.top + top_margin * scale / 2)

# LEGEND
entries = [(label, band_layers[band]) for band, (_, _, label, _) in enumerate(BANDS)] + [("SRAM macro", macro_layer)]
column_width = (die.width() - 20 * scale) / len(entries)
y = die.bottom - (margin + 14) * scale
for index, (label, layer) in enumerate(entries):
    x = die.left + 10 * scale + index * column_width
    swatch = pya.Box(round(x), round(y - 6 * scale), round(x + 12 * scale), round(y + 6 * scale))
    top.shapes(layer).insert(swatch)
    if layer == macro_layer:
        top.shapes(macro_outline_layer).insert(swatch)
    text(label, x + 18 * scale, y)
bottom_margin = margin + 14 + 14
height = round(die.height() / scale) + top_margin + bottom_margin

# DRAWING
view = picture_def.new_view(layout)
palette = []


def show(layer, fill, frame, **style):
    picture_def.show_layer(view, layout, layer, palette, fill, frame, **style)


# Routes cross the macros on Metal5, so the heat map goes over their fill and under their outlines.
show(macro_layer, 0xe8e8e8, 0xe8e8e8)
for band, (_, _, _, colour) in enumerate(BANDS):
    show(band_layers[band], colour, colour, line_width=0)
show(macro_outline_layer, 0xffffff, 0x606060, pattern=1, line_width=2)
show(outline_layer, 0xffffff, 0x000000, pattern=1, line_width=2)
# A text layer drawn with a frame marks every text origin with a dot, so it has none.
show(text_layer, 0x000000, 0x000000, line_width=0)

picture_def.save_picture(view, layout, (die.left - margin * scale, die.bottom - bottom_margin * scale,
                                        die.right + margin * scale, die.top + top_margin * scale), width, height, palette)

print("congestion map: %d gcells, %d nets, worst horizontal %.0f%%, worst vertical %.0f%%, %d gcells over 85%%, "
      "%.0f s" % (cells, net_count, 100 * worst_horizontal, 100 * worst_vertical, crowded, time.time() - started))
