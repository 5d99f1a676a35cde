#!/usr/bin/env python3
"""Power of a routed layout by unit and by class, from a sign-off power report.

Reads the instance table of the power check (internal, switching and leakage power of every leaf cell), the layout's
netlist and the cells' LEF views. Registers and macros carry their unit in their names; every other cell is given the
unit that most of its loads belong to, following its output forward to named cells. The clock network is traced from
the clock ports through buffers, inverters and clock gates to the registers' and macros' clock pins; its cells are
given the unit of the registers that they clock.

Classes follow the power check's grouping: macro, clock network, sequential, combinational.

With the workload's activity (the power check's annotation), it also gives the share of register clock pins behind a
clock gate and the share of cycles that those pins see the clock.

Writes a reStructuredText excerpt, which names this script as its generator.
"""
import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ("clk", "ring_clk")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dll|dlh|sdfbb|dfrbpq|sdfrbpq)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
UNITS = {
    "u_fbf": "FBF, slicer and decision loop",
    "u_ff": "FFF",
    "u_ft": "feedthrough",
    "u_corr": "PN correlator",
    "u_fbuf": "frame buffer",
    "u_tc": "tail cancellation",
    "u_ctrl": "control",
    "u_ring": "configuration ring",
    "u_out": "output",
    "u_seed": "tap seeding",
    "u_rst_main": "reset",
    "u_rst_ring": "reset",
}


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF views."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Instances (cell, {pin: net}) of a flat structural Verilog netlist."""
    text = open(path).read()
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = {}
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--netlist", required=True, help="structural Verilog of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--activity", help="the power check's activity annotation (Tcl)")
    parser.add_argument("--figures", help="sign-off report.json, whose class totals the table is held to")
    parser.add_argument("--groups", type=int, default=0, help="list this many of the largest register groups")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    instances = read_netlist(args.netlist)
    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
    if not power:
        fail("the instance table is empty")
    missing = [name for name, (cell, *_) in power.items() if name not in instances and not cell.startswith("sg13g2_fill")]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # Loads of every net, and the driver of every net.
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no LEF view")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: from the clock ports through buffers, inverters and clock gates.
    clock_cells = set()
    clock_sinks = collections.defaultdict(set)   # clock cell -> registers and macros it clocks
    gated = set()                                # registers and macros behind a clock gate
    frontier = [(net, None, False) for net in CLOCK_PORTS]
    seen_nets = set()
    sinks = []
    while frontier:
        net, path_cell, behind_gate = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads[net]:
            cell = instances[name][0]
            if CLOCK_GATE.match(cell) and pin == "CLK" or PASS_CELLS.match(cell) and pin == "A":
                clock_cells.add(name)
                for out in outputs[cell]:
                    if out in instances[name][1]:
                        frontier.append((instances[name][1][out], name, behind_gate or bool(CLOCK_GATE.match(cell))))
            elif SEQUENTIAL.match(cell) and pin in ("CLK", "GATE", "GATE_N") or cell.startswith("RM_") and pin == "A_CLK":
                sinks.append((name, net))
                if behind_gate:
                    gated.add(name)
    # Each clock cell takes the unit of most of the registers below it.
    below = collections.defaultdict(collections.Counter)
    for sink, net in sinks:
        unit = unit_of(sink) or "(top)"
        node = driver.get(net)
        visited = set()
        while node and node not in visited:
            visited.add(node)
            below[node][unit] += 1
            cell, pins = instances[node]
            source = pins.get("A") if not CLOCK_GATE.match(cell) else pins.get("CLK")
            node = driver.get(source)

    # Other cells take the unit of most of their loads, followed forward.
    assigned = {}

    def assign(name, depth=0):
        if name in assigned:
            return assigned[name]
        own = unit_of(name)
        if own:
            assigned[name] = own
            return own
        if name in clock_cells:
            unit = below[name].most_common(1)[0][0] if below[name] else "(top)"
            assigned[name] = unit
            return unit
        assigned[name] = "(top)"   # guards against loops through unnamed cells
        votes = collections.Counter()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs[cell]:
                for load, _ in loads[net]:
                    if depth < 200:
                        votes[assign(load, depth + 1)] += 1
        if not votes:
            # A cell that drives only ports, or nothing, takes the unit of its inputs' drivers.
            for pin, net in pins.items():
                if pin not in outputs[cell] and net in driver:
                    votes[assign(driver[net], depth + 1)] += 1
        unit = votes.most_common(1)[0][0] if votes else "(top)"
        assigned[name] = unit
        return unit

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    kinds = collections.defaultdict(float)
    classes = collections.defaultdict(float)
    registers = collections.Counter()
    for name, (cell, internal, switching, leakage) in power.items():
        if cell.startswith("sg13g2_fill"):
            continue
        if cell.startswith("RM_"):
            klass = "macro"
        elif name in clock_cells:
            klass = "clock network"
        elif SEQUENTIAL.match(cell):
            klass = "sequential"
            registers[unit_of(name) or "(top)"] += 1
        else:
            klass = "combinational"
        unit = assign(name)
        total = internal + switching + leakage
        table[unit][klass] += total
        classes[klass] += total
        kinds["internal"] += internal
        kinds["switching"] += switching
        kinds["leakage"] += leakage

    total = sum(classes.values())
    checks = []
    if args.figures:
        import json
        figures = json.load(open(args.figures))["figures"]
        for key, klass in (("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                           ("clock_power_mw", "clock network"), ("macro_power_mw", "macro"), ("power_mw", None)):
            if key not in figures:
                fail(f"report has no {key}")
            mine = classes[klass] * 1e3 if klass else total * 1e3
            checks.append((key, figures[key], mine))
            if abs(mine - figures[key]) > 0.01 * max(1.0, figures[key]):
                fail(f"{key}: report {figures[key]:.2f} mW, this table {mine:.2f} mW")

    gate_lines = []
    if args.activity:
        rates = {}
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        for line in open(args.activity):
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
        if "clk" not in rates:
            fail("the activity has no rate for clk")
        flops = [name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell) and unit_of(name)]
        main_flops = [name for name in flops if name + ".CLK" in rates]
        if len(main_flops) != len(flops):
            fail(f"{len(flops) - len(main_flops)} registers have no clock pin rate")
        behind = [name for name in main_flops if name in gated]
        open_share = sum(rates[name + ".CLK"] for name in behind) / max(1, len(behind)) / rates["clk"]
        all_share = sum(min(1.0, rates[name + ".CLK"] / rates["clk"]) for name in main_flops) / len(main_flops)
        gate_count = sum(1 for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell))
        # Register groups: one register of an array or bus, over all its lanes and bits.
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in main_flops:
            group = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*$", "", name))
            entry = groups[group]
            entry[0] += 1
            entry[1] += sum(power[name][1:]) if name in power else 0.0
            entry[2] += rates[name + ".CLK"] / rates["clk"]
            entry[3] += rates.get(name + ".Q", 0.0) / rates["clk"] * 0.5
        largest = sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]
        gate_lines = [
            f"Registers: {len(main_flops):,}; behind a clock gate: {len(behind):,} "
            f"({100.0 * len(behind) / len(main_flops):.1f}%), through {gate_count} gates.",
            f"Cycles in which a gated register sees the clock: {100.0 * open_share:.1f}% on the workload; "
            f"over all registers (free ones at 100%): {100.0 * all_share:.1f}%.",
        ]

    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    columns = ["sequential", "clock network", "combinational", "macro"]
    with open(args.out, "w") as handle:
        handle.write(".. Generated by make power-table (scripts/power_breakdown.py) from the power check of a sign-off run; "
                     "do not edit.\n\n")
        handle.write(f"{args.title}\n{'-' * len(args.title)}\n\n")
        handle.write(f"Total {total * 1e3:.1f} mW: internal {kinds['internal'] * 1e3:.1f}, switching "
                     f"{kinds['switching'] * 1e3:.1f}, leakage {kinds['leakage'] * 1e3:.2f} mW. By class: "
                     + ", ".join(f"{klass} {classes[klass] * 1e3:.1f}" for klass in columns) + " mW.\n\n")
        for line in gate_lines:
            handle.write(line + "\n\n")
        header = ["unit", "registers"] + columns + ["total", "share"]
        rows = []
        for unit in order:
            values = [table[unit][klass] * 1e3 for klass in columns]
            name = f"{unit} ({UNITS[unit]})" if unit in UNITS else "top level (ports, ties, spares)"
            rows.append([name, f"{registers[unit]:,}"] + [f"{value:.2f}" for value in values]
                        + [f"{sum(values):.2f}", f"{100.0 * sum(values) / (total * 1e3):.1f}%"])
        rows.append(["total", f"{sum(registers.values()):,}"] + [f"{classes[klass] * 1e3:.2f}" for klass in columns]
                    + [f"{total * 1e3:.2f}", "100%"])
        widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        handle.write("Power in mW at the workload, by unit and class.\n\n")
        handle.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
        for row in rows:
            handle.write("  ".join(str(v).ljust(w) for v, w in zip(row, widths)) + "\n")
        handle.write(rule + "\n")
        if args.activity and args.groups:
            handle.write(f"\nThe {args.groups} register groups of most power (bits of all lanes together; clock: share of "
                         "cycles with a clock edge; data: share of cycles in which the output changes).\n\n")
            header = ["register group", "bits", "mW", "clock", "data"]
            rows = [[group, f"{entry[0]:,}", f"{entry[1] * 1e3:.2f}", f"{entry[2] / entry[0]:.2f}",
                     f"{entry[3] / entry[0]:.3f}"] for group, entry in largest]
            widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
            rule = "  ".join("=" * width for width in widths)
            handle.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
            for row in rows:
                handle.write("  ".join(str(v).ljust(w) for v, w in zip(row, widths)) + "\n")
            handle.write(rule + "\n")
        if checks:
            handle.write("\nClass totals held to the sign-off report within 1%: "
                         + ", ".join(f"{key} {report:.2f}/{mine:.2f}" for key, report, mine in checks) + ".\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
