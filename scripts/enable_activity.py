#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# enable_activity.py    Enable register and SRAM activity of the workload
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the copy to measure")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--rst", required=True, help="table file to write")
parser.add_argument("--title", default="Workload activity")
parser.add_argument("--rows", type=int, default=20)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

design_file = pathlib.Path(args.design).resolve()
design = json.loads(design_file.read_text())
root = pathlib.Path.cwd()
out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
top = design["top"]
kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
sram_models = kit / "sg13g2_sram/verilog"
period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def run(command, log, cwd=root):
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"enable_activity.py: {command[0]} failed, see {log}")


def located(path):
    path = pathlib.Path(path)
    return path if path.is_absolute() else root / path


# -----------------------------------------------------------------------------
# Kit cell stubs
# -----------------------------------------------------------------------------

stubs = ["(* blackbox *) module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE); endmodule"]
for name in design["macros"]:
    if not (sram_models / f"{name}.v").exists():
        sys.exit(f"enable_activity.py: no kit model for {name}")
    text = (sram_models / f"{name}.v").read_text()
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M)
    if not ports:
        sys.exit(f"enable_activity.py: no ports read for {name}")
    stubs.append(f"(* blackbox *) module {name}(" + ", ".join(f"{way} {width} {pin}" for way, width, pin in ports) + "); endmodule")
(out / "stubs.v").write_text("\n".join(stubs) + "\n")

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------

# Memories are mapped to flip-flops as synthesis maps them, so every array
# word is its own group.
sources = " ".join(str(located(path)) for path in design["files"])
(out / "groups.ys").write_text(
    f"read_slang --top {top} --single-unit --compat=vcs --timescale 1ns/1ps --ignore-assertions --ignore-timing "
    f"{sources} {out / 'stubs.v'}\n"
    f"hierarchy -top {top}\n"
    "proc\n"
    "flatten\n"
    "opt\n"
    "memory -nomap\n"
    "memory_map\n"
    "opt\n"
    f"write_json {out / 'groups.json'}\n")
run(["yosys", "-q", "-l", str(out / "groups.log"), "-s", str(out / "groups.ys")], out / "groups.run.log")

netlist = json.loads((out / "groups.json").read_text())
module = netlist["modules"][top]

names = {}
for net, entry in module["netnames"].items():
    hidden = net.startswith("$") or entry.get("hide_name")
    for index, bit in enumerate(entry["bits"]):
        if isinstance(bit, int) and (bit not in names or (names[bit][2] and not hidden)):
            names[bit] = (net, index, hidden)


def register_name(bit):
    net = names.get(bit, ("?", 0, True))[0]
    return re.sub(r"\s+", "", net)


groups = collections.OrderedDict()
free = collections.Counter()
sinks = collections.Counter()
for cell in module["cells"].values():
    if cell["type"] not in FLOPS:
        continue
    pins = cell["connections"]
    clock = pins["CLK"][0]
    width = len(pins["Q"])
    sinks[clock] += width
    if "EN" not in pins:
        free[register_name(clock)] += width
        continue
    polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
    key = (clock, pins["EN"][0], polarity)
    group = groups.setdefault(key, {"width": 0, "registers": collections.Counter(), "asynchronous": 0})
    group["width"] += width
    group["registers"][register_name(pins["Q"][0])] += width
    if cell["type"] in ("$adffe", "$aldffe", "$dffsre"):
        group["asynchronous"] += width

clock_bits = []
for key in groups:
    if key[0] not in clock_bits:
        clock_bits.append(key[0])

# -----------------------------------------------------------------------------
# SRAM ports
# -----------------------------------------------------------------------------

macros = []
for cell_name, cell in module["cells"].items():
    if cell["type"] in design["macros"]:
        pins = cell["connections"]
        if pins["A_CLK"][0] not in clock_bits:
            clock_bits.append(pins["A_CLK"][0])
        macros.append((re.sub(r"\.u_macro$", "", cell_name.lstrip("\\")), cell["type"], pins))
macros.sort()

gates = []
for cell_name, cell in module["cells"].items():
    if cell["type"] == "sg13g2_slgcp_1":
        pins = cell["connections"]
        if pins["CLK"][0] not in clock_bits:
            clock_bits.append(pins["CLK"][0])
        gates.append((re.sub(r"\.u_cell$", "", cell_name.lstrip("\\")), pins))
