#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py    Sign-off power by cell group and by unit
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--netlist", required=True, help="the signed-off block's Verilog netlist")
parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for pin directions")
parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Cell output pins
# -----------------------------------------------------------------------------

outputs = collections.defaultdict(set)
cell = None
pin = None
with open(args.liberty) as liberty:
    for line in liberty:
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
if not outputs:
    sys.exit("power_breakdown.py: no output pins read from the Liberty")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Each instance with its cell, output nets and input nets. Macro outputs are
# their read data buses.
text = open(args.netlist).read()
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
instances = {}
drivers = {}
for match in statement.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    outs = []
    ins = []
    for pin, net in connection.findall(body):
        if not net:
            continue
        net = net.strip().lstrip("\\")
        if pin in outputs.get(cell, ()) or re.match(r"[AB]_DOUT", pin):
            outs.append(net)
            drivers[net] = name
        else:
            ins.append(net)
    instances[name] = (cell, outs, ins)
if len(instances) < 1000:
    sys.exit(f"power_breakdown.py: only {len(instances)} instances read from {args.netlist}")

# -----------------------------------------------------------------------------
# Power table
# -----------------------------------------------------------------------------

rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
if not rows or "total_w" not in rows[0]:
    sys.exit(f"power_breakdown.py: {args.instances} holds no power table")
# Fill, tap and antenna cells are not written to the netlist. They may hold
# leakage only.
missing = [row for row in rows if row["instance"] not in instances]
missing_power = sum(float(row["total_w"]) for row in missing) * 1e3
if missing_power > 0.01:
    sys.exit(f"power_breakdown.py: {len(missing)} instances outside the netlist hold {missing_power:.3f} mW, "
             f"such as {missing[0]['instance']}")


def group_of(name, cell):
    if cell.startswith("RM_"):
        return "SRAMs"
    if re.match(r"sg13g2_(s?df|dl[lh])", cell):
        return "Flip-flops and latches"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "Clock gates"
    if cell.startswith("sg13g2_dlygate"):
        return "Delay cells"
    if name.startswith("clk"):
        return "Clock tree buffers"
    if cell.startswith("sg13g2_buf"):
        return "Data buffers"
    return "Combinational logic"


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# A cell takes the unit of its hierarchical name or of its output net. A
# cell without either takes the unit of the first named cell that it feeds,
# and a clock tree cell the unit that most of its sinks belong to.
def prefix(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    return ".".join(parts[:min(args.depth, len(parts) - 1)])


loads = collections.defaultdict(list)
for name, (cell, outs, ins) in instances.items():
    for net in ins:
        loads[net].append(name)

unit = {}
for name, (cell, outs, ins) in instances.items():
    found = prefix(name)
    for net in outs:
        found = found or prefix(net)
    if found:
        unit[name] = found

# Backward from every named cell through the unnamed logic that feeds it
queue = collections.deque(sorted(unit))
while queue:
    name = queue.popleft()
    for net in instances[name][2]:
        driver = drivers.get(net)
        if driver and driver not in unit and not instances[driver][0].startswith("RM_"):
            unit[driver] = unit[name]
            queue.append(driver)


def sink_units(name, seen):
    found = collections.Counter()
    for net in instances[name][1]:
        for load in loads[net]:
            if load in seen:
                continue
            seen.add(load)
            if load.startswith("clk") and not re.match(r"sg13g2_s?lgcp", instances[load][0]):
                found += sink_units(load, seen)
            elif load in unit:
                found[unit[load]] += 1
    return found


for name in sorted(instances):
    if name.startswith("clk") and instances[name][0].startswith("sg13g2_"):
        found = sink_units(name, set())
        if len(found) == 1 or (found and found.most_common(1)[0][1] > 0.9 * sum(found.values())):
            unit[name] = found.most_common(1)[0][0]
        else:
            unit[name] = "clock trunk (several units)"

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------

groups = collections.defaultdict(lambda: [0, 0.0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
total = 0.0
for row in rows:
    name = row["instance"]
    cell = row["cell"]
    power = float(row["total_w"]) * 1e3
    if power == 0.0:
        continue
    group = group_of(name, cell)
    groups[group][0] += 1
    groups[group][1] += power
    units[unit.get(name, "ports and unassigned")][group] += power
    total += power

order = ["SRAMs", "Flip-flops and latches", "Clock gates", "Clock tree buffers", "Delay cells",
         "Data buffers", "Combinational logic"]
short = {"SRAMs": "SRAM", "Flip-flops and latches": "Flops", "Clock gates": "Gates",
         "Clock tree buffers": "Tree", "Delay cells": "Delay", "Data buffers": "Buffers",
         "Combinational logic": "Logic"}

with open(args.output, "w") as out:
    out.write(f".. Generated by scripts/power_breakdown.py from {args.instances}\n\n")
    out.write("=========================  =========  ========  ======\n")
    out.write("Group                      Instances  mW        Share\n")
    out.write("=========================  =========  ========  ======\n")
    for group in order:
        count, power = groups[group]
        out.write(f"{group:<25}  {count:>9,}  {power:>8.2f}  {100 * power / total:>5.1f}%\n")
    out.write(f"{'Total':<25}  {sum(g[0] for g in groups.values()):>9,}  {total:>8.2f}  100.0%\n")
    out.write("=========================  =========  ========  ======\n\n")

    width = max(len(name) for name in units) + 2
    rule = "=" * width + "  " + "  ".join(["=" * 7] * (len(order) + 1))
    out.write(rule + "\n")
    out.write(f"{'Unit (mW)':<{width}}  " + "  ".join(f"{short[g]:<7}" for g in order) + "  Total\n")
    out.write(rule + "\n")
    for name in sorted(units, key=lambda key: -sum(units[key].values())):
        values = [units[name][group] for group in order]
        out.write(f"{name:<{width}}  " + "  ".join(f"{value:>7.2f}" for value in values)
                  + f"  {sum(values):>7.2f}\n")
    out.write(rule + "\n")

print(open(args.output).read())
