"""Each n-well of a GDS reaches a tap cell.

The n-well layer is merged over the whole layout, partitions included, and every merged well must
touch the n-well of a tap cell of any master that --taps matches. Fails on a layout without wells or
taps.
"""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--taps", default=r"^TAPCELL_ASAP7_75t_[LRS]+$", help="tap cell names")
    parser.add_argument("--nwell", default="1/0", help="n-well layer/datatype")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL wells: no cell {args.top} in {args.gds}")
    number, datatype = (int(part) for part in args.nwell.split("/"))
    nwell = layout.find_layer(number, datatype)
    if nwell is None:
        sys.exit(f"FAIL wells: no layer {args.nwell} in {args.gds}")

    wells = db.Region(top.begin_shapes_rec(nwell))
    wells.merge()

    taps = [cell.cell_index() for cell in layout.each_cell() if re.match(args.taps, cell.name)]
    tap_shapes = db.Region()
    if taps:
        shapes = top.begin_shapes_rec(nwell)
        shapes.unselect_all_cells()
        shapes.select_cells(taps)
        tap_shapes = db.Region(shapes)

    if wells.is_empty() or tap_shapes.is_empty():
        sys.exit(f"FAIL wells: {wells.count()} n-wells and {tap_shapes.count()} tap n-well shapes in {args.top}")

    lone = wells.not_interacting(tap_shapes)
    um = layout.dbu
    print(f"wells: {wells.count()} n-wells, {tap_shapes.count()} tap n-well shapes, {lone.count()} n-wells reach no tap")
    for polygon in list(lone.each())[:10]:
        box = polygon.bbox()
        print(f"  no tap: n-well {box.left * um:.3f},{box.bottom * um:.3f} to {box.right * um:.3f},{box.top * um:.3f} um")
    if lone.count() > 0:
        print(f"FAIL wells: {lone.count()} n-wells reach no tap")
        sys.exit(1)
    print("PASS wells")


if __name__ == "__main__":
    main()