gates.sort(key=lambda gate: gate[0])

# -----------------------------------------------------------------------------
# Probed netlist
# -----------------------------------------------------------------------------

# The enables and the macro pins leave the flat module on extra output
# ports, which the testbench leaves unconnected.
probe = [key[1] for key in groups] + [pins["GATE"][0] for _, pins in gates]
macro_fields = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "B_MEN", "B_WEN", "B_ADDR", "B_DIN", "B_BM"]
macro_bits = []
for _, _, pins in macros:
    for field in macro_fields:
        macro_bits.extend(pins[field])
module["ports"]["activity_enable"] = {"direction": "output", "bits": probe}
module["ports"]["activity_clock"] = {"direction": "output", "bits": clock_bits}
module["ports"]["activity_macro"] = {"direction": "output", "bits": macro_bits}
(out / "probed.json").write_text(json.dumps(netlist))
(out / "probed.ys").write_text(f"read_json {out / 'probed.json'}\nbwmuxmap\nbmuxmap\ndemuxmap\nwrite_verilog -noattr {out / 'probed.v'}\n")
run(["yosys", "-q", "-s", str(out / "probed.ys")], out / "probed.log")

# -----------------------------------------------------------------------------
# Counters
# -----------------------------------------------------------------------------

lines = [
    "module activity_count (",
    f"  input logic [{len(clock_bits) - 1}:0] clock,",
    f"  input logic [{len(probe) - 1}:0] enable,",
    f"  input logic [{len(macro_bits) - 1}:0] macro",
    ");",
    "  real from_ns = 0.0;",
    "  real to_ns = 1.0e12;",
    "  string counts_file = \"\";",
    "  longint cycles = 0;",
    f"  longint loads [{len(probe)}];",
    f"  longint accesses [{len(macros)}][6];",
    "  initial begin",
    "    void'($value$plusargs(\"activity_from_ns=%f\", from_ns));",
    "    void'($value$plusargs(\"activity_to_ns=%f\", to_ns));",
    "    void'($value$plusargs(\"activity_counts=%s\", counts_file));",
    f"    for (int i = 0; i < {len(probe)}; i++) loads[i] = 0;",
    f"    for (int i = 0; i < {len(macros)}; i++) for (int j = 0; j < 6; j++) accesses[i][j] = 0;",
    "  end",
]
clk_index = clock_bits.index(next(bit for bit in clock_bits if register_name(bit) == "clk"))
lines.append(f"  always @(posedge clock[{clk_index}]) if ($realtime > from_ns && $realtime <= to_ns) cycles++;")
# A gate's enable counts in the cycles of its own input clock.
watched = [(key[0], index, key[2]) for index, key in enumerate(groups)]
watched += [(pins["CLK"][0], len(groups) + index, 1) for index, (_, pins) in enumerate(gates)]
for clock_index, clock in enumerate(clock_bits):
    members = [(index, polarity) for bit, index, polarity in watched if bit == clock]
    if not members:
        continue
    lines.append(f"  always @(posedge clock[{clock_index}]) if ($realtime > from_ns && $realtime <= to_ns) begin")
    for index, polarity in members:
        lines.append(f"    loads[{index}] += enable[{index}] == 1'b{polarity};")
    lines.append("  end")

