import re
import sys

import pya

# Run as: klayout -zz -r handoff_read_gds.py -rd gds=GDS -rd lef=LEF -rd top=NAME

with open(lef) as file:  # noqa: F821
    text = file.read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
if size is None:
    raise RuntimeError(f"no SIZE in {lef}")  # noqa: F821
pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))

layout = pya.Layout()
layout.read(gds)  # noqa: F821
misses = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    raise RuntimeError(f"top cells {tops}, expected {top}")  # noqa: F821
cell = layout.cell(top)  # noqa: F821

# SRAM macros carry empty placeholder cells
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = sorted(
    layout.cell(index).name
    for index in cell.called_cells()
    if (layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()) and not allowed.fullmatch(layout.cell(index).name)
)
if empty:
    misses.append(f"{len(empty)} cells without shapes: {' '.join(empty[:20])}")

# the layout inside the abstract's outline
die = pya.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
box = cell.bbox()
if box.empty() or not die.contains(box.p1) or not die.contains(box.p2):
    misses.append(f"layout {box} outside the outline {die} (database units)")

# a label for every pin of the abstract
labels = set()
for layer in layout.layer_indexes():
    for shape in cell.shapes(layer).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = sorted(pins - labels)
if unlabelled:
    misses.append(f"{len(unlabelled)} pins without a label: {' '.join(unlabelled[:20])}")

print(f"{top}.gds: top cell {top}, {len(list(cell.called_cells()))} cells below it, layout {cell.dbbox()}, {len(pins & labels)} of {len(pins)} pins labelled")  # noqa: F821
for miss in misses:
    print(f"MISS {miss}")
if misses:
    sys.exit(1)
print("read back")
