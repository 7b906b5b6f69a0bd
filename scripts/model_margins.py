#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_margins.py    Port margins of a timing model against flat timing
# -----------------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

CHECK_TYPES = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class MarginError(Exception):
    pass


# -----------------------------------------------------------------------------
# Port figures
# -----------------------------------------------------------------------------

def read_rows(path, columns):
    if not path.is_file():
        raise MarginError(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        raise MarginError(f"{path}: the header is not {' '.join(columns)}")
    rows = {}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "end":
            if len(fields) != 2 or fields[1] != str(len(rows)):
                raise MarginError(f"{path}:{number}: the end line does not count {len(rows)} ports")
            ended = True
            continue
        if ended or len(fields) < len(columns):
            raise MarginError(f"{path}:{number}: unparsed line: {line}")
        rows[fields[0]] = dict(zip(columns, fields))
    if not ended:
        raise MarginError(f"{path}: no end line, so the file is incomplete")
    return rows


def figure(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise MarginError(f"{where}: {text!r} is not a number") from None


def rounded_up(value):
    return math.ceil(round(value * 1000, 6)) / 1000


# A port's margin is the amount by which the model reads better than flat,
# plus the guard, in whole ps. A port that already reads worse by the guard
# or more keeps its model as written.
def port_margins(model_rows, flat_rows, guard):
    margins = {}
    for port, model in model_rows.items():
        if port not in flat_rows:
            raise MarginError(f"{port} is in the model's read-back but not in the flat timing")
        flat = flat_rows[port]
        entry = {"group": model["group"], "direction": flat["direction"]}
        for check in ("setup", "hold"):
            model_slack = figure(model[check], f"model {port} {check}")
            flat_slack = figure(flat[check], f"flat {port} {check}")
            if model_slack is None or flat_slack is None:
                raise MarginError(f"{port} has no {check} path in the "
                                  f"{'model' if model_slack is None else 'flat timing'}")
            entry[check] = max(0.0, rounded_up(model_slack - flat_slack + guard))
            entry[f"model_{check}"] = model_slack
            entry[f"flat_{check}"] = flat_slack
        margins[port] = entry
    return margins


# -----------------------------------------------------------------------------
# Liberty groups
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, header):
        self.header = header
        self.items = []
        self.closing = None

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.closing

    def groups(self, name):
        return [item for item in self.items if isinstance(item, Group) and item.name() == name]

    def name(self):
        return self.header.strip().split("(")[0]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"^\s*{key}\s*:\s*\"?([^\";]*)\"?\s*;\s*$", item)
                if match:
                    return match.group(1)
        return None


def parse_liberty(text, path):
    root = Group("")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                raise MarginError(f"{path}:{number}: unmatched closing brace")
            stack.pop().closing = line
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise MarginError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def shift_values(group, names, amount, where):
    shifted = 0
    for table in group.items:
        if not isinstance(table, Group) or table.name() not in names:
            continue
        for index, line in enumerate(table.items):
            if not isinstance(line, str):
                continue
            match = VALUES.match(line)
            if not match:
                continue
            numbers = [float(value) + amount for value in match.group(2).split(",")]
            table.items[index] = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)
            shifted += 1
    if not shifted:
        raise MarginError(f"{where}: no {' or '.join(names)} values to shift")