# Access counts per macro: port A reads, port A writes, port B writes, reads
# of the word that the port read last with no write between, and writes of a
# value that the word already holds under its mask.
offset = 0
for index, (name, kind, pins) in enumerate(macros):
    fields = {}
    for field in macro_fields:
        width = len(pins[field])
        fields[field] = f"macro[{offset + width - 1}:{offset}]" if width > 1 else f"macro[{offset}]"
        offset += width
    words = 1 << len(pins["A_ADDR"])
    clock_index = clock_bits.index(pins["A_CLK"][0])
    lines += [
        f"  logic [31:0] shadow_{index} [{words}];",
        f"  logic [{words - 1}:0] known_{index} = '0;",
        f"  logic [{len(pins['A_ADDR']) - 1}:0] last_read_{index};",
        f"  logic held_{index} = 1'b0;",
        f"  always @(posedge clock[{clock_index}]) begin",
        f"    automatic logic read = {fields['A_MEN']} && {fields['A_REN']} && !{fields['A_WEN']};",
        f"    automatic logic write_a = {fields['A_MEN']} && {fields['A_WEN']};",
        f"    automatic logic write_b = {fields['B_MEN']} && {fields['B_WEN']};",
        "    if ($realtime > from_ns && $realtime <= to_ns) begin",
        f"      accesses[{index}][0] += read;",
        f"      accesses[{index}][1] += write_a;",
        f"      accesses[{index}][2] += write_b;",
        f"      accesses[{index}][3] += read && held_{index} && last_read_{index} == {fields['A_ADDR']};",
        f"      accesses[{index}][4] += write_a && known_{index}[{fields['A_ADDR']}] && ((shadow_{index}[{fields['A_ADDR']}] ^ {fields['A_DIN']}) & {fields['A_BM']}) == 0;",
        f"      accesses[{index}][5] += write_b && known_{index}[{fields['B_ADDR']}] && ((shadow_{index}[{fields['B_ADDR']}] ^ {fields['B_DIN']}) & {fields['B_BM']}) == 0;",
        "    end",
        "    if (read) begin",
        f"      held_{index} = 1'b1;",
        f"      last_read_{index} = {fields['A_ADDR']};",
        "    end",
        "    if (write_a) begin",
        f"      if ({fields['A_BM']} == '1) known_{index}[{fields['A_ADDR']}] = 1'b1;",
        f"      shadow_{index}[{fields['A_ADDR']}] = (shadow_{index}[{fields['A_ADDR']}] & ~{fields['A_BM']}) | ({fields['A_DIN']} & {fields['A_BM']});",
        f"      if (held_{index} && last_read_{index} == {fields['A_ADDR']}) held_{index} = 1'b0;",
        "    end",
        "    if (write_b) begin",
        f"      if ({fields['B_BM']} == '1) known_{index}[{fields['B_ADDR']}] = 1'b1;",
        f"      shadow_{index}[{fields['B_ADDR']}] = (shadow_{index}[{fields['B_ADDR']}] & ~{fields['B_BM']}) | ({fields['B_DIN']} & {fields['B_BM']});",
        f"      if (held_{index} && last_read_{index} == {fields['B_ADDR']}) held_{index} = 1'b0;",
        "    end",
        "  end",
    ]

lines += [
    "  final begin",
    "    automatic int file = $fopen(counts_file, \"w\");",
    "    $fdisplay(file, \"cycles %0d\", cycles);",
    f"    for (int i = 0; i < {len(probe)}; i++) $fdisplay(file, \"group %0d %0d\", i, loads[i]);",
    f"    for (int i = 0; i < {len(macros)}; i++) $fdisplay(file, \"macro %0d %0d %0d %0d %0d %0d %0d\", i, "
    "accesses[i][0], accesses[i][1], accesses[i][2], accesses[i][3], accesses[i][4], accesses[i][5]);",
    "    $fclose(file);",
    "  end",
    "endmodule",
    f"bind {top} activity_count u_activity_count (.clock(activity_clock), .enable(activity_enable), .macro(activity_macro));",
]
(out / "count.sv").write_text("\n".join(lines) + "\n")

# Functional model of the clock gate, a latch that is open while the clock
# is low
(out / "cells.sv").write_text(
    "module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);\n"
    "  logic open;\n"
    "  always_latch if (!CLK) open = GATE | SCE;\n"
    "  assign GCLK = CLK & open;\n"
    "endmodule\n")

# -----------------------------------------------------------------------------
# Workload simulation
# -----------------------------------------------------------------------------

models = [sram_models / f"{name}.v" for name in design["macros"]] + [sram_models / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
bench = [located(path) for path in design["bench"]["files"]]
command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
           "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(out / "obj"),
           "--binary", "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
           "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", f"-I{bench[0].parent}",
           *map(str, models), str(out / "cells.sv"), str(out / "probed.v"), str(out / "count.sv"), *map(str, bench)]
run(command, out / "build.log")


