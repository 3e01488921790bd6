# ==============================================================================
# views_gds_check.py   Layout stream read back in KLayout
# ==============================================================================

import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: views_gds_check.py GDS TOP_CELL DEF [SUBCELL ...]")
gds, top_name, def_file = sys.argv[1:4]
subcells = sys.argv[4:]

# Outline from the routed DEF
units = None
with open(def_file) as channel:
    for line in channel:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            break
if units is None or not match:
    fail(f"no DIEAREA in {def_file}")
die = ((x1 - x0) / units, (y1 - y0) / units)

layout = kdb.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds}: {error}")

# One top cell, of the level's name and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, not [{top_name}]")
top = layout.cell(top_name)
box = top.dbbox()
size = (box.width(), box.height())
if abs(size[0] - die[0]) > 0.01 or abs(size[1] - die[1]) > 0.01:
    fail(f"layout {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

# An empty cell placed by the DEF is a master whose layout was not merged.
# Deeper empty cells are the SRAMs' own.
used = set(top.called_cells())
placed = set(top.each_child_cell())
empty = [layout.cell(index).name for index in placed if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} empty cells, first {sorted(empty)[:3]}")
names = {layout.cell(index).name for index in used}
for name in subcells:
    if name not in names:
        fail(f"{top_name} does not hold cell {name}")

layers = sum(1 for layer in layout.layer_indexes() if not top.begin_shapes_rec(layer).at_end())
shapes = 0
for index in used | {top.cell_index()}:
    cell = layout.cell(index)
    for layer in layout.layer_indexes():
        shapes += cell.shapes(layer).size()
if not shapes:
    fail(f"{gds} holds no shapes")

print(f"GDS {gds.split('/')[-1]}: {top_name}, {size[0]:.3f} x {size[1]:.3f} um, "
      f"{len(placed)} masters placed, {len(used)} cells below it, {layers} layers, {shapes} shapes in cell definitions")
print(f"PASS {top_name} layout read back in KLayout")
