#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_deck.py    Strict antenna deck edits and report reader
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# The copy must carry every edit, or it is the kit's own deck, which counts a
# driver or diode on every layer once any metal joins it.
DECK_EDITS = [
    ('"d" => diode, var =>', "diode region in each layer's ratio"),
    ("area(d) > 0.16 ? 0 : area(#{var}) / area", "ratio cleared only where the layer joins a diode"),
    ("put('has_diode', 0)", "no net taken as protected as a whole"),
]


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def check_deck(path):
    text = open(path).read()
    for edit, purpose in DECK_EDITS:
        if edit not in text:
            fail(f"{path} lacks the edit for the {purpose} ({edit})")
    if re.search(r"^\s*script_dir = File", text, re.M):
        fail(f"{path} still finds its rule files beside itself")
    print(f"deck {path}: {len(DECK_EDITS)} edits present")


def read_value(text):
    match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
    if match:
        return match.group(1), float(match.group(2))
    match = re.fullmatch(r"polygon: \((.*)\)", text)
    if match:
        points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
        return "polygon", points
    return None, None


def read_report(path, limit):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")

    categories = {element.findtext("name") for element in root.iter("category")}
    expected = {"Ant.a", "Ant.c"} | {f"Ant.b_{metal}" for metal in METAL_SUMS} | {f"Ant.d_{via}" for via in VIAS}
    missing = sorted(expected - categories)
    if missing:
        fail(f"{path} has no category {', '.join(missing)}: the deck did not run to its end")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no item list")

    # Each gate is listed once for every metal step at which its cumulative
    # ratio is at the limit or over it. The first such step is reported.
    gates = {}
    others = []
    for item in items.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        for element in item.iter("value"):
            key, value = read_value(element.text or "")
            if key is None:
                fail(f"{path}: unread value '{element.text}' in {category}")
            values[key] = value
        if "polygon" not in values:
            fail(f"{path}: an item of {category} has no polygon")
        xs = [point[0] for point in values["polygon"]]
        ys = [point[1] for point in values["polygon"]]
        place = (round(min(xs), 3), round(min(ys), 3))
        if category.startswith("Ant.b_"):
            metal = category[len("Ant.b_"):]
            if metal not in METAL_SUMS or METAL_SUMS[metal] not in values:
                fail(f"{path}: item of {category} without its cumulative ratio")
            ratio = values[METAL_SUMS[metal]]
            worst = gates.get(place)
            if worst is None or ratio > worst[1]:
                gates[place] = (metal, ratio)
        else:
            others.append((category, place))

    over = sorted((ratio, metal, place) for place, (metal, ratio) in gates.items() if ratio > limit)
    standing = sorted((ratio, metal, place) for place, (metal, ratio) in gates.items() if ratio <= limit)
    for ratio, metal, place in reversed(over):
        print(f"over {limit:g}: gate at {place[0]:.3f} {place[1]:.3f} um, ratio {ratio:.0f} on {metal}")
    for ratio, metal, place in reversed(standing):
        print(f"stands: gate at {place[0]:.3f} {place[1]:.3f} um, ratio {ratio:.0f} on {metal}")
    for category, place in others:
        print(f"{category}: at {place[0]:.3f} {place[1]:.3f} um")
    summary = (f"{len(over)} gates over {limit:g}, {len(standing)} from the limit to {limit:g}, "
               f"{len(others)} other items")
    if over or others:
        fail(summary)
    print(f"ANTENNA PASS: {summary}")


def main():
    parser = argparse.ArgumentParser(description="Strict antenna deck edits and report reader")
    parser.add_argument("--check-deck", help="the edited copy of the kit's antenna deck")
    parser.add_argument("--report", help="the report database that the edited deck wrote")
    parser.add_argument("--limit", type=float, default=220.0, help="largest cumulative metal ratio that may stand")
    args = parser.parse_args()
    if not args.check_deck and not args.report:
        parser.error("give --check-deck or --report")
    if args.check_deck:
        check_deck(args.check_deck)
    if args.report:
        read_report(args.report, args.limit)


if __name__ == "__main__":
    main()
