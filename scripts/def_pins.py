import re

PIN_STATEMENT = re.compile(r"^\s*- (\S+) (.*?);\s*$", re.S)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
LOCATION = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Units, die area and pins of a DEF. Each pin maps to its net line and its shapes, in absolute coordinates."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for statement in re.split(r"\n(?=\s*- )", section.group(2).strip()):
        match = PIN_STATEMENT.match(statement)
        if not match:
            raise ValueError(f"{path}: unreadable pin statement {statement[:80]!r}")
        name, body = match.groups()
        body = " ".join(body.split())
        header = body.split(" + PORT")[0]
        shapes = []
        for port in body.split("+ PORT")[1:]:
            location = LOCATION.search(port)
            if not location:
                raise ValueError(f"{path}: pin {name} has a port without a location")
            x, y, orient = int(location.group(1)), int(location.group(2)), location.group(3)
            if orient != "N":
                raise ValueError(f"{path}: pin {name} has orientation {orient}")
            for layer, *box in SHAPE.findall(port):
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shapes")
        pins[name] = (header, tuple(sorted(shapes)), "PLACED" in body)
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read where the section declares {section.group(1)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins
