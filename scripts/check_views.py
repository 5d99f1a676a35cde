#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# A model value passes within 1% of the layout's own figure, or within 5 ps where 1% is less. Good models read within
# 4 ps, and 1% of a fast-corner arc stays well inside the 35 ps of hold margin there. A model written with nominal in
# place of maximum parasitics is 5% off at the slow corner, which a looser bound would pass.
RELATIVE_TOLERANCE = 0.01
ABSOLUTE_TOLERANCE = 0.005

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--timing", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--corners", nargs="+", required=True)
args = parser.parse_args()

results = []


class Unreadable(Exception):
    pass


def report(passed, line):
    results.append(passed)
    print(("ok   " if passed else "FAIL ") + line)


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


# FILES
expected = ["tde.odb", "tde.def", "tde.gds", "tde.lef", "tde.v", "tde_min.spef", "tde_nom.spef", "tde_max.spef",
            "tde_func.sdc", "tde_shift.sdc", "tde_sky130.v"] + [f"tde_{corner}.lib" for corner in args.corners]
missing = [name for name in expected
           if not os.path.isfile(os.path.join(args.views, name)) or not os.path.getsize(os.path.join(args.views, name))]
report(not missing, f"files {len(expected) - len(missing)} of {len(expected)} views present"
       + (f", missing or empty: {' '.join(missing)}" if missing else ""))
if missing:
    print(f"FAIL views: {len(missing)} files missing, nothing else compared")
    sys.exit(1)


# LAYOUT PINS
# Pin shapes are turned by the pin's orientation, and an edge is a side of the die that a shape touches.
def turn(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orient]


def edges(box, die, reach=0.001):
    x1, y1, x2, y2 = box
    found = [side for side, touches in (("W", x1 <= die[0] + reach), ("S", y1 <= die[1] + reach),
                                        ("E", x2 >= die[2] - reach), ("N", y2 >= die[3] - reach)) if touches]
    return "".join(found) or "inside"


POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def(path):
    pins, used = {}, set()
    units = die = None
    section = None
    pin = shapes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin, shapes = words[1].replace("\\", ""), []
                elif words[:2] == ["+", "LAYER"]:
                    corners = re.findall(POINT, line)
                    if len(corners) != 2:
                        raise Unreadable(f"{path}:{number}: {line.strip()}")
                    shapes.append((words[2], [int(value) for corner in corners for value in corner]))
                elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                    x, y = (int(value) for value in re.findall(POINT, line)[0])
                    orient = words[-2]
                    placed = []
                    for layer, (ax, ay, bx, by) in shapes:
                        (px, py), (qx, qy) = turn(ax, ay, orient), turn(bx, by, orient)
                        placed.append((layer, (min(px, qx) + x, min(py, qy) + y, max(px, qx) + x, max(py, qy) + y)))
                    pins.setdefault(pin, []).extend(placed)
                    shapes = []
                elif words[:2] != ["+", "PORT"]:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
            elif section in ("NETS", "SPECIALNETS"):
                used.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+([A-Za-z]\w*)", line))
    if not units or not die or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for name, placed in pins.items():
        pins[name] = [(layer, tuple(round(value * scale, 3) for value in box)) for layer, box in placed]
    return die, pins, used


def read_lef(path):
    pins, blocked = {}, {}
    size = None
    pin = layer = None
    where = "library"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if where == "library":
                if keyword == "MACRO":
                    where = "macro"
            elif where == "macro":
                if keyword == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin, where = words[1], "pin"
                    pins[pin] = []
                elif keyword == "OBS":
                    where = "obs"
                elif keyword == "END":
                    where = "library"
                elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
            elif where in ("pin", "obs"):
                shapes = pins[pin] if where == "pin" else None
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    box = tuple(round(float(value), 3) for value in words[1:5])
                    if where == "pin":
                        shapes.append((layer, box))
                    else:
                        blocked.setdefault(layer, []).append(box)
                elif keyword == "END" and where == "obs":
                    where = "macro"
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    where = "macro"
                elif keyword not in ("DIRECTION", "USE", "PORT", "END", "SHAPE") and not keyword.startswith("ANTENNA"):
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
    if not size or not pins:
        raise Unreadable(f"{path}: no macro size or pins")
    return (0.0, 0.0) + size, pins, blocked


