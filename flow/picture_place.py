import collections
import os
import re
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_def  # noqa: E402

started = time.time()
masters = picture_def.read_lef(os.environ["LEF_FILES"].split())
design = picture_def.read_def(os.environ["PICTURE_DEF"])

# UNITS
UNITS = [
    ("u_fbuf.", "frame buffer", 0x1f77b4),
    ("u_corr.", "PN correlator", 0xff7f0e),
    ("u_tc.", "tail canceller", 0x2ca02c),
    ("u_seed.", "tap seeding", 0xd62728),
    ("u_ff.", "feedforward filter", 0x9467bd),
    ("u_fbf.u_slicer.", "slicer", 0xffd700),
    ("u_fbf.", "feedback filter", 0x9edae5),
    ("u_out.", "output stage", 0xe377c2),
    ("u_ft.", "feedthrough registers", 0xbcbd22),
    ("u_ctrl.", "controller", 0x8c564b),
    ("u_ring.", "register ring", 0xffbb78),
    ("u_rst_", "reset synchronizers", 0x00a0a0),
]
CLOCK = "clock tree buffers"
ADDED = "other cells added in layout"
UNKNOWN = "logic of no unit found"
NEUTRAL = [(CLOCK, 0x404040), (ADDED, 0xb8b8b8), (UNKNOWN, 0xff00ff)]

# Clock buffers are told by name. The trunk and the SRAM clusters are named by the flow, the rest by the tree builder.
CLOCK_NAMES = re.compile(r"^(clk_trunk|clkbuf_|clkload|u_[a-z]+_bank\d+_clock_)")
# Gates that timing repair remapped or cloned are logic of a unit as much as the synthesized gates are.
SYNTHESIZED = re.compile(r"^(_\d+_|remap\d+|clone\d+)$")


def unit_of(name):
    for prefix, label, _ in UNITS:
        if name.startswith(prefix):
            return label
    return None


label = {}
infer = []
cells = {}
for component in design.components.values():
    master = masters[component.master]
    if master.kind.startswith("CORE SPACER") or master.kind.startswith("CORE WELLTAP") or master.kind.startswith("ENDCAP"):
        continue
    cells[component.name] = component
    if master.kind.startswith("BLOCK"):
        continue
    name = picture_def.bare(component.name).replace("/", ".")
    unit = unit_of(name)
    if unit:
        label[component.name] = unit
    elif SYNTHESIZED.match(name):
        infer.append(component.name)
    elif CLOCK_NAMES.match(name):
        label[component.name] = CLOCK
    else:
        label[component.name] = ADDED

# UNITS OF THE SYNTHESIZED LOGIC
# Synthesis flattened the design and kept hierarchical names only on registers and instantiated cells. Every other gate
# takes the unit that most of its neighbours have, counted over its signal nets and spread out from the named registers a
# step at a time. Scan, clock and reset pins and nets of more than 64 pins are left out, since they cross units.
SKIPPED_PINS = {"SCD", "SCE", "CLK", "RESET_B", "GATE"}
neighbours = collections.defaultdict(list)
for net in design.nets.values():
    if net.use != "SIGNAL":
        continue
    members = [instance for instance, pin in net.pins if instance in cells and pin not in SKIPPED_PINS]
    if len(members) < 2 or len(members) > 64:
        continue
    weight = 1.0 / (len(members) - 1)
    for member in members:
        neighbours[member].append((members, weight))

unit_names = {unit for _, unit, _ in UNITS}
found = {name: unit for name, unit in label.items() if unit in unit_names}
named = len(found)
pending = set(infer)
steps = 0
while pending:
    votes = {}
    for name in pending:
        count = collections.Counter()
        for members, weight in neighbours[name]:
            for member in members:
                unit = found.get(member)
                if unit:
                    count[unit] += weight
        if count:
            votes[name] = count.most_common(1)[0][0]
    if not votes:
        break
    found.update(votes)
    pending.difference_update(votes)
    steps += 1
for name in infer:
    label[name] = found.get(name, UNKNOWN)

# A renamed unit or a new hierarchy separator would leave a unit empty or much logic in no unit, and the picture wrong.
empty = [unit for _, unit, _ in UNITS if unit not in found.values()]
lost = sum(1 for name in infer if label[name] == UNKNOWN)
if empty or lost > 0.01 * len(infer):
    sys.stderr.write("units with no cells: %s; %d of %d gates in no unit\n" % (", ".join(empty) or "none", lost, len(infer)))
    sys.exit(1)

# LAYOUT
# Text keeps its size in pixels, so labels and the legend are laid out in pixels at the picture's scale.
width = int(os.environ.get("PICTURE_WIDTH", "900"))
margin = 10
top_margin = 24
layout, top, die, scale = picture_def.new_layout(design, width, margin)
layers = {}
colours = {}
for _, category, colour in UNITS:
    colours[category] = colour
