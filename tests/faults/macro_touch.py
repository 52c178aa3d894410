"""Deliberate test bug: the queue bank in row 2 moves down until it touches the one in row 3.

Usage: python3 tests/faults/macro_touch.py GDS TOP
Rewrites the GDS in place, with the two rows touching along the core's middle.
"""

import sys

import klayout.db as db

gds, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
boundary = layout.find_layer(189, 4)
banks = []
for inst in top.each_inst():
    if inst.cell.name == "RM_IHPSG13_2P_256x32_c2_bm_bist":
        banks.append((inst.cell.dbbox_per_layer(boundary).transformed(inst.dcplx_trans), inst))
banks.sort(key=lambda bank: bank[0].bottom)
if len(banks) != 4:
    sys.exit(f"expected four queue banks, found {len(banks)}")
# rows 4, 3, 2 and 1 from the bottom: row 2 comes down onto row 3's top edge
row_3, row_2 = banks[1], banks[2]
step = row_2[0].bottom - row_3[0].top
if step <= 0:
    sys.exit("rows 2 and 3 already touch")
row_2[1].transform(db.DCplxTrans(db.DVector(0, -step)))
layout.write(gds)
print(f"deliberate test bug: queue bank of row 2 moved down {step:.3f} um onto row 3 at y = {row_3[0].top:.3f}",
      file=sys.stderr)