def pin_summary(shapes, die):
    return " ".join(sorted({f"{layer} {edges(box, die)}" for layer, box in shapes}))


def check_pins():
    die, layout, used = read_def(args.def_file)
    lef_die, abstract, blocked = read_lef(os.path.join(args.views, "tde.lef"))
    report(lef_die == die, f"outline {lef_die[2]:.2f} x {lef_die[3]:.2f} um in the abstract, "
           f"{die[2]:.2f} x {die[3]:.2f} um in the layout")
    groups = collections.defaultdict(lambda: collections.Counter())
    wrong = []
    for name in sorted(set(layout) | set(abstract)):
        if name not in abstract or name not in layout:
            wrong.append(f"pin {name} only in the {'layout' if name in layout else 'abstract'}")
            continue
        seen, drawn = pin_summary(layout[name], die), pin_summary(abstract[name], lef_die)
        if seen != drawn:
            wrong.append(f"pin {name}: {drawn} in the abstract, {seen} in the layout")
        elif sorted(layout[name]) != sorted(abstract[name]):
            wrong.append(f"pin {name}: shapes differ on {seen}")
        else:
            groups[bus(name)][seen] += 1
    for line in wrong:
        report(False, line)
    for name, kinds in sorted(groups.items()):
        count = sum(kinds.values())
        report(True, f"pins {name} ({count}): "
               + ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))

    # The abstract must block every layer that the layout wires on, over the whole die, and no other.
    whole = [layer for layer, boxes in blocked.items() if (0.0, 0.0, lef_die[2], lef_die[3]) in boxes]
    layers = " ".join(sorted(whole))
    report(set(whole) == used and set(blocked) == used,
           f"obstructions over the whole die on {layers}; the layout wires on {' '.join(sorted(used))}")


# PARASITICS
def check_parasitics():
    totals = {}
    for corner, share in (("min", 0.88), ("nom", 1.0), ("max", 1.12)):
        path = os.path.join(args.views, f"tde_{corner}.spef")
        unit, nets, total = None, 0, 0.0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) != 3:
                        raise Unreadable(f"{path}:{number}: {line.strip()}")
                    nets += 1
                    total += float(words[2])
                elif line.startswith("*C_UNIT"):
                    match = re.fullmatch(r"\*C_UNIT ([\d.]+) PF\s*", line)
                    if not match:
                        raise Unreadable(f"{path}:{number}: {line.strip()}")
                    unit = float(match.group(1))
        if unit is None or not nets:
            raise Unreadable(f"{path}: no *C_UNIT line or no nets")
        totals[corner] = (nets, total * unit, share)
    nominal = totals["nom"][1]
    for corner, (nets, total, share) in totals.items():
        ratio = total / nominal
        report(nets == totals["nom"][0] and abs(ratio - share) < 0.002, f"parasitics {corner}: {nets} nets, "
               f"{total:.1f} pF in all, {ratio:.3f} of nominal (sign-off takes {share})")


