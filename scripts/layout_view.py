import argparse
import struct
import zlib

import klayout.db as db

parser = argparse.ArgumentParser(description="Draw a routed GDS: cells in grey, blocks framed, the top's own wiring by layer.")
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--blocks", nargs="*", default=[], help="cells drawn as frames")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYERS
# The kit's routing layers as GDS layer and colour, lowest first, so that upper layers are drawn over.
# M2 carries the rails of every row and would cover the cells, so it is left out.
ROUTING = [
    (30, (40, 170, 40)),     # M3
    (40, (230, 140, 0)),     # M4
    (50, (190, 0, 190)),     # M5
    (60, (0, 170, 200)),     # M6
    (70, (210, 30, 30)),     # M7
]

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = top.bbox()
scale = args.width / box.width()
height = int(box.height() * scale) + 1
image = [[(255, 255, 255)] * args.width for _ in range(height)]


def fill(shape_box, colour, frame=False):
    left = max(0, int((shape_box.left - box.left) * scale))
    right = min(args.width - 1, int((shape_box.right - box.left) * scale))
    top_row = max(0, height - 1 - int((shape_box.top - box.bottom) * scale))
    bottom_row = min(height - 1, height - 1 - int((shape_box.bottom - box.bottom) * scale))
    for row in range(top_row, bottom_row + 1):
        if frame and row not in (top_row, bottom_row):
            image[row][left] = image[row][right] = colour
        else:
            image[row][left:right + 1] = [colour] * (right - left + 1)


# CELLS AND BLOCKS
blocks = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name in args.blocks:
        blocks.append(instance.bbox())
    elif not name.upper().startswith(("FILLER", "TAPCELL", "VIA")):
        fill(instance.bbox(), (215, 215, 215))

# WIRING
for number, colour in ROUTING:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        fill(shape.bbox(), colour)

for block_box in blocks:
    fill(block_box, (0, 0, 0), frame=True)

# PNG
raw = b"".join(b"\x00" + bytes(value for point in row for value in point) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)
with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
