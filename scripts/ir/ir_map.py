#!/usr/bin/env python3
"""IR drop of one level at power-virus activity: worst point, hot-spot regions, colour maps and verdict."""
import argparse
import csv
import math
import struct
import sys
import zlib

# 5 x 7 glyphs for the labels, one string of five bits for each row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
}

# palette: 0 to 63 the drop from none to the level's share, then fixed colours
RAMP = [(48, 18, 59), (70, 107, 227), (40, 188, 235), (50, 241, 152), (164, 252, 60), (237, 208, 58),
        (251, 128, 34)]
STEPS = 64
OVER, WHITE, BLACK, GREY, EMPTY = STEPS, STEPS + 1, STEPS + 2, STEPS + 3, STEPS + 4
FIXED = [(200, 0, 0), (255, 255, 255), (0, 0, 0), (150, 150, 150), (235, 235, 235)]

# Regions well within the share lie under this fraction of it, and are left without added straps.
WITHIN = 0.8


def palette():
    colours = []
    for step in range(STEPS):
        position = step / (STEPS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        weight = position - low
        colours.append(tuple(round(a + (b - a) * weight) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return colours + FIXED


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette())))
        out.write(chunk(b"tEXt", b"Software\x00scripts/ir/ir_map.py"))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height, fill):
        self.width = width
        self.height = height
        self.pixels = bytearray([fill]) * (width * height)

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def rectangle(self, left, top, right, bottom, colour, fill=False):
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if fill or y in (top, bottom) or x in (left, right):
                    self.set(x, y, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.rectangle(x + column * scale, y + row * scale, x + column * scale + scale - 1,
                                       y + row * scale + scale - 1, colour, True)
            x += 6 * scale

    def cross(self, x, y, size, colour):
        for offset in range(-size, size + 1):
            for width in (-1, 0, 1):
                self.set(x + offset, y + offset + width, colour)
                self.set(x + offset, y - offset + width, colour)


def read_summary(path):
    summary = {"activity": [], "power": [], "groups": {}, "sources": {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "activity":
                summary["activity"].append((fields[1], int(fields[2]), int(fields[3]), float(fields[4])))
            elif fields[0] == "power":
                summary["power"].append((fields[1], *map(float, fields[2:6])))
            elif fields[0] == "groups":
                summary["groups"][fields[1]] = tuple(map(float, fields[2:6]))
            elif fields[0] == "sources":
                summary["sources"][fields[1]] = int(fields[2])
            elif fields[0] == "solved":
                summary["solved"] = (fields[1], float(fields[2]))
            elif fields[0] == "supply":
                summary["supply"] = float(fields[1])
            elif fields[0] == "done":
                summary["done"] = True
    return summary


def read_layout(path):
    layout = {"macros": [], "blockages": [], "groups": {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("die", "core"):
                layout[fields[0]] = tuple(map(float, fields[1:5]))
            elif fields[0] == "blockage":
                layout["blockages"].append(tuple(map(float, fields[1:5])))
            elif fields[0] == "macro":
                layout["macros"].append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
            elif fields[0] == "group":
                layout["groups"].setdefault(fields[1], set()).add(fields[2])
    return layout


def read_voltages(path, net, supply):
    points = []
    with open(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or header[-1] != "Voltage":
            sys.exit(f"ir_map: {path} is no voltage file")
        for row in rows:
            volts = float(row[5])
            drop = supply - volts if net == "VDD" else volts
            points.append((row[0], float(row[3]), float(row[4]), drop))
    if not points:
        sys.exit(f"ir_map: {path} holds no point")
    return points


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def regions(layout, points, level):
    """Named regions as (title, box, local worst point)."""
    found = []
    located = {name: (x, y) for name, x, y, _ in points}

    # groups of cells: the box that holds the middle 90% of the group's cells each way
    names = {"lanes": "multiply lanes", "crossbar": "crossbar", "sub-banks": "sub-bank pipelines",
             "edge-fetch": "edge fetch", "event-fifo": "event FIFO", "merge": "merge",
             "sequence-table": "sequence table"}
    for group, title in names.items():
        members = [located[name] for name in layout["groups"].get(group, ()) if name in located]
        if len(members) < 8:
            continue
        box = (percentile([x for x, _ in members], 0.05) - 1.0, percentile([y for _, y in members], 0.05) - 1.0,
               percentile([x for x, _ in members], 0.95) + 1.0, percentile([y for _, y in members], 0.95) + 1.0)
        found.append((title, box))

    # clock-buffer clusters of the top: the three 10 um tiles that hold the most clock buffers
    tiles = {}
    for name in layout["groups"].get("clock-buffers", ()) if level == "llsc" else ():
        if name in located:
            x, y = located[name]
            tiles.setdefault((int(x // 10), int(y // 10)), []).append(name)
    for (column, row), members in sorted(tiles.items(), key=lambda item: -len(item[1]))[:3]:
        found.append((f"clock buffers ({len(members)})",
                      (column * 10.0, row * 10.0, column * 10.0 + 10.0, row * 10.0 + 10.0)))

    # strip and hub of the top, from the notch and the partitions
    partitions = [box for _, master, box in layout["macros"] if master == "llsc_part"]
    if level == "llsc" and layout["blockages"] and partitions:
        notch = max(layout["blockages"], key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        below = [box for box in partitions if box[3] <= notch[1] + 0.01]
        above = [box for box in partitions if box[1] >= notch[1] - 0.01]
        if below:
            found.append(("strip", (min(box[0] for box in below), max(box[3] for box in below),
                                    layout["core"][2], notch[1])))
        if above:
            found.append(("hub", (layout["core"][0], layout["core"][1], notch[0], min(box[1] for box in above))))

    result = []
    for title, box in found:
        local = [point for point in points if inside(box, point[1], point[2])]
        if local:
            result.append((title, box, max(local, key=lambda point: point[3])))

    # blocks and macros: the solver gives one point each, and macros of one kind form one region
    by_name = {point[0].replace("\\", ""): point for point in points}
    kinds = {"fakeregfile_128x64": "accumulator macros", "fakeram_256x128": "edge macros",
             "fakeram7_2048x39": "index macros"}
    for master, title in kinds.items():
        found = [(box, by_name[name.replace("\\", "")]) for name, kind, box in layout["macros"]
                 if kind == master and name.replace("\\", "") in by_name]
        if found:
            box, point = max(found, key=lambda item: item[1][3])
            result.append((title, box, point))
    for name, master, box in layout["macros"]:
        point = by_name.get(name.replace("\\", ""))
        if point and master == "llsc_part":
            result.append((f"partition {name}", box, point))
    return result


def bins(layout, points):
    """Worst drop in square bins of about 1/180 of the die, with the point that gave it."""
    die = layout["die"]
    size = max(die[2] - die[0], die[3] - die[1]) / 180.0
    grid = {}
    for point in points:
        key = (int((point[1] - die[0]) / size), int((point[2] - die[1]) / size))
        if key not in grid or point[3] > grid[key][3]:
            grid[key] = point
    return size, grid


def hot_spots(grid, apart_um, count=3):
    """The worst bins, each at least apart_um from the ones before it."""
    chosen = []
    for point in sorted(grid.values(), key=lambda point: -point[3]):
        if all(math.hypot(point[1] - other[1], point[2] - other[2]) >= apart_um for other in chosen):
            chosen.append(point)
        if len(chosen) == count:
            break
    return chosen


def nearest_unit(layout, located, marked, point):
    """The macro or the named regions that hold the point, else the group with a cell nearest to it."""
    plain = point[0].replace("\\", "")
    for name, master, box in layout["macros"]:
        if name.replace("\\", "") == plain or inside(box, point[1], point[2]):
            return f"{master} {name}"
    holding = [title for title, box, _ in marked
               if not title.startswith("partition") and inside(box, point[1], point[2])]
    if holding:
        return "in " + ", ".join(holding)
    best = None
    for group, names in layout["groups"].items():
        for name in names:
            if name in located:
                x, y = located[name]
                distance = math.hypot(x - point[1], y - point[2])
                if best is None or distance < best[0]:
                    best = (distance, group)
    return f"{best[1]}, {best[0]:.1f} um away" if best else "no named group"


def draw(path, layout, points, limit_volts, worst, marked, spots, title):
    die = layout["die"]
    size, grid = bins(layout, points)
    scale = 3
    columns = int(math.ceil((die[2] - die[0]) / size))
    rows = int(math.ceil((die[3] - die[1]) / size))
    margin = 8
    title_height = 26
    bar_width = 80
    width = columns * scale + 2 * margin + bar_width
    height = rows * scale + 2 * margin + title_height
    canvas = Canvas(width, height, WHITE)

    def pixel(x, y):
        return (margin + int((x - die[0]) / size * scale),
                margin + title_height + rows * scale - 1 - int((y - die[1]) / size * scale))

    def colour(drop):
        if drop > limit_volts:
            return OVER
        return min(STEPS - 1, max(0, int(drop / limit_volts * (STEPS - 1) + 0.5)))

    # Rows without a solved point (between cells, under halos) take their neighbour's value.
    values = {key: point[3] for key, point in grid.items()}
    frontier = list(values)
    for _ in range(3):
        grown = []
        for column, row in frontier:
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                key = (column + step[0], row + step[1])
                if key not in values and 0 <= key[0] < columns and 0 <= key[1] < rows:
                    values[key] = values[(column, row)]
                    grown.append(key)
        frontier = grown
    core = layout["core"]
    for (column, row), drop in values.items():
        x = die[0] + (column + 0.5) * size
        y = die[1] + (row + 0.5) * size
        if not inside(core, x, y):
            continue
        left = margin + column * scale
        top = margin + title_height + (rows - 1 - row) * scale
        canvas.rectangle(left, top, left + scale - 1, top + scale - 1, colour(drop), True)

    # blocks in grey, or in the colour of the drop at their pins when the solver gives it
    by_name = {point[0].replace("\\", ""): point for point in points}
    for name, master, box in layout["macros"]:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        point = by_name.get(name.replace("\\", ""))
        fill = colour(point[3]) if point and master == "llsc_part" else GREY
        canvas.rectangle(x0, y0, x1, y1, fill, True)
        canvas.rectangle(x0, y0, x1, y1, BLACK)
    for box in layout["blockages"]:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        canvas.rectangle(x0, y0, x1, y1, EMPTY, True)

    placed = []

    def label(x, y, text):
        # A label that would cover an earlier one moves down below it.
        while any(x < right and x + 12 * len(text) > left and y < bottom and y + 15 > top
                  for left, top, right, bottom in placed):
            y += 16
        placed.append((x - 1, y - 1, x + 12 * len(text), y + 14))
        canvas.rectangle(x - 1, y - 1, x + 12 * len(text), y + 14, WHITE, True)
        canvas.text(x, y, text, BLACK)

    # regions and their local worst points, numbered as in the report
    for number, (name, box, point) in enumerate(marked, 1):
        if not name.startswith("partition") and not name.endswith("macros"):
            x0, y1 = pixel(box[0], box[1])
            x1, y0 = pixel(box[2], box[3])
            canvas.rectangle(x0, y0, x1, y1, WHITE)
        px, py = pixel(point[1], point[2])
        canvas.rectangle(px - 2, py - 2, px + 2, py + 2, BLACK, True)
        canvas.rectangle(px - 1, py - 1, px + 1, py + 1, WHITE, True)
        label(px + 4, py - 17, str(number))
    for number, point in enumerate(spots, 1):
        px, py = pixel(point[1], point[2])
        for offset in range(-4, 5):
            reach = 4 - abs(offset)
            canvas.rectangle(px - reach, py + offset, px + reach, py + offset, BLACK, True)
        label(px + 6, py + 3, f"H{number}")
    px, py = pixel(worst[1], worst[2])
    canvas.cross(px, py, 7, BLACK)
    canvas.cross(px, py, 5, OVER)

    # title and colour bar from no drop to the share
    canvas.text(margin, 6, title, BLACK)
    bar_left = margin + columns * scale + 14
    bar_top = margin + title_height
    bar_height = rows * scale
    for row in range(bar_height):
        step = int((bar_height - 1 - row) / (bar_height - 1) * (STEPS - 1))
        canvas.rectangle(bar_left, bar_top + row, bar_left + 14, bar_top + row, step, True)
    canvas.rectangle(bar_left, bar_top, bar_left + 14, bar_top + bar_height - 1, BLACK)
    for fraction in (0.0, 0.5, 1.0):
        y = bar_top + int((1 - fraction) * (bar_height - 1))
        canvas.rectangle(bar_left + 15, y, bar_left + 18, y, BLACK, True)
        canvas.text(bar_left + 20, min(max(y - 7, bar_top), bar_top + bar_height - 14),
                    f"{fraction * limit_volts * 1000:.1f}", BLACK)
    canvas.text(bar_left + 20, bar_top + bar_height // 2 + 12, "mV", BLACK)
    write_png(path, canvas.pixels, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="the level's folder of virus_ir.tcl results")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    parser.add_argument("--png", required=True, help="picture stem; _vdd.png and _vss.png are added")
    args = parser.parse_args()

    summary = read_summary(f"{args.dir}/summary.tsv")
    if not summary.get("done"):
        sys.exit(f"FAIL ir_virus_{args.level}: the analysis did not finish, see {args.dir}")
    layout = read_layout(f"{args.dir}/layout.tsv")
    supply = summary["supply"]
    limit_volts = args.limit_pct / 100 * supply
    failures = []
    lines = []

    for copy, annotated, pins, share in summary["activity"]:
        lines.append(f"activity {copy}: {annotated} of {pins} pins annotated ({share:.2f}%)")
        if share < args.min_annotated_pct:
            failures.append(f"{copy} annotates {share:.2f}% of its pins, under {args.min_annotated_pct:.0f}%")
    if not summary["activity"]:
        failures.append("no activity was read")
    # The groups are taken from OpenSTA's power list by position, so they must add up to the cells' figure to
    # show that the list still has the layout that virus_ir.tcl reads.
    for copy, cells, macros, blocks, total in summary["power"]:
        if copy not in summary["groups"]:
            failures.append(f"no power groups for {copy}")
            groups = ""
        else:
            sequential, combinational, clock, leakage = summary["groups"][copy]
            groups = (f" (sequential {sequential:.2f}, combinational {combinational:.2f}, clock {clock:.2f}, "
                      f"leakage {leakage:.2f})")
            added = sequential + combinational + clock + leakage
            if abs(added - cells) > 0.03:
                failures.append(f"the power groups of {copy} add up to {added:.2f} mW, "
                                f"not to its cells' {cells:.2f} mW")
        lines.append(f"power {copy} at {summary['supply']:.2f} V: cells {cells:.2f} mW{groups}, "
                     f"macros {macros:.2f} mW (specification), partitions {blocks:.2f} mW, total {total:.2f} mW")
    copy, total = summary["solved"]
    lines.append(f"solved for {copy} at {total:.2f} mW; sources VDD {summary['sources'].get('VDD', 0)}, "
                 f"VSS {summary['sources'].get('VSS', 0)}")

    for net in ("VDD", "VSS"):
        points = read_voltages(f"{args.dir}/{net}.voltage.csv", net, supply)
        worst = max(points, key=lambda point: point[3])
        percent = worst[3] / supply * 100
        lines.append(f"{net} worst {worst[3] * 1000:.2f} mV ({percent:.3f}%) at {worst[0]} "
                     f"({worst[1]:.2f}, {worst[2]:.2f}) um, share {args.limit_pct}%")
        if worst[3] > limit_volts:
            failures.append(f"{net} drops {percent:.3f}%, over the share of {args.limit_pct}%")
        marked = regions(layout, points, args.level)
        # Hot spots are looked for among the cells, since each macro has its own region.
        blocks = {name.replace("\\", "") for name, _, _ in layout["macros"]}
        _, grid = bins(layout, [point for point in points if point[0].replace("\\", "") not in blocks])
        spots = hot_spots(grid, 15.0 if args.level == "llsc_part" else 30.0)
        located = {name: (x, y) for name, x, y, _ in points}
        for number, (title, box, point) in enumerate(marked, 1):
            used = point[3] / limit_volts
            state = "within" if used < WITHIN else ("near" if used <= 1 else "over")
            lines.append(f"  {net} region {number} {title}: local worst {point[3] * 1000:.2f} mV "
                         f"({point[3] / supply * 100:.3f}%, {used * 100:.0f}% of the share, {state}) at "
                         f"({point[1]:.2f}, {point[2]:.2f}) um, box "
                         f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")
        for number, point in enumerate(spots, 1):
            lines.append(f"  {net} hot spot H{number}: {point[3] * 1000:.2f} mV ({point[3] / supply * 100:.3f}%) at "
                         f"({point[1]:.2f}, {point[2]:.2f}) um, {point[0]}, {nearest_unit(layout, located, marked, point)}")
        draw(f"{args.png}_{net.lower()}.png", layout, points, limit_volts, worst, marked, spots,
             f"{net} {worst[3] * 1000:.2f} mV {percent:.2f}%")

    for line in lines:
        print(line)
    if failures:
        print(f"FAIL ir_virus_{args.level}: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS ir_virus_{args.level}: within the share of {args.limit_pct}% on both rails")


if __name__ == "__main__":
    main()
