"""Stream a routed DEF to GDS with the kit's layer map, keeping the cells as instances."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout (LEF-only macros)")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, placed by their DEF location")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file's own LEF paths count from the DEF's folder, so they are replaced.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
# The technology file streams DEF placement blockages to a layer of their own, which put a rectangle
# over the top's notch; a blockage is no mask shape.
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# A hardened block's abstract cell is still empty when the DEF is read, so a block that DEF flips (FS)
# lands below its DEF location. Once the block's layout is in, each block instance is moved until its
# lower left corner is where DEF places it.
with open(args.def_file) as def_file:
    def_text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
places = {}
for name, x, y in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", def_text, re.M):
    if name in args.blocks:
        places.setdefault(name, []).append((int(x) / units, int(y) / units))

# cell layouts from the kit, in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

for inst in list(top.each_inst()):
    name = layout.cell(inst.cell_index).name
    if name not in args.blocks:
        continue
    box = inst.dbbox()
    wanted = [place for place in places.get(name, []) if abs(place[0] - box.left) < 1e-3
              and (abs(place[1] - box.bottom) < 1e-3 or abs(place[1] - box.top) < 1e-3)]
    if len(wanted) != 1:
        print(f"error: no single DEF place for the {name} at {box}")
        sys.exit(1)
    shift = wanted[0][1] - box.bottom
    if abs(shift) > 1e-3:
        inst.transform(db.DTrans(0.0, shift))
        print(f"{name} at {box.left:.3f} {box.bottom:.3f} moved by {shift:.3f} um to its DEF place")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}: LEF-only macro, left as a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(args.out)
print(f"{args.out}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
