#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_table.py    Read-back tables of the models against sign-off
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

CORNERS = ["slow", "typ", "fast"]

# Log name, table label, direction and port patterns, as in views_check.tcl
GROUPS = [
    ("smp_* in",       "``smp_*`` in",    "input",  ["smp_*"]),
    ("dec_ready in",   "``dec_ready``",   "input",  ["dec_ready"]),
    ("dec_* out",      "``dec_*`` out",   "output", ["dec_valid", "dec_data[*]", "dec_last", "dec_err"]),
    ("ring_in_* in",   "``ring_in_*``",   "input",  ["ring_in_*"]),
    ("ring_out_* out", "``ring_out_*``",  "output", ["ring_out_*"]),
    ("scan_in in",     "``scan_in``",     "input",  ["scan_in[*]"]),
    ("scan_out out",   "``scan_out``",    "output", ["scan_out[*]"]),
]

NUMBER = r"-?\d+(?:\.\d+)?"


class TableError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise TableError(f"missing file {path}")
    return path.read_text().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: {text!r} is not a number") from None


def glob_pattern(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns]
    return re.compile("^(?:" + "|".join(parts) + ")$")


# -----------------------------------------------------------------------------
# Views check log
# -----------------------------------------------------------------------------

CORNER_LINE = re.compile(r"^Views (\S+), corner (\S+)$")
CLOCK_LINE = re.compile(rf"^  (\S+)\s+pin (\S+)\s+tree ({NUMBER}) to ({NUMBER}) ns, reference ({NUMBER}) ns$")
GROUP_HEADER = re.compile(r"^  Group\s+Ports\s+Setup ns\s+Port\s+Hold ns\s+Port\s*$")
GROUP_LINE = re.compile(rf"^  (.+?)\s+(\d+)\s+({NUMBER}|none)\s+(\S*)\s+({NUMBER}|none)\s+(\S*)\s*$")
RESULT_LINE = re.compile(r"^VIEWS (PASS|FAIL)\b.*?(?:at the (\S+) corner)?$")


def read_views_log(path):
    views = {}
    corner = None
    section = None

    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"

        match = CORNER_LINE.match(line)
        if match:
            corner = match.group(2)
            if corner in views:
                raise TableError(f"{where}: corner {corner} appears twice")
            views[corner] = {"clocks": {}, "groups": {}, "result": None}
            section = None
            continue

        if line == "Clock reference":
            section = "clocks"
            continue
        if line.startswith("Port groups ("):
            match = re.match(r"^Port groups \((\S+), (\S+)\)$", line)
            if not match or match.group(1) != corner or match.group(2) != "func":
                raise TableError(f"{where}: unparsed line: {line}")
            section = "groups"
            continue
        if not line.strip():
            section = None
            continue

        match = RESULT_LINE.match(line)
        if match and corner is not None:
            if match.group(1) == "PASS" and match.group(2) != corner:
                raise TableError(f"{where}: result of another corner: {line}")
            views[corner]["result"] = match.group(1)
            section = None
            continue

        if section == "clocks":
            match = CLOCK_LINE.match(line)
            if not match:
                raise TableError(f"{where}: unparsed line: {line}")
            clock, pin, early, late, reference = match.groups()
            early = number(early, where)
            late = number(late, where)
            midpoint = (early + late) / 2
            if abs(midpoint - number(reference, where)) > 0.0006:
                raise TableError(f"{where}: reference {reference} ns is not the midpoint of {early} and {late} ns")
            views[corner]["clocks"][clock] = {"pin": pin, "early": early, "late": late, "midpoint": midpoint}

        elif section == "groups":
            if GROUP_HEADER.match(line):
                continue
            match = GROUP_LINE.match(line)
            if not match:
                raise TableError(f"{where}: unparsed line: {line}")
            group, ports, setup, setup_port, hold, hold_port = match.groups()
            if "none" in (setup, hold):
                raise TableError(f"{where}: group {group} has no timed path at the {corner} corner")
            views[corner]["groups"][group] = {
                "ports": int(ports),
                "setup": number(setup, where), "setup_port": setup_port,
                "hold": number(hold, where), "hold_port": hold_port,
            }

    for corner in CORNERS:
        if corner not in views:
            raise TableError(f"{path}: no session of the {corner} corner")
        found = views[corner]
        if found["result"] != "PASS":
            raise TableError(f"{path}: the {corner} corner did not end in VIEWS PASS")
        if not found["clocks"]:
            raise TableError(f"{path}: no clock reference at the {corner} corner")
        for group, *_ in GROUPS:
            if group not in found["groups"]:
                raise TableError(f"{path}: group {group} is missing at the {corner} corner")
        unknown = set(found["groups"]) - {group for group, *_ in GROUPS}
        if unknown:
            raise TableError(f"{path}: unknown groups {sorted(unknown)} at the {corner} corner")
    return views