def simulate(name, extra):
    log = out / f"{name}.log"
    run([str(out / "obj" / "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns}",
         f"+activity_counts={out / (name + '.counts')}", *extra], log)
    text = log.read_text()
    if "BENCH PASS" not in text:
        sys.exit(f"enable_activity.py: workload run did not pass, see {log}")
    return text, (out / (name + ".counts")).read_text()


# The first run finds the overlap window and the second counts inside it.
text, _ = simulate("window", [])
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
for figure in ("overlap_start_ns", "overlap_end_ns", "decode_cycles", "transform_cycles"):
    if figure not in figures:
        sys.exit(f"enable_activity.py: workload printed no {figure}")
start_ns, end_ns = float(figures["overlap_start_ns"]), float(figures["overlap_end_ns"])
_, counts = simulate("counts", [f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}"])

cycles = int(re.search(r"^cycles (\d+)", counts, re.M).group(1))
loads = {int(index): int(value) for index, value in re.findall(r"^group (\d+) (\d+)", counts, re.M)}
accesses = {int(found[0]): list(map(int, found[1:])) for found in re.findall(r"^macro (\d+)" + r" (\d+)" * 6, counts, re.M)}
if cycles == 0 or len(loads) != len(probe) or len(accesses) != len(macros):
    sys.exit("enable_activity.py: counts incomplete")

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------


def unit_of(registers):
    paths = [name.split(".")[:-1] for name in registers]
    common = []
    for parts in zip(*paths):
        if len(set(re.sub(r"\[\d+\]", "", part) for part in parts)) != 1:
            break
        common.append(parts[0] if len(set(parts)) == 1 else re.sub(r"\[\d+\]", "[*]", parts[0]))
    return ".".join(common) or top


def label_of(registers):
    short = sorted({re.sub(r"^.*\.", "", name) for name in registers})
    return ", ".join(short)


rows = []
for index, (key, group) in enumerate(groups.items()):
    rate = loads[index] / cycles
    rows.append({
        "group": label_of(group["registers"]),
        "unit": unit_of(group["registers"]),
        "clock": register_name(key[0]),
        "enable": register_name(key[1]),
        "width": group["width"],
        "asynchronous": group["asynchronous"],
        "rate": rate,
        "idle": group["width"] * (1.0 - rate),
        "registers": dict(group["registers"]),
    })
rows.sort(key=lambda row: -row["idle"])

gate_rows = []
for index, (name, pins) in enumerate(gates):
    gate_rows.append({"gate": name, "clock": register_name(pins["CLK"][0]), "flip_flops": sinks[pins["GCLK"][0]],
                      "rate": loads[len(groups) + index] / cycles})

sram_rows = []
for index, (name, kind, pins) in enumerate(macros):
    reads, writes_a, writes_b, repeated, same_a, same_b = accesses[index]
    sram_rows.append({"macro": name, "kind": kind, "reads": reads, "writes_a": writes_a, "writes_b": writes_b,
                      "repeated_reads": repeated, "unchanged_writes": same_a + same_b})

summary = {"design": str(design_file), "cycles": cycles, "overlap_start_ns": start_ns, "overlap_end_ns": end_ns,
           "decode_cycles": int(figures["decode_cycles"]), "transform_cycles": int(figures["transform_cycles"]),
           "free_running": dict(free), "groups": rows, "gates": gate_rows, "srams": sram_rows}
(out / "activity.json").write_text(json.dumps(summary, indent=2) + "\n")


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


title = args.title
text = [".. Generated by scripts/enable_activity.py, do not edit", "", title, "=" * len(title), ""]
text += [f"The workload's overlap window runs from {start_ns:.0f} to {end_ns:.0f} ns, which is {cycles} cycles of clk.",
         f"The largest enable register groups by idle flip-flops (width times one minus the load rate) are listed below.", ""]
text += table(["Group", "Unit", "Clock", "Width", "Load rate"],
              [[row["group"], row["unit"], row["clock"], row["width"], f"{row['rate']:.4f}"] for row in rows[:args.rows]])
text += ["", "Every clock gate is listed below with the flip-flops on its output and the fraction of clk cycles in which it is open.", ""]
text += table(["Gate", "Input clock", "Flip-flops", "Open rate"],
              [[row["gate"], row["clock"], row["flip_flops"], f"{row['rate']:.4f}"] for row in gate_rows])
text += ["", "The SRAM accesses of the same window are counted per macro at the kit macro's pins.", ""]
text += table(["Macro", "Port A reads", "Port A writes", "Port B writes", "Repeated reads", "Unchanged writes"],
              [[row["macro"], row["reads"], row["writes_a"], row["writes_b"], row["repeated_reads"], row["unchanged_writes"]]
               for row in sram_rows])
pathlib.Path(args.rst).write_text("\n".join(text) + "\n")
print(f"enable_activity.py: {len(groups)} groups, {len(gates)} gates, {len(macros)} macros, {cycles} cycles, written {args.rst}")
