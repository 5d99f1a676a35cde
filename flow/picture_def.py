import os
import re


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master.outputs.add(pin)
    return masters


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, masters, dbu):
        master = masters[self.master]
        width = round(master.width * dbu)
        height = round(master.height * dbu)
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.x, self.y, self.x + width, self.y + height


class Net:
    __slots__ = ("name", "use", "pins", "wires")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.wires = []


def bare(name):
    """A DEF name without its escapes."""
    return name.replace("\\", "")


def statements(lines):
    """The statements of one DEF section, each a list of words, up to its END line."""
    words = []
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if not words and parts[0] == "END":
            return
        words.extend(parts)
        if parts[-1] == ";":
            yield words
            words = []


def group(words, index):
    """The words inside the parentheses that open at index, and the index after them."""
    end = words.index(")", index)
    return words[index + 1:end], end + 1


def route_points(words, start):
    """The routed paths of a net: (layer, width or None, [(x, y), ...]) for each path."""
    paths = []
    index = start
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            index += 2
            width = None
            if re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            points = []
            while words[index] not in ("NEW", "+", ";"):
                if words[index] == "(":
                    inner, index = group(words, index)
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if inner[0] == "*" else int(inner[0]),
                                   last[1] if inner[1] == "*" else int(inner[1])))
                elif words[index] in ("RECT", "VIRTUAL"):
                    inner, index = group(words, index + 1)
                else:
                    index += 1
            paths.append((layer, width, points))
        else:
            index += 1
    return paths


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path, keep_wires=None):
    """Components, pins and nets of a DEF. keep_wires(net) picks the nets whose routed segments are wanted."""
    design = Design()
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                for statement in statements(source):
                    read_component(design, statement)
            elif words[0] == "PINS":
                for statement in statements(source):
                    read_pin(design, statement)
            elif words[0] == "NETS":
                read_nets(design, source, keep_wires)
    return design


def read_component(design, words):
    name = words[1]
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x = int(words[index + 2])
            y = int(words[index + 3])
            design.components[name] = Component(name, master, x, y, words[index + 5])
            return


def read_pin(design, words):
    name = words[1]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            design.pins[name] = (int(words[index + 2]), int(words[index + 3]))
            return


def read_nets(design, source, keep_wires):
    for words in statements(source):
        net = Net(words[1])
        index = 2
        while words[index] == "(":
            inner, index = group(words, index)
            net.pins.append((inner[0], inner[1]))
        for position in range(index, len(words) - 1):
            if words[position] == "USE":
                net.use = words[position + 1]
        if keep_wires is not None and keep_wires(net):
            net.wires = route_points(words, index)
        design.nets[net.name] = net


def new_layout(design, width, margin):
    import pya
    die = pya.Box(*design.die)
    scale = die.width() / (width - 2 * margin)
    layout = pya.Layout()
    layout.dbu = 1.0 / design.dbu
    top = layout.create_cell("tde")
    return layout, top, die, scale


def new_view(layout):
    import pya
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.max_hier()
    view.clear_layers()
    return view


def write_palette(path, colours):
    """A plain PPM strip of the picture's own colours, for ImageMagick to remap the antialiased drawing onto."""
    colours = sorted({colour & 0xffffff for colour in colours} | {0x000000, 0xffffff, 0x404040, 0x808080, 0xc0c0c0})
    with open(path, "w") as strip:
        strip.write("P3\n%d 1\n255\n" % len(colours))
        for colour in colours:
            strip.write("%d %d %d\n" % (colour >> 16, (colour >> 8) & 0xff, colour & 0xff))


def show_layer(view, layout, layer, palette, fill, frame, pattern=0, line_width=1, line_style=-1):
    """Draws one layer of the picture in its colours, and notes them in the palette."""
    import pya
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    if line_style >= 0:
        properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)
    palette.extend((properties.fill_color, properties.frame_color))


def save_picture(view, layout, box, width, height, palette):
    """Writes the view of box (database units) to PICTURE_PNG, with its palette strip beside it."""
    import pya
    target = pya.DBox(*box).transformed(pya.DCplxTrans(layout.dbu))
    view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 3, 0.28, target, False)
    write_palette(os.path.splitext(os.environ["PICTURE_PNG"])[0] + ".ppm", palette)
