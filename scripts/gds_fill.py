import collections
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
if top.name != "vcb":
    sys.exit(f"gds_fill: the top cell of {path} is {top.name}")

# fill is the kit's filler and decap cells; the kit has no metal density rule
counts = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    for kind in ("FILLER", "DECAP", "TAPCELL"):
        if name.startswith(kind):
            counts[kind] += instance.size()
for kind in ("FILLER", "DECAP", "TAPCELL"):
    if not counts[kind]:
        sys.exit(f"gds_fill: {path} holds no {kind} cell")

# The SRAMs are abstracts without layout in the kit, so they stand as empty cells.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
if empty != ["fakeram7_64x256", "fakeram_256x64"]:
    sys.exit(f"gds_fill: empty cells {empty}, expected the two SRAM masters only")

box = top.dbbox()
print(f"gds_fill: {path}: {box.width():.2f} x {box.height():.2f} um, "
      f"{counts['FILLER']} filler, {counts['DECAP']} decap and {counts['TAPCELL']} tap cells; empty: {', '.join(empty)}")
