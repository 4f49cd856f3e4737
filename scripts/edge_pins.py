# Facing M1 pins of abutting cells

import collections
import sys

import odb
from openroad import Design, Tech

# Read the database and the widest gap to report, in nm
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
limit = int(sys.argv[2]) if len(sys.argv) > 2 else 34
print(f"edge_pins: reading {sys.argv[1]}")

# Place the M1 signal pin shapes of a cell on the die. Rows hold R0 and MX
# cells only, but the mirrored orientations are handled as well.
def pin_boxes(inst):
    xl, yl = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    boxes = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "M1":
                    continue
                x0, x1 = (width - box.xMax(), width - box.xMin()) if flip_x else (box.xMin(), box.xMax())
                y0, y1 = (height - box.yMax(), height - box.yMin()) if flip_y else (box.yMin(), box.yMax())
                boxes.append((mterm.getName(), odb.Rect(xl + x0, yl + y0, xl + x1, yl + y1)))
    return boxes

# Group standard cells by row
rows = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    box = inst.getBBox()
    rows[box.yMin()].append((box.xMin(), box.xMax(), inst))

# Find the closest facing pins of each abutting pair that overlap in y
pairs = collections.Counter()
examples = {}
for y, cells in rows.items():
    cells.sort(key=lambda cell: cell[0])
    for left, right in zip(cells, cells[1:]):
        if left[1] != right[0]:
            continue
        edge = left[1]
        best = None
        for left_pin, left_rect in pin_boxes(left[2]):
            for right_pin, right_rect in pin_boxes(right[2]):
                if left_rect.yMax() <= right_rect.yMin() or right_rect.yMax() <= left_rect.yMin():
                    continue
                gap = right_rect.xMin() - left_rect.xMax()
                if best is None or gap < best[0]:
                    best = (gap, left_pin, right_pin)
        if best is None or best[0] > limit:
            continue
        key = (left[2].getMaster().getName().split("_ASAP7")[0], best[1],
               right[2].getMaster().getName().split("_ASAP7")[0], best[2], best[0])
        pairs[key] += 1
        examples.setdefault(key, (left[2].getName(), right[2].getName(), edge / 1000.0, y / 1000.0))

# Report pairs by gap and by masters and pins
print(f"edge_pins: {sum(pairs.values())} abutting pairs with facing M1 pins {limit} nm apart or closer")
for key, count in sorted(pairs.items(), key=lambda item: (item[0][4], -item[1])):
    left_master, left_pin, right_master, right_pin, gap = key
    example = examples[key]
    print(f"edge_pins: {gap:3d} nm  {count:5d}  {left_master}/{left_pin} | {right_master}/{right_pin}  e.g. {example[0]} {example[1]} at {example[2]:.3f} {example[3]:.3f}")
