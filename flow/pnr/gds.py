import re

import pya

# Run as: klayout -zz -r gds.py -rd tech=LYT -rd map=MAP -rd design=DEF -rd top=NAME
#   -rd lefs="..." -rd gds="..." -rd out=GDS
# LEF files are named with their full paths, so the vias do not depend on where the DEF lies.

technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.map_file = map  # noqa: F821
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    raise RuntimeError(f"no cell {top} in {design}")  # noqa: F821

# Every cell but the top and the DEF's vias comes from its own GDS. Emptied cells become
# ghost cells, which a read fills, while cells that are already filled keep their content:
# the standard cells inside a tile's GDS are then not added a second time.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():  # noqa: F821
    print(f"merging {path}")
    layout.read(path, merge)

# SRAM macros carry empty placeholder cells
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if (cell.is_empty() or cell.is_ghost_cell()) and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"cells without GDS: {' '.join(sorted(empty)[:20])}")

# Vias come from the DEF's VIAS section and from the technology LEF. A missing LEF
# drops them with a warning alone, so every via that the DEF names must have shapes.
vias = set()
section = None
placed = re.compile(r"\)\s+([A-Za-z_]\w*)")
with open(design) as file:  # noqa: F821
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "VIAS" and words[0] == "-":
            vias.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            vias.update(name for name in placed.findall(line) if name not in ("RECT", "MASK", "NEW", "VIRTUAL"))
lost = sorted(name for name in vias if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
print(f"{len(vias)} vias named in the DEF, {len(lost)} without shapes")
if lost:
    raise RuntimeError(f"vias without shapes: {' '.join(lost[:20])}")

save = pya.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out, save)  # noqa: F821
print(f"wrote {out}")  # noqa: F821
