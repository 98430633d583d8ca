import argparse
import fnmatch
import math
import struct
import sys
import zlib

import klayout.db as db

parser = argparse.ArgumentParser(description="Draw a routed GDS with its blocks' cells, its macros, the keep-out, "
                                             "its own wiring and labels.")
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--block", required=True, help="hardened block whose cells are drawn inside its copies")
parser.add_argument("--macro-lef", nargs="+", required=True, help="LEFs of the macros, which are empty in the GDS")
parser.add_argument("--keepout", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="keep-out at the die's north-east corner (um)")
parser.add_argument("--keepout-label")
parser.add_argument("--spine-label", help="label of the channel between the two rows of the block")
parser.add_argument("--label", action="append", default=[], metavar="PATTERN=TEXT",
                    help="TEXT at the centre of the instances whose names match PATTERN")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# COLOURS
BLOCK_CELLS = (165, 200, 240)
TOP_CELLS = (150, 150, 150)
MACRO_FILL = (240, 200, 80)
MACRO_EDGE = (150, 110, 0)
KEEPOUT = (200, 30, 30)
PLATE_EDGE = (90, 90, 90)
TEXT = (20, 20, 20)

# The kit's routing layers as GDS layer and colour, lowest first, so that upper layers are drawn over.
# M2 carries the rails of every row and would cover the cells, so it is left out.
ROUTING = [
    (30, (40, 170, 40)),     # M3
    (40, (230, 140, 0)),     # M4
    (50, (190, 0, 190)),     # M5
    (60, (0, 170, 200)),     # M6
    (70, (210, 30, 30)),     # M7
]

# FONT
# Five columns by seven rows above the baseline, two more for descenders.
GLYPHS = {
    " ": "..... ..... ..... ..... ..... ..... .....",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
}
SCALE = 2
ADVANCE = 6 * SCALE
LINE = 11 * SCALE
PAD = 4


def text_width(line):
    return len(line) * ADVANCE - SCALE


def wrap(text, room):
    lines = []
    for word in text.split():
        if lines and text_width(lines[-1] + " " + word) <= room:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return lines


# LAYOUT
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.bbox()
pixel = math.ceil(die.width() / args.width)
width = math.ceil(die.width() / pixel)
height = math.ceil(die.height() / pixel)