for category, colour in NEUTRAL:
    colours[category] = colour
for index, category in enumerate(colours):
    layers[category] = layout.layer(index + 1, 0)
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
gap_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

counts = collections.Counter(label.values())
macros = []
for name, component in cells.items():
    box = pya.Box(*component.box(masters, design.dbu))
    if name not in label:
        macros.append((picture_def.bare(name), box))
        top.shapes(macro_layer).insert(box)
        continue
    # A unit of a few cells (the reset synchronizers) would not show at all, so its cells are drawn 5 pixels wide.
    if label[name] in unit_names and counts[label[name]] < 50:
        box = box.enlarged(max(0, round((5 * scale - box.width()) / 2)), max(0, round((5 * scale - box.height()) / 2)))
    top.shapes(layers[label[name]]).insert(box)

top.shapes(outline_layer).insert(die)


def text(string, x, y, halign=pya.Text.HAlignLeft, valign=pya.Text.VAlignCenter):
    label_text = pya.Text(string, pya.Trans(pya.Point(round(x), round(y))))
    label_text.halign = halign
    label_text.valign = valign
    top.shapes(text_layer).insert(label_text)


# MACROS
for name, box in macros:
    match = re.search(r"(u_[a-z]+_bank\d+)", name)
    text(match.group(1) if match else name, box.center().x, box.center().y, pya.Text.HAlignCenter)

# FEEDTHROUGH GAP
# The gap is the widest column that no macro of either row reaches into.
north = max(box.top for _, box in macros)
south = min(box.bottom for _, box in macros)
row_boxes = [box for _, box in macros if box.top == north or box.bottom == south]
edges = sorted((box.left, box.right) for box in row_boxes)
free = []
reach = edges[0][1]
for left, right in edges[1:]:
    if left > reach:
        free.append((left, reach))
    reach = max(reach, right)
gap_right, gap_left = max(free, key=lambda span: span[0] - span[1])
gap = pya.Box(gap_left, south, gap_right, north)
top.shapes(gap_layer).insert(gap)
text("feedthrough gap, %.0f um" % (gap.width() / design.dbu), gap.center().x, die.top + top_margin * scale / 2,
     pya.Text.HAlignCenter)

# LEGEND
entries = [category for category in colours if category != UNKNOWN or counts[category]]
entries.append("SRAM macro")
columns = 3
rows = (len(entries) + columns - 1) // columns
column = (die.width() - 20 * scale) / columns
for index, category in enumerate(entries):
    x = die.left + 10 * scale + (index // rows) * column
    y = die.bottom - (margin + 14 + (index % rows) * 19) * scale
    layer = layers.get(category, macro_layer)
    top.shapes(layer).insert(pya.Box(round(x), round(y - 6 * scale), round(x + 12 * scale), round(y + 6 * scale)))
    text(category, x + 18 * scale, y)
y = die.bottom - (margin + 14 + rows * 19 + 4) * scale
text("Die %.0f x %.0f um, fill not drawn, other added cells drawn under the units." % (
    die.width() / design.dbu, die.height() / design.dbu),
     die.left + 10 * scale, y)
bottom_margin = margin + 14 + rows * 19 + 4 + 14
height = round(die.height() / scale) + top_margin + bottom_margin

# DRAWING
view = picture_def.new_view(layout)
palette = []


def show(layer, fill, frame, **style):
    picture_def.show_layer(view, layout, layer, palette, fill, frame, **style)


show(macro_layer, 0xe8e8e8, 0x303030, line_width=2)
# Repair, hold, tie and port cells go under the units, and the larger units under the smaller ones, so that every unit
# stays in sight where cells share a pixel. The clock buffers are few enough to go on top.
for category in sorted(layers, key=lambda category: (category != ADDED, -counts[category] if category in unit_names else 0)):
    show(layers[category], colours[category], colours[category])
show(gap_layer, 0xffffff, 0xd00000, pattern=1, line_width=2, line_style=4)
show(outline_layer, 0xffffff, 0x000000, pattern=1, line_width=2)
# A text layer drawn with a frame marks every text origin with a dot, so it has none.
show(text_layer, 0x000000, 0x000000, line_width=0)

picture_def.save_picture(view, layout, (die.left - margin * scale, die.bottom - bottom_margin * scale,
                                        die.right + margin * scale, die.top + top_margin * scale), width, height, palette)

print("placement picture: %d cells, %d named for their unit, %d placed in a unit by their nets in %d steps, "
      "%d of no unit, %d clock tree buffers, %d other layout cells, %d macros, %.0f s" % (
          sum(counts.values()), named, len(infer) - counts[UNKNOWN], steps, counts[UNKNOWN], counts[CLOCK],
          counts[ADDED], len(macros), time.time() - started))