# -----------------------------------------------------------------------------
# Sign-off timing
# -----------------------------------------------------------------------------

def corner_folder(signoff, corner):
    timing = signoff / "timing" / "func"
    if not timing.is_dir():
        raise TableError(f"missing folder {timing}")
    found = [folder for folder in timing.iterdir() if folder.is_dir() and folder.name.startswith(corner + "_")]
    if len(found) != 1:
        raise TableError(f"{timing}: {len(found)} folders of the {corner} corner, not one")
    return found[0]


# The facts file lists the worst path at each endpoint with its startpoint.
# An output's figure is its own endpoint's. An input's path is missing where
# a worse path ends at the same register, so an input group's figure is the
# worst listed path that starts at one of its ports.
def read_facts(path):
    ports = {}
    clocks = {}
    references = {}
    slacks = []
    ended = False

    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]

        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise TableError(f"{where}: unparsed line: {line}")
            side, role, at_port, slack, endpoint, startpoint = fields[1:]
            slacks.append((side, number(slack, where), endpoint, startpoint))
        elif kind == "port":
            if len(fields) < 6:
                raise TableError(f"{where}: unparsed line: {line}")
            ports[fields[1]] = fields[2]
        elif kind == "clock":
            if len(fields) < 5:
                raise TableError(f"{where}: unparsed line: {line}")
            clocks[fields[1]] = fields[4:]
        elif kind == "reference":
            if len(fields) != 4:
                raise TableError(f"{where}: unparsed line: {line}")
            if fields[1] in references:
                raise TableError(f"{where}: a second reference of {fields[1]}")
            references[fields[1]] = (fields[2], number(fields[3], where))
        elif kind == "end":
            ended = True

    if not ended:
        raise TableError(f"{path}: no end line, so the file is incomplete")
    if not slacks:
        raise TableError(f"{path}: no slack lines")
    return {"ports": ports, "clocks": clocks, "references": references, "slacks": slacks}


PATH_START = re.compile(r"^Startpoint: ")
ARRIVAL_LINE = re.compile(r"^\s+-?\d+\.\d+\s+data arrival time$")
PORT_STEP = re.compile(rf"^.*?\s({NUMBER})\s+{NUMBER} \^ (\S+) \(in\)$")


# The clock port's step in a path is the delay of the SDC's driving cell,
# derated early or late. Launch is late for setup and early for hold. A path
# to an output port is captured at the output delay's reference pin, not at
# a register, and in the one such path that a sign-off report has listed
# (release 1.2, ring_out_data[7], setup at the slow corner) the timer gave
# that capture the late value. The capture side of such paths is not read.
PATH_END_OUTPUT = re.compile(r"^Endpoint: \S+ \(output port")


def read_drive(folder, sources):
    found = {}
    for report, launch, capture in (("setup.rpt", "late", "early"), ("hold.rpt", "early", "late")):
        path = folder / report
        side = None
        to_output = False
        for line_number, line in enumerate(read_lines(path), 1):
            if PATH_START.match(line):
                side = launch
                to_output = False
                continue
            if PATH_END_OUTPUT.match(line):
                to_output = True
                continue
            if ARRIVAL_LINE.match(line):
                side = None if to_output else capture
                continue
            match = PORT_STEP.match(line)
            if not match or match.group(2) not in sources or side is None:
                continue
            delay = float(match.group(1))
            key = (sources[match.group(2)], side)
            if key in found and abs(found[key] - delay) > 1e-9:
                raise TableError(f"{path}:{line_number}: {match.group(2)} drive {delay} ns differs from {found[key]} ns")
            found[key] = delay

    drive = {}
    for clock in set(sources.values()):
        for side in ("early", "late"):
            if (clock, side) not in found:
                raise TableError(f"{folder}: no {side} path from the port of {clock} in setup.rpt or hold.rpt")
        drive[clock] = (found[(clock, "early")] + found[(clock, "late")]) / 2
    return drive


