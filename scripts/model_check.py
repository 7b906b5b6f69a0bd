#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_check.py    Timing models against flat timing, port by port
# -----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import sys

import port_table
from port_table import CORNERS, GROUPS, TableError

CHECKS = [("setup", "max"), ("hold", "min")]

# Sign-off and the tables give 1 ps, and the sessions agree to well within it.
AGREEMENT = 0.001


def read_ports(path, columns):
    if not path.is_file():
        raise TableError(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        raise TableError(f"{path}: the header is not {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "end":
            if len(fields) != 2 or fields[1] != str(len(rows)) or number != len(lines):
                raise TableError(f"{path}:{number}: the end line does not close {len(rows)} ports")
            return rows
        if len(fields) < len(columns):
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(columns, fields))
        for check, _ in CHECKS:
            row[check] = None if row[check] == "none" else port_table.number(row[check], f"{path}:{number}")
        rows[row["port"]] = row
    raise TableError(f"{path}: no end line, so the file is incomplete")


def read_csv(path, columns):
    if not path.is_file():
        raise TableError(f"missing file {path}")
    with open(path, newline="") as channel:
        reader = csv.DictReader(channel)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise TableError(f"{path}: the header lacks one of {', '.join(columns)}")
        return list(reader)


def read_references(path):
    references = {}
    for row in read_csv(path, ["clock", "pin", "early_ns", "late_ns"]):
        references[row["clock"]] = {"pin": row["pin"],
                                    "early": port_table.number(row["early_ns"], str(path)),
                                    "late": port_table.number(row["late_ns"], str(path))}
    return references


# Views written without margins have no listing, and their margins read as
# none. The comparison does not use the listing.
def read_margins(path):
    if not path.is_file():
        return None
    margins = {}
    for row in read_csv(path, ["corner", "port", "setup_margin_ns", "hold_margin_ns"]):
        margins[(row["corner"], row["port"])] = {"setup": port_table.number(row["setup_margin_ns"], str(path)),
                                                 "hold": port_table.number(row["hold_margin_ns"], str(path))}
    return margins


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(views, signoff, folder, margins):
    problems = []
    rows = []
    references = {}
    for corner in CORNERS:
        model = read_ports(folder / f"model_{corner}.tsv", ["port", "group", "setup", "hold"])
        flat = read_ports(folder / f"flat_{corner}.tsv", ["port", "direction", "setup", "setup_far", "hold", "hold_far"])

        # The read-back counts the port delays from the flat session's
        # reference registers, which must be sign-off's own.
        references[corner] = read_references(folder / f"reference_{corner}.csv")
        for clock, listed in signoff[corner]["clocks"].items():
            found = references[corner].get(clock)
            if found is None:
                raise TableError(f"no reference register of {clock} at the {corner} corner")
            mean = (found["early"] + found["late"]) / 2
            if found["pin"] != listed["register"] or abs(mean - listed["latency"]) > AGREEMENT:
                problems.append(f"{corner} {clock}: the reference is {found['pin']} at {mean:.3f} ns, and sign-off's "
                                f"is {listed['register']} at {listed['latency']:.3f} ns")

        for group, label, direction, patterns in GROUPS:
            members = sorted(port for port, row in model.items() if row["group"] == group)
            logged = views[corner]["groups"][group]
            if len(members) != logged["ports"]:
                raise TableError(f"group {group} has {len(members)} ports in the port file and "
                                 f"{logged['ports']} in the log at the {corner} corner")
            for port in members:
                if port not in flat:
                    raise TableError(f"{port} is missing from the flat timing at the {corner} corner")
                if flat[port]["direction"] != direction:
                    raise TableError(f"{port} is an {flat[port]['direction']} in the flat timing")
                for check, _ in CHECKS:
                    for source, figures in (("model", model), ("flat timing", flat)):
                        if figures[port][check] is None:
                            raise TableError(f"{port} has no {check} path in the {source} at the {corner} corner")

            figures = {}
            for check, side in CHECKS:
                worst_model = min(model[port][check] for port in members)
                if abs(worst_model - logged[check]) > AGREEMENT:
                    raise TableError(f"group {group} {check} is {logged[check]:.3f} ns in the log and "
                                     f"{worst_model:.3f} ns in the port file at the {corner} corner")

                # Every port, against its own flat figure
                better = {port: model[port][check] - flat[port][check] for port in members
                          if model[port][check] > flat[port][check]}
                if better:
                    port = max(better, key=better.get)
                    problems.append(f"{corner} {group} {check}: {len(better)} of {len(members)} ports read better "
                                    f"than flat, {port} by {better[port]:.3f} ns")

                # The session against sign-off's own listing. An output's
                # figure is its endpoint's, so the two must agree. An input's
                # listed figure can only lie above the true worst.
                worst_flat = min(flat[port][check] for port in members)
                listed = signoff[corner]["groups"][group][side]
                if (direction == "output" and abs(worst_flat - listed) > AGREEMENT
                        or worst_flat > listed + AGREEMENT):
                    problems.append(f"{corner} {group} {check}: flat timing gives {worst_flat:.3f} ns and "
                                    f"sign-off lists {listed:.3f} ns")
                if worst_model > min(worst_flat, listed):
                    problems.append(f"{corner} {group} {check}: the model's worst {worst_model:.3f} ns reads better "
                                    f"than flat {worst_flat:.3f} ns, sign-off {listed:.3f} ns")

                added = None
                if margins is not None:
                    found = [margins.get((corner, port), {}).get(check) for port in members]
                    if None in found:
                        raise TableError(f"group {group} has ports without a margin at the {corner} corner")
                    added = max(found)
                figures[check] = (worst_model, min(worst_flat, listed), added)
            rows.append((corner, group, label, len(members), figures))
    return rows, references, problems


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def clock_table(views, signoff, references):
    rows = []
    for clock in views[CORNERS[0]]["clocks"]:
        for corner in CORNERS:
            model = views[corner]["clocks"][clock]
            found = references[corner][clock]
            rows.append([clock, corner, f"{model['early']:.3f} to {model['late']:.3f}", f"{found['early']:.3f}",
                         f"{found['late']:.3f}", f"{signoff[corner]['clocks'][clock]['latency']:.3f}"])
    return port_table.table(["Clock", "Corner", "Tree arcs ns", "Early ns", "Late ns", "Sign-off ns"],
                            rows, [10, 6, 16, 9, 9, 11])


def group_table(rows, labels):
    lines = []
    for corner, group, label, ports, figures in rows:
        cells = [corner, label if labels else group, str(ports)]
        for check, _ in CHECKS:
            model, flat, added = figures[check]
            cells += [f"{model:.3f}", f"{flat:.3f}", "none" if added is None else f"{added:.3f}"]
        lines.append(cells)
    return port_table.table(["Corner", "Group", "Ports", "Model setup", "Flat setup", "Margin", "Model hold", "Flat hold",
                             "Margin"], lines, [6, 14, 5, 11, 10, 6, 10, 9, 6])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views-log", required=True, type=pathlib.Path, help="output of views_check.tcl")
    parser.add_argument("--ports", required=True, type=pathlib.Path, help="folder of the per-port figures")
    parser.add_argument("--margins", required=True, type=pathlib.Path, help="margin listing of the views")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off output of the block")
    parser.add_argument("--output", type=pathlib.Path, help="file for the tables of the integration notes")
    arguments = parser.parse_args()

    try:
        views = port_table.read_views_log(arguments.views_log)
        signoff = port_table.read_signoff(arguments.signoff, views)
        margins = read_margins(arguments.margins)
        rows, references, problems = compare(views, signoff, arguments.ports, margins)
    except TableError as error:
        print(f"MODEL FAIL: {error}")
        return 1

    if arguments.output:
        text = clock_table(views, signoff, references) + "\n" + group_table(rows, True)
        partial = arguments.output.with_name(arguments.output.name + ".partial")
        partial.write_text(text)
        partial.replace(arguments.output)
    else:
        print("Port groups against flat timing (func), worst slack and largest margin in ns")
        print(group_table(rows, False))
    if margins is None:
        print(f"MODEL NOTE: no margin listing at {arguments.margins}")

    for problem in problems:
        print(f"MODEL PROBLEM: {problem}")
    if problems:
        print(f"MODEL FAIL: {len(problems)} problems")
        return 1
    print(f"MODEL PASS: every port of {len(GROUPS)} groups reads no better than flat at {', '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
