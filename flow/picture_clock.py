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
design = picture_def.read_def(os.environ["PICTURE_DEF"], lambda net: net.use == "CLOCK")
macros = {name: component for name, component in design.components.items()
          if masters[component.master].kind.startswith("BLOCK")}

# TREES
# Each tree is walked from its port through every cell that drives a clock net. A net's level is the number of cells
# between it and the port, and a net that drives no further clock cell is a leaf net.
pin_net = {}
for net in design.nets.values():
    for instance, pin in net.pins:
        pin_net[instance, pin] = net


def driven(instance):
    component = design.components[instance]
    for pin in masters[component.master].outputs:
        net = pin_net.get((instance, pin))
        if net is not None and net.use == "CLOCK":
            yield net


def walk(port):
    if port not in design.nets:
        sys.stderr.write("no net %s in %s\n" % (port, os.environ["PICTURE_DEF"]))
        sys.exit(1)
    levels = {port: 0}
    drivers = {}
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    queue = collections.deque([design.nets[port]])
    while queue:
        net = queue.popleft()
        for instance, pin in net.pins:
            if instance == "PIN" or pin in masters[design.components[instance].master].outputs:
                continue
            below = [next_net for next_net in driven(instance) if next_net.name not in levels]
            if not below and not list(driven(instance)):
                sinks[net.name].append((instance, pin))
            for next_net in below:
                levels[next_net.name] = levels[net.name] + 1
                drivers[next_net.name] = instance
                children[net.name].append(next_net.name)
                queue.append(next_net)
    return levels, drivers, children, sinks


clock_levels, clock_drivers, clock_children, clock_sinks = walk("clk")
ring_levels, ring_drivers, _, ring_sinks = walk("ring_clk")
trunk = {name for name, instance in clock_drivers.items() if picture_def.bare(instance).startswith("clk_trunk")}
trunk.add("clk")
trunk_end = max(clock_levels[name] for name in trunk)

# SRAM CLUSTERS
# A cluster is the highest branch above an SRAM clock pin that reaches nothing but the SRAM and its capture flops, the
# flops whose D input an SRAM output drives.
captured = collections.defaultdict(set)
for net in design.nets.values():
    owners = [instance for instance, pin in net.pins if instance in macros and pin.startswith("A_DOUT")]
    for owner in owners:
        captured[owner].update(instance for instance, pin in net.pins if pin == "D")

parent = {}
for name, below in clock_children.items():
    for child in below:
        parent[child] = name
branch_sinks = {}


def sinks_below(name):
    if name not in branch_sinks:
        found = {instance for instance, _ in clock_sinks.get(name, [])}
        for child in clock_children.get(name, []):
            found |= sinks_below(child)
        branch_sinks[name] = found
    return branch_sinks[name]


clusters = {}
for macro in macros:
    net = pin_net.get((macro, "A_CLK"))
    if net is None or net.name not in clock_levels:
        continue
    allowed = captured[macro] | {macro}
    top = net.name
    while top in parent and parent[top] not in trunk and sinks_below(parent[top]) <= allowed:
        top = parent[top]
    members = []
    stack = [top]
    while stack:
        name = stack.pop()
        members.append(name)
        stack.extend(clock_children.get(name, []))
    clusters[macro] = members

# The picture is of the routed tree, so a layout before routing or with a macro off the tree has no picture.
unrouted = [name for name in clock_levels if not design.nets[name].wires]
orphans = sorted(picture_def.bare(macro) for macro in macros if macro not in clusters)
if unrouted or orphans:
    sys.stderr.write("%d clock nets without routed wires; macros off the clk tree: %s\n" % (
        len(unrouted), ", ".join(orphans) or "none"))
    sys.exit(1)

# STYLES
STAGE_COLOURS = [0x440154, 0x46327e, 0x365c8d, 0x277f8e, 0x1fa187, 0x4ac16d, 0xa0da39, 0xfde725]
internal = sorted({level for name, level in clock_levels.items() if name not in trunk and name in clock_children})
TRUNK = "trunk, stages 1 to %d" % trunk_end
LEAF = "leaf nets and buffers"
CLUSTER = "SRAM clusters"
RING = "ring_clk tree"
# name, wire colour, cell colour, wire width in pixels
styles = [(TRUNK, 0xe31a1c, 0xe31a1c, 4)]
for index, level in enumerate(internal):
    colour = STAGE_COLOURS[min(index, len(STAGE_COLOURS) - 1)]
    styles.append(("stage %d" % level, colour, colour, 3 if index < 3 else 2 if index < 5 else 1))
styles.append((LEAF, 0xcfcfcf, 0x808080, 1))
styles.append((CLUSTER, 0xff00ff, 0xff00ff, 2))
styles.append((RING, 0xff7f00, 0xff7f00, 2))
cluster_nets = {name for members in clusters.values() for name in members}


def style_of(name, levels, ring):
    if ring:
        return RING
    if name in cluster_nets:
        return CLUSTER
    if name in trunk:
        return TRUNK
    if name not in clock_children:
        return LEAF
    return "stage %d" % levels[name]


