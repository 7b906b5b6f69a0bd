# -----------------------------------------------------------------------------
# fill_patch.py    Release fill kept away from changed wires
# -----------------------------------------------------------------------------

# Run by klayout -b -r with -rd released (release GDS with fill), before and
# after (the unfilled GDS of the release and of the change), refilled (the
# change's GDS with the fill stage's full fill), old_guard, new_guard and
# output.

import time

import pya

FILLER = 22

# Drawn and via layers of the signal routing, as (layer, datatype)
ROUTING = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]

# Metal fill layers with their gap between tiles in um, as in the fill stage
METALS = {"Metal1": (8, 0.6), "Metal2": (10, 0.6), "Metal3": (30, 0.6), "Metal4": (50, 0.6),
          "Metal5": (67, 0.6), "TopMetal1": (126, 3.2), "TopMetal2": (134, 3.2)}

# Fill is redone within this distance of a changed wire or a changed guard
# shape, which covers the largest tile, the guard distance and the gap.
REACH_UM = 8.0

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def um(layout, value):
    return int(round(value / layout.dbu))


# Top-cell routing and the vias placed in it. Standard cells and macros are
# placed cells, which the change leaves where they were.
def routing(layout, key):
    top = layout.top_cell()
    region = pya.Region()
    index = layout.find_layer(*key)
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                           if cell.name.startswith("sg13g2_") or cell.name.startswith("RM_IHPSG13_")])
    region.insert(shapes)
    return region.merged()


def fill_of(layout, layer):
    region = pya.Region()
    index = layout.find_layer(layer, FILLER)
    if index is not None:
        region.insert(layout.top_cell().shapes(index))
    region.merged_semantics = False
    return region


def guard_boxes(layout, path):
    boxes = set()
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError("fill_patch.py: can't read '%s' in %s" % (line.strip(), path))
            boxes.add((fields[0], *[um(layout, float(value)) for value in fields[1:]]))
    return boxes


# -----------------------------------------------------------------------------
# Changed area
# -----------------------------------------------------------------------------

start = time.time()
before_layout = load(before)
after_layout = load(after)

changed = pya.Region()
for key in ROUTING:
    difference = routing(before_layout, key) ^ routing(after_layout, key)
    print("layer %d/%d: %d changed shapes" % (key[0], key[1], difference.count()))
    changed += difference

old_guards = guard_boxes(after_layout, old_guard)
new_guards = guard_boxes(after_layout, new_guard)
guard_changes = old_guards ^ new_guards
print("%d guard shapes of %d and %d differ" % (len(guard_changes), len(old_guards), len(new_guards)))
for name, x1, y1, x2, y2 in guard_changes:
    changed.insert(pya.Box(x1, y1, x2, y2))

if changed.is_empty():
    raise ValueError("fill_patch.py: the change has no routing shape that the release lacks")
redo = changed.merged().sized(um(after_layout, REACH_UM))
print("refill area %.0f um2 in %d polygons" % (redo.area() * after_layout.dbu ** 2, redo.merged().count()))

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Each metal keeps the release's tiles clear of the changed area, and takes
# the full fill's tiles inside it that keep the gap to those.
released_layout = load(released)
layout = load(refilled)
top = layout.top_cell()
for name, (layer, gap) in METALS.items():
    old = fill_of(released_layout, layer)
    new = fill_of(layout, layer)
    kept = old.not_interacting(redo)
    taken = new.interacting(redo).not_interacting(kept.sized(um(layout, gap) - 1))
    index = layout.layer(layer, FILLER)
    top.shapes(index).clear()
    top.shapes(index).insert(kept + taken)
    print("%-10s %8d tiles kept %6d dropped %6d new" % (name, kept.count(), old.count() - kept.count(), taken.count()))

# Device fill lies in the base layers, which the change leaves as released.
for layer in (1, 5):
    old = fill_of(released_layout, layer)
    new = fill_of(layout, layer)
    if (old ^ new).count() > 0:
        raise ValueError("fill_patch.py: the fill of layer %d differs from the release" % layer)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print("fill_patch.py: %s written in %.0f s" % (output, time.time() - start))
