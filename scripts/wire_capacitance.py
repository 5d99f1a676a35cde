#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

LAYERS = [1, 2, 3, 4, 5]
EPSILON0 = 8.854e-3  # fF/um

# SG13G2 Process Specification, Rev. 1.2, sections 2.16 and 2.17 (targets)
SPEC_METAL_THICKNESS = {1: 0.42, 2: 0.49, 3: 0.49, 4: 0.49, 5: 0.49}  # TMETn, um
SPEC_ILD_BELOW = {2: 0.54, 3: 0.54, 4: 0.54, 5: 0.54}  # TILD1 to TILD4, um
SPEC_AREA_METAL1_SUBSTRATE = 37.0  # CAMET1SUB, aF/um2
SPEC_AREA_STACKED = 68.0  # CAMET1/2 to CAMET4/5, aF/um2


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


# RULES FILE
# A table row is: spacing (um), coupling to one neighbour (pF/um), ground (pF/um), resistance. The extractor applies
# coupling and ground per wire side, and a side with no neighbour takes the ground of the last row.
RULES_HEADER = re.compile(r"^Metal (\d+) (OVERUNDER|OVER|UNDER|DIAGUNDER|RESOVER)(?: (\d+))?(?: UNDER (\d+))?$")
RULES_KEYWORDS = ("Extraction Rules", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel", "END DensityModel",
                  "WIDTH Table")


def read_rules(path):
    lines = read_lines(path)
    tables = {}
    key = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        match = RULES_HEADER.match(line)
        if match:
            layer, kind, other, upper = match.groups()
            if other is None:
                key = None
            elif upper is not None:
                key = (int(layer), "OVERUNDER", int(other), int(upper))
            else:
                key = (int(layer), kind, int(other), None)
            continue
        if line.startswith("DIST count"):
            fields = line.split()
            if len(fields) < 5 or fields[3] != "width":
                raise InputError(f"{path}:{index}: cannot read '{line}'")
            if key is None:
                raise InputError(f"{path}:{index}: table without a Metal header of its own")
            count = int(number(fields[2], path, index))
            width = number(fields[4], path, index)
            rows = []
            while True:
                if index >= len(lines):
                    raise InputError(f"{path}: table '{line}' has no END DIST")
                row = lines[index].strip()
                index += 1
                if row == "END DIST":
                    break
                values = row.split()
                if len(values) != 4:
                    raise InputError(f"{path}:{index}: cannot read table row '{row}'")
                rows.append(tuple(number(value, path, index) for value in values))
            if len(rows) != count:
                raise InputError(f"{path}: '{line}' announces {count} rows, holds {len(rows)}")
            tables[key] = (width, rows)
            key = None
            continue
        if not line.startswith(RULES_KEYWORDS):
            raise InputError(f"{path}:{index}: cannot read '{line}'")
    return tables


def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()[:12]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def table(tables, path, layer, kind, other):
    key = (layer, kind, other, None)
    if key not in tables or not tables[key][1]:
        raise InputError(f"{path}: no 'Metal {layer} {kind} {other}' table")
    return tables[key]


def at_spacing(rows, spacing):
    # Linear between rows, and the first row below the smallest spacing, as the extractor reads them
    if spacing <= rows[0][0]:
        return rows[0][1], rows[0][2]
    for lower, upper in zip(rows, rows[1:]):
        if lower[0] <= spacing <= upper[0]:
            share = (spacing - lower[0]) / (upper[0] - lower[0])
            return (lower[1] + share * (upper[1] - lower[1]), lower[2] + share * (upper[2] - lower[2]))
    return rows[-1][1], rows[-1][2]


def rules_figures(tables, path, layer, spacing):
    width, over_substrate = table(tables, path, layer, "OVER", 0)
    alone = 2000 * over_substrate[-1][2]
    coupling, ground = at_spacing(over_substrate, spacing)
    figures = {"alone": alone, "total": 2000 * (coupling + ground), "coupling": 2000 * coupling}
    if layer == 1:
        figures["plane"] = alone
    else:
        figures["plane"] = 2000 * table(tables, path, layer, "OVER", layer - 1)[1][-1][2]
    return (width, over_substrate[0][0]), figures