def read_signoff(signoff, views):
    results = {}
    for corner in CORNERS:
        folder = corner_folder(signoff, corner)
        facts = read_facts(folder / "sta.tsv")

        # Reference registers
        sources = {}
        clocks = {}
        for clock, reference in views[corner]["clocks"].items():
            if clock not in facts["clocks"]:
                raise TableError(f"{folder}: sign-off has no clock {clock}")
            if reference["pin"] not in facts["clocks"][clock]:
                raise TableError(f"{folder}: {clock} has no source {reference['pin']}")
            if clock not in facts["references"]:
                raise TableError(f"{folder}: no reference register of {clock}")
            sources[reference["pin"]] = clock
            clocks[clock] = {"register": facts["references"][clock][0], "latency": facts["references"][clock][1]}
        for clock, drive in read_drive(folder, sources).items():
            clocks[clock]["drive"] = drive

        # Port groups
        groups = {}
        for group, label, direction, patterns in GROUPS:
            pattern = glob_pattern(patterns)
            members = {name for name, kind in facts["ports"].items() if pattern.match(name)}
            wrong = sorted(name for name in members if facts["ports"][name] != direction)
            if not members:
                raise TableError(f"{folder}: group {group} matches no port")
            if wrong:
                raise TableError(f"{folder}: group {group} holds ports that are no {direction}s: {wrong}")
            counted = views[corner]["groups"][group]["ports"]
            if len(members) != counted:
                raise TableError(f"{folder}: group {group} has {len(members)} ports, the views check counted {counted}")

            worst = {}
            for side, slack, endpoint, startpoint in facts["slacks"]:
                pin = endpoint if direction == "output" else startpoint
                if pin in members and (side not in worst or slack < worst[side]):
                    worst[side] = slack
            for side, word in (("max", "setup"), ("min", "hold")):
                if side not in worst:
                    raise TableError(f"{folder}: no {word} path of group {group} in sta.tsv")
            groups[group] = worst

        results[corner] = {"clocks": clocks, "groups": groups}
    return results


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(header, rows, widths):
    widths = [max(width, len(title), *(len(row[column]) for row in rows))
              for column, (title, width) in enumerate(zip(header, widths))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def build_tables(views, signoff):
    clock_rows = []
    clock_names = list(views[CORNERS[0]]["clocks"])
    for clock in clock_names:
        for corner in CORNERS:
            if clock not in views[corner]["clocks"]:
                raise TableError(f"clock {clock} is missing from the views check at the {corner} corner")
            model = views[corner]["clocks"][clock]
            flat = signoff[corner]["clocks"][clock]
            offset = flat["latency"] - flat["drive"] - model["midpoint"]
            clock_rows.append([clock, corner, f"{model['early']:.3f} to {model['late']:.3f}",
                               f"{model['midpoint']:.3f}", f"{flat['drive']:.3f}",
                               f"{flat['latency']:.3f}", f"{offset:.3f}"])

    group_rows = []
    for corner in CORNERS:
        for group, label, direction, patterns in GROUPS:
            model = views[corner]["groups"][group]
            flat = signoff[corner]["groups"][group]
            group_rows.append([corner, label, str(model["ports"]),
                               f"{model['setup']:.3f}", f"{flat['max']:.3f}",
                               f"{model['hold']:.3f}", f"{flat['min']:.3f}"])

    clock_table = table(["Clock", "Corner", "Tree arcs ns", "Midpoint ns", "Drive ns", "Sign-off ns", "Offset ns"],
                        clock_rows, [10, 6, 16, 12, 10, 12, 10])
    group_table = table(["Corner", "Group", "Ports", "Model setup", "Sign-off setup", "Model hold", "Sign-off hold"],
                        group_rows, [6, 14, 5, 11, 14, 10, 13])
    return clock_table + "\n" + group_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views-log", required=True, type=pathlib.Path, help="output of make views_check")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off output of the block")
    parser.add_argument("--output", type=pathlib.Path, help="file for the tables, else standard output")
    arguments = parser.parse_args()

    try:
        views = read_views_log(arguments.views_log)
        signoff = read_signoff(arguments.signoff, views)
        text = build_tables(views, signoff)
    except TableError as error:
        print(f"port_table: {error}", file=sys.stderr)
        return 1

    if arguments.output:
        partial = arguments.output.with_name(arguments.output.name + ".partial")
        partial.write_text(text)
        partial.replace(arguments.output)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
