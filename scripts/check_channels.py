# run by openroad -python
import os
import sys

import odb

channel_limit_um = 20.0
aspect_target = 2.3
# The die is sized for exactly 2.3 and then rounded to the row and site grid, which moves
# the ratio by less than 0.01; 0.05 allows that rounding and catches any other outline.
aspect_tolerance = 0.05
path = os.environ.get("TOP_DB", "")
if not os.path.exists(path):
    print(f"database {path!r} is missing")
    print("FAIL")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
misses = 0

die = block.getDieArea()
aspect = die.dx() / die.dy()
verdict = "ok" if abs(aspect - aspect_target) <= aspect_tolerance else "MISS"
misses += verdict == "MISS"
print(f"{verdict:5s} die {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, aspect {aspect:.3f}, target {aspect_target} +- {aspect_tolerance}")

tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "ksf_tile"), key=lambda i: i.getBBox().xMin())
if len(tiles) != 4:
    print(f"MISS  {len(tiles)} tiles found, 4 expected")
    misses += 1
cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
for west, east in zip(tiles, tiles[1:]):
    left = west.getBBox()
    right = east.getBBox()
    width = (right.xMin() - left.xMax()) / micron
    bottom = max(left.yMin(), right.yMin())
    top = min(left.yMax(), right.yMax())
    inside = [c.getName() for c in cells
              if c.getBBox().xMax() > left.xMax() and c.getBBox().xMin() < right.xMin()
              and c.getBBox().yMax() > bottom and c.getBBox().yMin() < top]
    verdict = "ok" if 0 < width <= channel_limit_um and not inside and top > bottom else "MISS"
    misses += verdict == "MISS"
    print(f"{verdict:5s} channel {west.getName()} to {east.getName()}: {width:.2f} um wide (at most {channel_limit_um:.0f}), "
          f"{(top - bottom) / micron:.2f} um long, {len(inside)} standard cells inside{': ' + ' '.join(inside[:5]) if inside else ''}")

print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
