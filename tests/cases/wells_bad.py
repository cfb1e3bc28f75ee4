"""Damaged layout for the wells check: the partition's GDS with every tap in its left half taken out."""
import sys

import klayout.db as db

source, out = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
middle = top.bbox().center().x
taps = [inst for inst in top.each_inst() if inst.cell.name.startswith("TAPCELL") and inst.bbox().right < middle]
for inst in taps:
    inst.delete()
layout.write(out)
print(f"wells_bad: {len(taps)} taps taken out of {top.name}")