def pins_of(root):
    pins = {}

    def visit(group):
        for item in group.items:
            if isinstance(item, Group):
                match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{\s*$', item.header)
                if match:
                    pins[match.group(1)] = item
                else:
                    visit(item)
    visit(root)
    return pins


# Setup and hold margins raise the check values of an input in both models.
# An output's one clock-to-output arc serves both checks, so the late model's
# arc is raised by the setup margin and the early model's arc is lowered by
# the hold margin over the early derate, which the chip applies to it.
def apply_margins(root, margins, role, early_derate, path):
    pins = pins_of(root)
    for port, entry in margins.items():
        if entry["setup"] == 0 and entry["hold"] == 0:
            continue
        if port not in pins:
            raise MarginError(f"{path}: no pin {port}")
        pin = pins[port]
        found = {"setup": 0, "hold": 0, "output": 0}
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            where = f"{path}: {port} {kind}"
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                found[check] += 1
                if entry[check]:
                    shift_values(timing, ("rise_constraint", "fall_constraint"), entry[check], where)
            elif kind in OUTPUT_TYPES:
                found["output"] += 1
                if role == "late" and entry["setup"]:
                    shift_values(timing, ("cell_rise", "cell_fall"), entry["setup"], where)
                if role == "early" and entry["hold"]:
                    shift_values(timing, ("cell_rise", "cell_fall"), -math.ceil(entry["hold"] / early_derate * 1e5) / 1e5,
                                 where)
            elif kind not in TREE_TYPES:
                raise MarginError(f"{where}: a margin can't be carried on this arc")
        if entry["direction"] == "input":
            for check in ("setup", "hold"):
                if entry[check] and not found[check]:
                    raise MarginError(f"{path}: {port} has a {check} margin but no {check} arc")
        elif not found["output"]:
            raise MarginError(f"{path}: {port} has a margin but no clock-to-output arc")


def early_cell_derate(sdc):
    if not sdc.is_file():
        raise MarginError(f"missing file {sdc}")
    found = re.findall(r"^set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s*$", sdc.read_text(), re.M)
    if len(found) != 1:
        raise MarginError(f"{sdc}: {len(found)} early cell derates, not one")
    return float(found[0])


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

COLUMNS = ["corner", "port", "group", "direction", "setup_margin_ns", "hold_margin_ns",
           "written_setup_ns", "flat_setup_ns", "written_hold_ns", "flat_hold_ns"]


def write_margins(path, corner, margins):
    lines = [",".join(COLUMNS)]
    for port in sorted(margins, key=lambda name: (margins[name]["group"], name)):
        entry = margins[port]
        lines.append(",".join([corner, port, entry["group"], entry["direction"],
                               f"{entry['setup']:.3f}", f"{entry['hold']:.3f}",
                               f"{entry['model_setup']:.3f}", f"{entry['flat_setup']:.3f}",
                               f"{entry['model_hold']:.3f}", f"{entry['flat_hold']:.3f}"]))
    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(path)


COMMENT = re.compile(r'^(\s*comment\s*:\s*)"[^"]*"(\s*;\s*)$')


def write_model(root, role, path):
    lines = [line for item in root.items for line in (item.lines() if isinstance(item, Group) else [item])]
    comments = [index for index, line in enumerate(lines) if COMMENT.match(line)]
    if len(comments) != 1:
        raise MarginError(f"{len(comments)} library comments, not one")
    match = COMMENT.match(lines[comments[0]])
    lines[comments[0]] = f'{match.group(1)}"{role} model, with margins against flat timing"{match.group(2)}'
    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, type=pathlib.Path, help="Liberty model as written")
    parser.add_argument("--model-ports", required=True, type=pathlib.Path, help="its read-back, per port")
    parser.add_argument("--flat-ports", required=True, type=pathlib.Path, help="flat timing of the layout, per port")
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="constraints that give the early derate")
    parser.add_argument("--guard", required=True, type=float, help="ns beyond the measured difference")
    parser.add_argument("--late", required=True, type=pathlib.Path, help="model for setup")
    parser.add_argument("--early", required=True, type=pathlib.Path, help="model for hold")
    parser.add_argument("--margins", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        model_rows = read_rows(arguments.model_ports, ["port", "group", "setup", "hold"])
        flat_rows = read_rows(arguments.flat_ports, ["port", "direction", "setup", "setup_far", "hold", "hold_far"])
        margins = port_margins(model_rows, flat_rows, arguments.guard)
        early_derate = early_cell_derate(arguments.sdc)
        if not arguments.model.is_file():
            raise MarginError(f"missing file {arguments.model}")
        text = arguments.model.read_text()
        for role, path in (("late", arguments.late), ("early", arguments.early)):
            root = parse_liberty(text, arguments.model)
            apply_margins(root, margins, role, early_derate, arguments.model)
            write_model(root, role, path)
    except MarginError as error:
        print(f"model_margins: {error}", file=sys.stderr)
        return 1
    write_margins(arguments.margins, arguments.corner, margins)

    raised = sum(1 for entry in margins.values() if entry["setup"] or entry["hold"])
    print(f"model_margins: {arguments.corner}: {raised} of {len(margins)} ports given margins, "
          f"written to {arguments.late} and {arguments.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