def columns(box):
    left = max(0, (box.left - die.left) // pixel)
    right = min(width - 1, (box.right - die.left - 1) // pixel)
    return left, right


def rows(box):
    top_row = max(0, height - 1 - (box.top - die.bottom - 1) // pixel)
    bottom_row = min(height - 1, height - 1 - (box.bottom - die.bottom) // pixel)
    return top_row, bottom_row


def is_cell(name):
    return not name.upper().startswith(("FILLER", "TAPCELL", "VIA"))


macro_sizes = {}
for path in args.macro_lef:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            macro_sizes[name] = db.DBox(0, 0, float(words[1]), float(words[3])).to_itype(layout.dbu)

# SHAPES BY KIND
block = layout.cell(args.block)
if block is None:
    sys.exit(f"{args.gds}: no cell {args.block}")
block_cells = db.Region()
for instance in block.each_inst():
    if is_cell(layout.cell(instance.cell_index).name):
        block_cells.insert(instance.bbox())

copies = []
macros = []
top_cells = db.Region()
named = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    box = instance.bbox()
    if name == args.block:
        copies.append(instance)
    elif name in macro_sizes:
        box = macro_sizes[name].transformed(instance.cplx_trans)
        macros.append(box)
    elif is_cell(name):
        top_cells.insert(box)
    else:
        continue
    named.append((instance.property(1) or "", box))
if not copies:
    sys.exit(f"{args.gds}: no copy of {args.block} in {top.name}")
if not macros:
    sys.exit(f"{args.gds}: no instance of {', '.join(macro_sizes)} in {top.name}")

copy_cells = db.Region()
for copy in copies:
    copy_cells.insert(block_cells.transformed(copy.cplx_trans))
macro_region = db.Region(macros)

# RASTER
# Every kind is rasterized to its share of each pixel and blended over white, so that the cells show their
# density and a wire thinner than a pixel still leaves a trace. Shares are rounded to quarters, which
# halves the size of the PNG without a visible change.
red = [255.0] * (width * height)
green = [255.0] * (width * height)
blue = [255.0] * (width * height)


def paint(region, colour, strength=1.0, gain=1.0):
    cover = region.rasterize(die.p1, db.Vector(pixel, pixel), width, height)
    area = float(pixel * pixel)
    for row_index, row in enumerate(cover):
        base = (height - 1 - row_index) * width
        for column, value in enumerate(row):
            if value:
                share = round(min(1.0, value / area * gain) * 4) / 4 * strength
                index = base + column
                red[index] += (colour[0] - red[index]) * share
                green[index] += (colour[1] - green[index]) * share
                blue[index] += (colour[2] - blue[index]) * share


def put(column, row, colour):
    index = row * width + column
    red[index], green[index], blue[index] = colour


def frame(box, colour):
    left, right = columns(box)
    top_row, bottom_row = rows(box)
    for column in range(left, right + 1):
        put(column, top_row, colour)
        put(column, bottom_row, colour)
    for row in range(top_row, bottom_row + 1):
        put(left, row, colour)
        put(right, row, colour)


paint(copy_cells, BLOCK_CELLS)
paint(top_cells, TOP_CELLS)
paint(macro_region, MACRO_FILL)
for box in macros:
    frame(box, MACRO_EDGE)

for number, colour in ROUTING:
    index = layout.find_layer(number, 0)
    if index is not None:
        paint(db.Region(top.shapes(index)), colour, strength=0.3, gain=4.0)

# KEEP-OUT
keepout = None
if args.keepout:
    keepout = db.DBox(0, 0, *args.keepout).to_itype(layout.dbu)
    keepout = keepout.moved(die.right - keepout.width(), die.top - keepout.height())
    left, right = columns(keepout)
    top_row, bottom_row = rows(keepout)
    for row in range(top_row, bottom_row + 1):
        for column in range(left, right + 1):
            if (column + row) % 8 == 0:
                put(column, row, KEEPOUT)
    frame(keepout, KEEPOUT)
    frame(keepout.enlarged(-pixel, -pixel), KEEPOUT)

# LABELS
# Each label is centred on its object on a white plate, turned to read upwards where the object is too
# narrow for its longest word. A plate that would cover an earlier one is moved down below it, and every
# plate is kept inside the picture.
labels = []
for entry in args.label:
    pattern, _, text = entry.partition("=")
    extent = db.Box()
    for name, box in named:
        if fnmatch.fnmatchcase(name, pattern):
            extent += box
    if extent.empty():
        sys.exit(f"{args.gds}: no instance matches {pattern} for the label {text}")
    labels.append((text, extent))
if args.keepout_label:
    if keepout is None:
        sys.exit("--keepout-label needs --keepout")
    labels.append((args.keepout_label, keepout))
if args.spine_label:
    north = min(copy.bbox().bottom for copy in copies if copy.bbox().center().y > die.center().y)
    south = max(copy.bbox().top for copy in copies if copy.bbox().center().y < die.center().y)
    west = min(copy.bbox().left for copy in copies)
    east = max(copy.bbox().right for copy in copies)
    labels.append((args.spine_label, db.Box(west, south, east, north)))


def plate(lines):
    plate_width = max(text_width(line) for line in lines) + 2 * PAD
    plate_height = len(lines) * LINE - 2 * SCALE + 2 * PAD
    bitmap = [[" "] * plate_width for _ in range(plate_height)]
    for row in range(plate_height):
        bitmap[row][0] = bitmap[row][-1] = "+"
    bitmap[0] = bitmap[-1] = ["+"] * plate_width
    for number, line in enumerate(lines):
        start = (plate_width - text_width(line)) // 2
        for position, character in enumerate(line):
            if character not in GLYPHS:
                sys.exit(f"no glyph for {character!r} in the label {' '.join(lines)}")
            for glyph_row, bits in enumerate(GLYPHS[character].split()):
                for glyph_column, bit in enumerate(bits):
                    for dy in range(SCALE):
                        for dx in range(SCALE):
                            if bit == "#":
                                bitmap[PAD + number * LINE + glyph_row * SCALE + dy][
                                    start + position * ADVANCE + glyph_column * SCALE + dx] = "#"
    return bitmap


placed = []
for text, extent in labels:
    left, right = columns(extent)
    top_row, bottom_row = rows(extent)
    across, down = right - left + 1, bottom_row - top_row + 1
    longest = max(text_width(word) for word in text.split()) + 2 * PAD
    if longest <= across or across >= down:
        bitmap = plate(wrap(text, across - 2 * PAD))
    else:
        upright = plate(wrap(text, down - 2 * PAD))
        bitmap = [[line[len(line) - 1 - row] for line in upright] for row in range(len(upright[0]))]
    plate_width, plate_height = len(bitmap[0]), len(bitmap)
    x = min(max(0, left + (across - plate_width) // 2), width - plate_width)
    y = top_row + (down - plate_height) // 2
    for other_x, other_y, other_width, other_height in placed:
        if x < other_x + other_width and other_x < x + plate_width and y < other_y + other_height \
                and other_y < y + plate_height:
            y = other_y + other_height + 2
    y = min(max(0, y), height - plate_height)
    placed.append((x, y, plate_width, plate_height))
    for row, line in enumerate(bitmap):
        for column, mark in enumerate(line):
            put(x + column, y + row, {" ": (255, 255, 255), "+": PLATE_EDGE, "#": TEXT}[mark])

# PNG
raw = b"".join(b"\x00" + bytes(int(value + 0.5) for index in range(row * width, (row + 1) * width)
                                for value in (red[index], green[index], blue[index]))
               for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
