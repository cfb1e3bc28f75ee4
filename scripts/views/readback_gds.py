"""Read the top's and the partition's GDS back in KLayout and hold them to the abstracts' sizes."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's GDS")
parser.add_argument("--part", required=True, help="the partition's GDS")
parser.add_argument("--sizes", required=True, help="block sizes from the abstract step")
args = parser.parse_args()

NAME = "views_gds"
TOLERANCE = 0.001
problems = []


def stop(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} does not read: {str(error).splitlines()[0]}")
    return layout


def top_cell(layout, path, wanted):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [wanted]:
        stop(f"{path} has the top cells {tops or 'none'}, not {wanted}")
    return layout.cell(wanted)


def same_size(box, size):
    return abs(box.width() - size[0]) <= TOLERANCE and abs(box.height() - size[1]) <= TOLERANCE


sizes = {}
try:
    with open(args.sizes) as sizes_file:
        for line in sizes_file:
            cell, width, height = line.split()
            sizes[cell] = (float(width), float(height))
except (OSError, ValueError) as error:
    stop(f"cannot read the abstract sizes in {args.sizes}: {error}")
for cell in ("llsc", "llsc_part"):
    if cell not in sizes:
        stop(f"{args.sizes} gives no size for {cell}")

# partition
part_layout = read(args.part)
part = top_cell(part_layout, args.part, "llsc_part")
part_box = part.dbbox()
if not same_size(part_box, sizes["llsc_part"]):
    problems.append(f"llsc_part GDS is {part_box.width():.3f} x {part_box.height():.3f} um, "
                    f"its abstract {sizes['llsc_part'][0]:.3f} x {sizes['llsc_part'][1]:.3f} um")

# top
layout = read(args.top)
top = top_cell(layout, args.top, "llsc")
box = top.dbbox()
if not same_size(box, sizes["llsc"]):
    problems.append(f"llsc GDS is {box.width():.3f} x {box.height():.3f} um, "
                    f"its abstract {sizes['llsc'][0]:.3f} x {sizes['llsc'][1]:.3f} um")

# The top must carry the four partitions with their own layout, each the partition's size.
blocks = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == "llsc_part"]
if len(blocks) != 4:
    problems.append(f"{len(blocks)} llsc_part instances in the top, not 4")
for inst in blocks:
    if not same_size(inst.dbbox(), sizes["llsc_part"]):
        problems.append(f"llsc_part at {inst.dbbox().left:.3f}, {inst.dbbox().bottom:.3f} um is "
                        f"{inst.dbbox().width():.3f} x {inst.dbbox().height():.3f} um")
inner = layout.cell("llsc_part")
if inner is not None and inner.child_instances() != part.child_instances():
    problems.append(f"the top's llsc_part holds {inner.child_instances()} instances, "
                    f"the partition's GDS {part.child_instances()}")

# notch
# The notch starts at the east edge and the foot of the partitions in the northwest arm, and runs to
# the die's corner. Nothing of the block may be drawn there. The die-area marker is the exception,
# because OpenROAD's die is a rectangle and the stream writes it as one.
DIE_AREA = (235, 0)
north = [inst.dbbox() for inst in blocks if inst.dbbox().center().y > box.center().y]
if len(north) != 2:
    problems.append(f"{len(north)} partitions in the northwest arm, not 2")
    notch_text = "notch not found"
else:
    notch = db.DBox(max(block.right for block in north), min(block.bottom for block in north),
                    box.right, box.top)
    region = notch.to_itype(layout.dbu)
    inside = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == DIE_AREA:
            continue
        shapes = top.begin_shapes_rec_overlapping(layer, region)
        while not shapes.at_end():
            inside[f"{info.layer}/{info.datatype}"] = inside.get(f"{info.layer}/{info.datatype}", 0) + 1
            shapes.next()
    notch_text = f"notch {notch.width():.3f} x {notch.height():.3f} um"
    if inside:
        layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(inside.items()))
        problems.append(f"shapes drawn in the {notch_text} ({layers})")
    else:
        notch_text += " empty"

# Macros that the kit gives as abstracts alone stay empty cells, and the integrator merges their layout.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

figures = (f"llsc {box.width():.3f} x {box.height():.3f} um, {len(blocks)} partitions, {notch_text}; "
           f"llsc_part {part_box.width():.3f} x {part_box.height():.3f} um; "
           f"empty cells: {', '.join(empty) or 'none'}")
if problems:
    print(f"FAIL {NAME}: {'; '.join(problems)} ({figures})")
    sys.exit(1)
print(f"PASS {NAME}: {figures}")