# TIMING MODELS
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def liberty_group(tokens, kind, names):
    group = {"kind": kind, "names": names, "attributes": {}, "groups": []}
    for token in tokens:
        if token == "}":
            return group
        following = next(tokens)
        if following == ":":
            value = next(tokens)
            if next(tokens) != ";":
                raise Unreadable(f"Liberty attribute {token} without its semicolon")
            group["attributes"][token] = value.strip('"')
        elif following == "(":
            values = []
            for item in tokens:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(tokens)
            if after == "{":
                group["groups"].append(liberty_group(tokens, token, values))
            elif after == ";":
                group["attributes"].setdefault(token, values)
            else:
                raise Unreadable(f"Liberty {token}(...) followed by {after}")
        else:
            raise Unreadable(f"Liberty {token} followed by {following}")
    raise Unreadable("Liberty group not closed")


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if next(tokens) != "library" or next(tokens) != "(":
        raise Unreadable(f"{path}: not a Liberty library")
    name = next(tokens)
    if next(tokens) != ")" or next(tokens) != "{":
        raise Unreadable(f"{path}: not a Liberty library")
    return liberty_group(tokens, "library", [name])


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(table, templates, point):
    template = templates[table["names"][0]] if table["names"] and table["names"][0] != "scalar" else {}
    values = numbers(table["attributes"]["values"])
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        if variable is None:
            continue
        axis = numbers(table["attributes"].get(f"index_{index}") or template[f"index_{index}"])
        axes.append((axis, point[variable]))
    if not axes:
        return values[0]

    # Linear in each variable between the two nearest index points, and beyond the ends along the outer pair.
    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = next((i for i in range(1, len(axis)) if value <= axis[i]), len(axis) - 1)
        share = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    width = len(axes[1][0]) if len(axes) == 2 else 1
    first = weights(*axes[0])
    second = weights(*axes[1]) if len(axes) == 2 else [(0, 1.0)]
    return sum(a * b * values[i * width + j] for i, a in first for j, b in second)


