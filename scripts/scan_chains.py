#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Judge a scan shift simulation against the netlist it ran on.")
parser.add_argument("netlist")
parser.add_argument("log")
parser.add_argument("--chains", type=int, default=12)
parser.add_argument("--flops", default="sg13g2_*df*", help="cell names of flip-flops, a glob")
parser.add_argument("--spread", type=float, default=0.10, help="largest spread of chain lengths over the shortest")
arguments = parser.parse_args()

# NETLIST
# A chain passes from SCD to Q of a scan flop and from D to Q of the lockup latch. Repair puts buffers, delay cells and
# inverter pairs between them.
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*([^()]*?)\s*\)")
stages = {}
buffers = {}
flops = 0
spare_cells = 0
spare_flops = 0
with open(arguments.netlist) as netlist:
    text = netlist.read()
for cell, name, connections in instance_pattern.findall(text):
    pins = dict(pin_pattern.findall(connections))
    # Spare cells have their inputs tied and belong to no chain.
    if name.lstrip("\\").startswith("spare_"):
        spare_cells += 1
        spare_flops += fnmatch.fnmatchcase(cell, arguments.flops)
        continue
    if fnmatch.fnmatchcase(cell, arguments.flops):
        flops += 1
        if "SCD" in pins and "Q" in pins:
            stages.setdefault(pins["SCD"], []).append((name, pins["Q"], 1))
    elif fnmatch.fnmatchcase(cell, "sg13g2_dl[hl]*") and "D" in pins and "Q" in pins:
        stages.setdefault(pins["D"], []).append((name, pins["Q"], 0))
    elif re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in pins and "X" in pins:
        buffers.setdefault(pins["A"], []).append((pins["X"], 0))
    elif fnmatch.fnmatchcase(cell, "sg13g2_inv_*") and "A" in pins and "Y" in pins:
        buffers.setdefault(pins["A"], []).append((pins["Y"], 1))


def next_stages(net, end):
    found = []
    reached = False
    nets = [(net, 0)]
    while nets:
        net, inverted = nets.pop()
        reached = reached or (net == end and not inverted)
        found.extend(stage for stage in stages.get(net, []) if not inverted)
        nets.extend((output, inverted ^ inverts) for output, inverts in buffers.get(net, []))
    return found, reached


traced = {}
members = {}
last = {}
for chain in range(arguments.chains):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    length = 0
    while length <= flops:
        found, reached = next_stages(net, end)
        if len(found) != 1:
            break
        name, net, counted = found[0]
        length += counted
        if counted:
            members[name] = members.get(name, 0) + 1
            last[chain] = name
    traced[chain] = length if reached and not found else None

# SIMULATION
shifted = {}
finished = False
with open(arguments.log) as log:
    for line in log:
        match = re.search(r"SCAN chain (\d+) length (\d+)", line)
        if match:
            shifted[int(match.group(1))] = int(match.group(2))
        if "$finish" in line:
            finished = True

# REPORT
failures = []
print(f"{'chain':>5}  {'traced':>6}  {'shifted':>7}")
for chain in range(arguments.chains):
    trace = traced[chain]
    shift = shifted.get(chain)
    print(f"{chain:>5}  {trace if trace is not None else 'open':>6}  {shift if shift is not None else 'none':>7}")
    if trace is None:
        failures.append(f"chain {chain} does not reach scan_out[{chain}] in the netlist")
    if shift is None:
        failures.append(f"chain {chain} did not carry the pattern")
    elif shift != trace:
        failures.append(f"chain {chain} shifted through {shift} flops, the netlist holds {trace}")
    if re.search(r"\.stage1\b", last.get(chain, "")):
        failures.append(f"chain {chain} ends on the first stage of a synchronizer ({last[chain]})")

total = sum(length for length in traced.values() if length)
print(f"{'total':>5}  {total:>6}  of {flops} flip-flops in the netlist")
print(f"spare cells left out: {spare_cells}, {spare_flops} of them flip-flops")
if flops == 0:
    failures.append(f"no cell of {arguments.flops} in {arguments.netlist}")
elif total != flops or len(members) != flops:
    failures.append(f"the chains hold {len(members)} different flip-flops, the netlist {flops}")

lengths = list(shifted.values())
if lengths:
    longest = max(lengths)
    shortest = min(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    print(f"balance: {shortest} to {longest} flops, spread {100 * spread:.1f}% (limit {100 * arguments.spread:.0f}%)")
    if spread > arguments.spread:
        failures.append(f"chain lengths spread by {100 * spread:.1f}%")
if not finished:
    failures.append("the simulation did not reach its end")

for failure in failures:
    print(f"FAIL {failure}")
print("SCAN SHIFT " + ("FAILED" if failures else "PASSED"))
sys.exit(1 if failures else 0)