# LAYOUT
# Text and cell markers keep their size in pixels, so they are laid out in pixels at the picture's scale.
width = int(os.environ.get("PICTURE_WIDTH", "900"))
margin = 10
layout, top, die, scale = picture_def.new_layout(design, width, margin)
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(styles)}
cell_layers = {name: layout.layer(index + 1, 1) for index, (name, _, _, _) in enumerate(styles)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)


def marker(layer, x, y, pixels):
    half = round(pixels * scale / 2)
    top.shapes(layer).insert(pya.Box(round(x) - half, round(y) - half, round(x) + half, round(y) + half))


def text(string, x, y, halign=pya.Text.HAlignLeft):
    label = pya.Text(string, pya.Trans(pya.Point(round(x), round(y))))
    label.halign = halign
    label.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(label)


# WIRES AND CELLS
segments = 0
for levels, drivers, ring in ((clock_levels, clock_drivers, False), (ring_levels, ring_drivers, True)):
    for name in levels:
        style = style_of(name, levels, ring)
        for _, _, points in design.nets[name].wires:
            if len(points) > 1:
                top.shapes(layers[style]).insert(pya.Path([pya.Point(*point) for point in points], 0))
                segments += 1
        if name in drivers:
            centre = pya.Box(*design.components[drivers[name]].box(masters, design.dbu)).center()
            marker(cell_layers[style], centre.x, centre.y, 2 if style == LEAF else 5)

for name in ("clk", "ring_clk"):
    if name in design.pins:
        x, y = design.pins[name]
        text(name, x + 8 * scale, y + (11 if name == "clk" else -11) * scale)

top.shapes(outline_layer).insert(die)
for name, component in macros.items():
    box = pya.Box(*component.box(masters, design.dbu))
    top.shapes(macro_layer).insert(box)
    match = re.search(r"(u_[a-z]+_bank\d+)", picture_def.bare(name))
    text(match.group(1) if match else name, box.center().x, box.center().y, pya.Text.HAlignCenter)

# LEGEND
entries = [(name, layers[name], cell_layers[name]) for name, _, _, _ in styles]
entries.append(("SRAM macro", macro_layer, None))
columns = 3
rows = (len(entries) + columns - 1) // columns
column = (die.width() - 20 * scale) / columns
for index, (name, layer, cell_layer) in enumerate(entries):
    x = die.left + 10 * scale + (index // rows) * column
    y = die.bottom - (margin + 14 + (index % rows) * 19) * scale
    if cell_layer is None:
        top.shapes(layer).insert(pya.Box(round(x), round(y - 6 * scale), round(x + 18 * scale), round(y + 6 * scale)))
    else:
        top.shapes(layer).insert(pya.Path([pya.Point(round(x), round(y)), pya.Point(round(x + 18 * scale), round(y))], 0))
        marker(cell_layer, x + 9 * scale, y, 5)
    text(name, x + 24 * scale, y)
note = "Wires as routed, squares at the clock cells. clk reaches %d sinks, ring_clk %d." % (
    sum(len(found) for found in clock_sinks.values()), sum(len(found) for found in ring_sinks.values()))
y = die.bottom - (margin + 14 + rows * 19 + 4) * scale
text(note, die.left + 10 * scale, y)
bottom_margin = margin + 14 + rows * 19 + 4 + 14
height = round(die.height() / scale) + margin + bottom_margin

# DRAWING
view = picture_def.new_view(layout)
palette = []


def show(layer, colour, line_width=1, fill=None):
    pattern = 0 if fill is None or fill != 0xffffff else 1
    picture_def.show_layer(view, layout, layer, palette, colour if fill is None else fill, colour, pattern, line_width)


# Layers are drawn in list order, so the leaf nets go first and the trunk last of the clk tree.
show(outline_layer, 0xb0b0b0, fill=0xffffff)
show(macro_layer, 0x505050, line_width=2, fill=0xf2f2f2)
for name, colour, _, line_width in [styles[-3]] + list(reversed(styles[1:-3])) + [styles[0]] + styles[-2:]:
    show(layers[name], colour, line_width)
for name, _, colour, _ in [styles[-3]] + list(reversed(styles[1:-3])) + [styles[0]] + styles[-2:]:
    show(cell_layers[name], colour)
# A text layer drawn with a frame marks every text origin with a dot, so it has none.
show(text_layer, 0x000000, line_width=0)

picture_def.save_picture(view, layout, (die.left - margin * scale, die.bottom - bottom_margin * scale,
                                        die.right + margin * scale, die.top + margin * scale), width, height, palette)

for macro, members in sorted(clusters.items()):
    print("cluster %s: %d nets, %d sinks" % (picture_def.bare(macro), len(members), len(sinks_below(members[0]))))
print("clock picture: clk %d nets in %d levels, ring_clk %d nets, %d clusters, %d routed segments, %.0f s" % (
    len(clock_levels), max(clock_levels.values()), len(ring_levels), len(clusters), segments, time.time() - started))