def model_arcs(path, load):
    library = read_liberty(path)
    units = (library["attributes"].get("time_unit"), library["attributes"].get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pF"]):
        raise Unreadable(f"{path}: units {units}, not ns and pF")
    templates = {group["names"][0]: group["attributes"]
                 for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            if any(member["kind"] == "timing" for member in group["groups"]):
                raise Unreadable(f"{path}: bus {group['names'][0]} has arcs for all its bits")
            pins.extend(member for member in group["groups"] if member["kind"] == "pin")
    arcs, clock_arcs = collections.defaultdict(list), collections.Counter()
    for pin in pins:
        name = pin["names"][0]
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            clock = timing["attributes"].get("related_pin", name)
            role = timing["attributes"]["timing_type"]
            tables = {table["kind"]: table for table in timing["groups"]}
            if role == "rising_edge":
                for edge in ("rise", "fall"):
                    pin_load = float(pin["attributes"].get(f"{edge}_capacitance", pin["attributes"]["capacitance"]))
                    delay = lookup(tables[f"cell_{edge}"], templates,
                                   {"input_net_transition": 0.0, "total_output_net_capacitance": load + pin_load})
                    arcs[(name, clock, "delay", edge)].append(delay)
            elif role in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        value = lookup(tables[f"{edge}_constraint"], templates,
                                       {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                        arcs[(name, clock, role.split("_")[0], edge)].append(value)
            elif role in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                clock_arcs[role] += 1
            else:
                raise Unreadable(f"{path}: pin {name} has a {role} arc, which the check can't compare")

    # A timer takes the larger of two delay arcs for late paths and the smaller for early ones, and the larger check.
    found = {}
    for (name, clock, kind, edge), values in arcs.items():
        if kind == "delay":
            found[(name, clock, "late", edge)] = max(values)
            found[(name, clock, "early", edge)] = min(values)
        else:
            found[(name, clock, kind, edge)] = max(values)
    return found, clock_arcs


def read_timing(path, corner):
    arcs, untimed, unclocked, shared = {}, set(), set(), {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["ARC"] and len(words) == 6:
                arcs[tuple(words[1:5])] = float(words[5])
            elif words[:1] == ["UNTIMED"] and len(words) == 2:
                untimed.add(words[1])
            elif words[:1] == ["UNCLOCKED"] and len(words) == 2:
                unclocked.add(words[1])
            elif words[:1] == ["CAPTURED"] and len(words) >= 2:
                shared[words[1]] = words[2:]
            elif words == ["CORNER", corner]:
                pass
            elif words == ["END"]:
                ended = True
            else:
                raise Unreadable(f"{path}:{number}: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path}: cut short, no END line")
    return arcs, untimed, unclocked, shared


def sdc_load(path):
    loads = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", line)
            if match:
                loads.append(float(match.group(1)))
    if len(loads) != 1:
        raise Unreadable(f"{path}: {len(loads)} set_load lines for all outputs, not one")
    return loads[0]


def shortened(items, shown=4):
    return ", ".join(items[:shown]) + (f" and {len(items) - shown} more" if len(items) > shown else "")


NAMES = {"late": "clock-to-output late", "early": "clock-to-output early", "setup": "setup", "hold": "hold"}


def check_timing(corner, load):
    model, clock_arcs = model_arcs(os.path.join(args.views, f"tde_{corner}.lib"), load)
    layout, untimed, unclocked, shared = read_timing(os.path.join(args.timing, f"timing_{corner}.txt"), corner)
    for name, clocks in sorted(shared.items()):
        report(False, f"{corner} {name} is captured by {' and '.join(clocks) or 'no clock'}, and its setup and hold "
               "can't be timed as a model states them")
    left_out = {key for key in model if key[0] in unclocked}
    print(f"note {corner}: not compared: {len(left_out)} model arcs of {' '.join(sorted(unclocked)) or 'no port'}, "
          "inputs with no input delay that only set_max_delay bounds; "
          + ", ".join(f"{number} {role}" for role, number in sorted(clock_arcs.items())) + " arcs of the clock pins")
    groups = collections.defaultdict(list)
    alone = collections.defaultdict(list)
    for key in sorted(set(model) | set(layout)):
        name, clock, kind, edge = key
        if key in left_out:
            continue
        if key not in layout or key not in model:
            alone[(bus(name), clock, kind, "timing model" if key in model else "layout")].append(f"{name} {edge}")
        else:
            groups[(bus(name), clock, kind)].append((name, edge, model[key], layout[key]))
    for (name, clock, kind, side), items in sorted(alone.items()):
        report(False, f"{corner} {NAMES[kind]} {name} from {clock}: {len(items)} arcs only in the {side} "
               f"({shortened(items)})")
    for name in sorted(untimed):
        if any(key[0] == name for key in model):
            report(False, f"{corner} {name} has arcs in the timing model but no timed path in the layout")
    for (name, clock, kind), items in sorted(groups.items(), key=lambda item: (item[0][2], item[0][0])):
        def miss(item):
            return abs(item[2] - item[3]) - max(RELATIVE_TOLERANCE * abs(item[3]), ABSOLUTE_TOLERANCE)
        pin, edge, value, own = max(items, key=miss)
        bad = [f"{item[0]} {item[1]} {item[2]:.4f}/{item[3]:.4f}" for item in items if miss(item) > 0]
        report(not bad, f"{corner} {NAMES[kind]} {name} from {clock}: {len(items)} arcs, {len(bad)} off, worst {pin} "
               f"{edge} model {value:.4f} ns, layout {own:.4f} ns ({(value - own) * 1000:+.1f} ps)"
               + (f"; off, model/layout in ns: {shortened(bad)}" if bad else ""))
    return len(groups)


try:
    check_pins()
    check_parasitics()
    load = sdc_load(args.sdc)
    compared = sum(check_timing(corner, load) for corner in args.corners)
    if not compared:
        report(False, "no timing arcs compared")
except (Unreadable, KeyError, ValueError, StopIteration, OSError) as error:
    report(False, f"unreadable input: {type(error).__name__} {error}")

failed = results.count(False)
if failed or not results:
    print(f"FAIL views: {failed} of {len(results)} items off")
    sys.exit(1)
print(f"ok   views: {len(results)} items agree across {len(args.corners)} corners")