# TECHNOLOGY LEF
def read_lef(path):
    lines = read_lines(path)
    layers = {}
    name = None
    for line_number, line in enumerate(lines, 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        # Vias and rules name layers too, always with a semicolon
        definition = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if definition:
            name = definition.group(1)
            layers[name] = {}
            continue
        if name is None:
            continue
        if fields[0] == "END" and len(fields) > 1 and fields[1] == name:
            name = None
            continue
        values = layers[name]
        if fields[0] in ("WIDTH", "PITCH", "THICKNESS") and len(fields) == 2 and fields[0] not in values:
            values[fields[0]] = number(fields[1], path, line_number)
        elif fields[0] == "SPACING" and len(fields) >= 2:
            values.setdefault("SPACING", number(fields[1], path, line_number))
        elif fields[0] == "WIDTH" and len(fields) >= 3 and "SPACINGTABLE" in values:
            # First row of the spacing table: the spacing of a narrow wire at the shortest run
            values.setdefault("SPACING", number(fields[2], path, line_number))
        elif fields[0] == "SPACINGTABLE":
            values["SPACINGTABLE"] = True
        elif fields[0] == "CAPACITANCE" and len(fields) == 3 and fields[1] == "CPERSQDIST":
            values["CPERSQDIST"] = number(fields[2], path, line_number)
        elif fields[0] == "EDGECAPACITANCE" and len(fields) == 2:
            values["EDGECAPACITANCE"] = number(fields[1], path, line_number)
    result = {}
    for layer in LAYERS:
        values = layers.get(f"Metal{layer}")
        if values is None:
            raise InputError(f"{path}: no LAYER Metal{layer}")
        for field in ("WIDTH", "SPACING", "PITCH", "THICKNESS", "CPERSQDIST", "EDGECAPACITANCE"):
            if field not in values:
                raise InputError(f"{path}: Metal{layer} has no {field}")
        result[layer] = values
    return result


# INTERCONNECT STACK
def read_itf(path):
    lines = read_lines(path)
    stack = []
    for line_number, line in enumerate(lines, 1):
        line = line.split("$")[0].strip()
        match = re.match(r"^(DIELECTRIC|CONDUCTOR)\s+(\S+)\s*\{(.*)\}", line)
        if not match:
            if line.startswith(("DIELECTRIC", "CONDUCTOR")):
                raise InputError(f"{path}:{line_number}: cannot read '{line}'")
            continue
        kind, name, body = match.groups()
        fields = dict(re.findall(r"(\w+)\s*=\s*(\S+)", body))
        if "THICKNESS" not in fields:
            raise InputError(f"{path}:{line_number}: {name} has no THICKNESS")
        stack.append((kind, name, number(fields["THICKNESS"], path, line_number), fields, line_number))
    # Listed top down. A conductor sits in the dielectric listed just above it, which also spans the gap up to the
    # next conductor.
    result = {}
    for position, (kind, name, thickness, fields, line_number) in enumerate(stack):
        match = re.match(r"^Metal(\d)$", name)
        if kind != "CONDUCTOR" or not match or int(match.group(1)) not in LAYERS:
            continue
        above = stack[position - 1] if position > 0 else None
        if above is None or above[0] != "DIELECTRIC" or "ER" not in above[3]:
            raise InputError(f"{path}: no dielectric with ER above {name}")
        result[int(match.group(1))] = {
            "thickness": thickness,
            "gap_above": above[2] - thickness,
            "permittivity": number(above[3]["ER"], path, above[4]),
        }
    for layer in LAYERS:
        if layer not in result:
            raise InputError(f"{path}: no CONDUCTOR Metal{layer}")
    return result


# MAGIC TECHNOLOGY FILE
def read_magic(path):
    lines = read_lines(path)
    nominal = False
    figures = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "variants":
            nominal = "()" in "".join(fields[1:]).split(",") or fields[1:] == ["*"]
            continue
        if not nominal or not fields[0].startswith("default"):
            continue
        match = re.match(r"^allm(\d)$", fields[1])
        if not match:
            continue
        layer = int(match.group(1))
        if fields[0] in ("defaultareacap", "defaultperimeter") and len(fields) == 4:
            figures.setdefault((fields[0], layer), number(fields[3], path, line_number))
        elif fields[0] == "defaultsidewall" and len(fields) == 5:
            figures.setdefault((fields[0], layer),
                               (number(fields[3], path, line_number), number(fields[4], path, line_number)))
        elif fields[0] in ("defaultoverlap", "defaultsideoverlap") and len(fields) == 6:
            below = re.match(r"^allm(\d)$", fields[3])
            if below:
                figures.setdefault((fields[0], layer, int(below.group(1))), number(fields[5], path, line_number))
    return figures


def magic_figures(figures, path, layer, width, spacing):
    def get(*key):
        if key not in figures:
            below = f" over allm{key[2]}" if len(key) > 2 else ""
            raise InputError(f"{path}: no nominal {key[0]} for allm{layer}{below}")
        return figures[key]
    area = get("defaultareacap", layer)
    perimeter = get("defaultperimeter", layer)
    sidewall, offset = get("defaultsidewall", layer)
    coupling = sidewall / (spacing + offset)
    result = {"alone": (area * width + 2 * perimeter) / 1000, "coupling": 2 * coupling / 1000,
              "total": (area * width + 2 * coupling) / 1000}
    if layer == 1:
        result["plane"] = result["alone"]
    else:
        result["plane"] = (get("defaultoverlap", layer, layer - 1) * width
                           + 2 * get("defaultsideoverlap", layer, layer - 1)) / 1000
    return result


# PLATFORM WIRE RC
def read_set_rc(path):
    values = {}
    for line in read_lines(path):
        match = re.match(r"^\s*set_layer_rc\s+-layer\s+Metal(\d)\s+.*-capacitance\s+(\S+)", line)
        if match:
            values[int(match.group(1))] = 1000 * float(match.group(2))
    return values


# ESTIMATE FROM THE DOCUMENTED STACK
# Sakurai and Tamaru's fit for a line over a plane, and for the coupling to each of two neighbours. Ground is not
# reduced by the neighbours, so the total between neighbours is on the high side.
def sakurai(permittivity, width, thickness, height, spacing):
    epsilon = EPSILON0 * permittivity
    ground = epsilon * (1.15 * width / height + 2.80 * (thickness / height) ** 0.222)
    coupling = epsilon * (0.03 * width / height + 0.83 * thickness / height - 0.07 * (thickness / height) ** 0.222) \
        * (spacing / height) ** -1.34
    return ground, coupling


def estimate_figures(stack, layer, width, spacing):
    permittivity = stack[layer]["permittivity"]
    height = EPSILON0 * permittivity * 1000 / SPEC_AREA_METAL1_SUBSTRATE
    for lower in range(1, layer):
        height += SPEC_METAL_THICKNESS[lower] + SPEC_ILD_BELOW[lower + 1]
    thickness = SPEC_METAL_THICKNESS[layer]
    ground, coupling = sakurai(permittivity, width, thickness, height, spacing)
    result = {"alone": ground, "total": ground + 2 * coupling, "coupling": 2 * coupling}
    if layer == 1:
        result["plane"] = ground
    else:
        result["plane"] = sakurai(permittivity, width, thickness, SPEC_ILD_BELOW[layer], spacing)[0]
    return result, height


# ARGUMENTS
def under(variable, *parts):
    root = os.environ.get(variable)
    return os.path.join(root, *parts) if root else None


kit = ("ihp-sg13g2", "libs.tech")
platform = ("platforms", "ihp-sg13g2")
parser = argparse.ArgumentParser(description="Wire capacitance per um of the IHP SG13G2 extraction rule sets.")
parser.add_argument("--flow-rules", default=under("FLOW_HOME", *platform, "IHP_rcx_patterns.rules"))
copies = (under("PDK_ROOT", *kit, "librelane", "openrcx", "IHP_rcx_patterns.rules"),
          under("FLOW_HOME", *platform, "rcx_patterns.rules"))
parser.add_argument("--flow-copies", nargs="*", default=[path for path in copies if path])
parser.add_argument("--kit-rules", nargs=3, metavar=("MIN", "NOM", "MAX"),
                    default=[under("PDK_ROOT", *kit, "librelane", "openrcx", f"ihp-sg13g2.{corner}.magic.rules")
                             for corner in ("min", "nom", "max")])
parser.add_argument("--lef", default=under("FLOW_HOME", *platform, "lef", "sg13g2_tech.lef"))
parser.add_argument("--itf", default=under("PDK_ROOT", *kit, "parasitics", "itf", "sg13g2_typ.itf"))
parser.add_argument("--magic-tech", default=under("PDK_ROOT", *kit, "magic", "ihp-sg13g2-extract.tech"))
parser.add_argument("--set-rc", default=under("FLOW_HOME", *platform, "setRC.tcl"))
parser.add_argument("--min-scale", type=float, default=0.88)
parser.add_argument("--max-scale", type=float, default=1.12)
parser.add_argument("--rst", action="store_true", help="print the table as a reStructuredText simple table")
args = parser.parse_args()
for option, values in (("--flow-rules", [args.flow_rules]), ("--kit-rules", args.kit_rules), ("--lef", [args.lef]),
                       ("--itf", [args.itf]), ("--magic-tech", [args.magic_tech]), ("--set-rc", [args.set_rc])):
    if None in values:
        sys.exit(f"wire_capacitance: give {option}, or set PDK_ROOT and FLOW_HOME")

try:
    # READ
    lef = read_lef(args.lef)
    stack = read_itf(args.itf)
    magic = read_magic(args.magic_tech)
    set_rc = read_set_rc(args.set_rc)
    names = ["flow", "kit min", "kit nom", "kit max"]
    paths = [args.flow_rules] + list(args.kit_rules)
    rules = [read_rules(path) for path in paths]
    for path in args.flow_copies:
        read_rules(path)
    digests = {path: digest(path) for path in [args.flow_rules] + list(args.flow_copies)}

    # FIGURES
    columns = ["flow", f"x{args.min_scale:g}", f"x{args.max_scale:g}", "kit min", "kit nom", "kit max", "magic",
               "LEF", "estimate", "min/lo", "nom/flow", "max/hi"]
    rows = []
    widths = {}
    heights = {}
    magic_ratios = {}
    grounded = []
    for layer in LAYERS:
        width = lef[layer]["WIDTH"]
        spacing = lef[layer]["SPACING"]
        sets = []
        for name, path, tables in zip(names, paths, rules):
            drawn, figures = rules_figures(tables, path, layer, spacing)
            widths.setdefault(layer, []).append(drawn)
            sets.append(figures)
        flow, kit_min, kit_nom, kit_max = sets
        own = magic_figures(magic, args.magic_tech, layer, width, spacing)
        estimate, heights[layer] = estimate_figures(stack, layer, width, spacing)
        lef_alone = 1000 * (lef[layer]["CPERSQDIST"] * width + 2 * lef[layer]["EDGECAPACITANCE"])
        magic_ratios[layer] = kit_nom["coupling"] / own["coupling"]
        grounded += [(name, layer) for name, figures in zip(names, sets) if figures["coupling"] == 0]
        below = "substrate only" if layer == 1 else f"Metal{layer - 1} plane"
        for config, label in (("alone", "alone"), ("total", f"neighbours at {spacing:g}"),
                              ("coupling", "  of which coupling"), ("plane", f"over {below}")):
            value = flow[config]
            row = [f"Metal{layer}", label, value, value * args.min_scale, value * args.max_scale,
                   kit_min[config], kit_nom[config], kit_max[config], own[config],
                   lef_alone if config == "alone" else None, estimate[config]]
            ratios = [kit_min[config] / (value * args.min_scale) if value else None,
                      kit_nom[config] / value if value else None,
                      kit_max[config] / (value * args.max_scale) if value else None]
            rows.append(row + ratios)

    # REPORT
    print("Rule files (sha256, first 12 digits):")
    for path in [args.flow_rules] + list(args.flow_copies):
        same = "" if path == args.flow_rules else ("  same as the flow's" if digests[path] == digests[args.flow_rules]
                                                   else "  DIFFERS from the flow's")
        print(f"  {digests[path]}  {path}{same}")
    for name, path in zip(names[1:], paths[1:]):
        print(f"  {name:12s}  {path}")
    print()
    print("Layer    LEF width  LEF min spacing  pitch  thickness   tables' width/first spacing (flow, min, nom, max)  "
          "height (estimate)")
    for layer in LAYERS:
        drawn = ", ".join(f"{width:g}/{spacing:g}" for width, spacing in widths[layer])
        print(f"Metal{layer}   {lef[layer]['WIDTH']:9g}  {lef[layer]['SPACING']:15g}  {lef[layer]['PITCH']:5g}  "
              f"{lef[layer]['THICKNESS']:9g}   {drawn:49s}  {heights[layer]:.3f} um")
    print()
    print("Capacitance per um of wire, fF/um (two sides of the wire, coupling to both neighbours):")
    formatted = [[cell if isinstance(cell, str) else ("-" if cell is None else f"{cell:.3f}") for cell in row]
                 for row in rows]
    header = ["layer", "configuration"] + columns
    sizes = [max(len(str(line[index])) for line in [header] + formatted) for index in range(len(header))]
    if args.rst:
        rule = "  ".join("=" * size for size in sizes)
        print(rule)
        print("  ".join(str(cell).ljust(size) for cell, size in zip(header, sizes)).rstrip())
        print(rule)
        for line in formatted:
            # A cell that begins with spaces would break the simple table
            print("  ".join(str(cell).strip().ljust(size) for cell, size in zip(line, sizes)).rstrip())
        print(rule)
    else:
        print("  ".join(str(cell).ljust(size) for cell, size in zip(header, sizes)).rstrip())
        for line in formatted:
            print("  ".join(str(cell).ljust(size) for cell, size in zip(line, sizes)).rstrip())
    print(f"  min/lo = kit min / (flow x {args.min_scale:g}), max/hi = kit max / (flow x {args.max_scale:g})")
    for name, layer in grounded:
        print(f"  The {name} Metal{layer} table holds no coupling at minimum spacing; the extractor grounds all of it.")
    print()
    print("Kit nom coupling over magic's own sidewall figure at minimum spacing:",
          ", ".join(f"Metal{layer} {magic_ratios[layer]:.2f}" for layer in LAYERS))
    print("Stack check (ITF against the process specification):")
    for layer in LAYERS:
        line = f"  Metal{layer}: thickness {stack[layer]['thickness']:g} um (spec {SPEC_METAL_THICKNESS[layer]:g})," \
               f" ER {stack[layer]['permittivity']:g}"
        if layer > 1:
            gap = stack[layer - 1]["gap_above"]
            area = EPSILON0 * stack[layer]["permittivity"] * 1000 / gap
            line += f", gap to Metal{layer - 1} {gap:.3f} um (spec {SPEC_ILD_BELOW[layer]:g}), " \
                    f"area {area:.1f} aF/um2 (spec {SPEC_AREA_STACKED:g})"
        print(line)
    if set_rc:
        print("set_layer_rc before extraction, fF/um:",
              ", ".join(f"Metal{layer} {set_rc[layer]:.3f}" for layer in LAYERS if layer in set_rc))
except InputError as error:
    sys.exit(f"wire_capacitance: {error}")
