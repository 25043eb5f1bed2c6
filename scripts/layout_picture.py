"""Placement picture: macros in black, cells coloured by their unit, spare cells magenta, other cells grey.

    openroad -python -exit scripts/layout_picture.py DATABASE.odb OUT.png
"""
import struct
import sys
import zlib

import openroad
import odb

database_path, png_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

width = 1200
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# Colours by unit, matched on the instance name
units = [
    ("g_lane", (70, 130, 200)),
    ("u_bitonic_sort16", (220, 120, 40)),
    ("u_topk_merge", (200, 60, 60)),
    ("u_grant_update", (60, 160, 80)),
    ("u_bsr_decoder", (150, 90, 180)),
    ("u_tbus_pipe", (230, 200, 40)),
]
other = (120, 120, 120)
macro_colour = (40, 40, 40)
spare_colour = (230, 0, 200)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro_colour)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    name = inst.getName()
    if name.startswith("spare_"):
        spares.append(inst)
        continue
    colour = next((c for prefix, c in units if name.startswith(prefix) or f"/{prefix}" in name), other)
    fill(inst.getBBox(), colour)

# Spares on top
for inst in spares:
    fill(inst.getBBox(), spare_colour)

# Outline
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {png_path} ({width} x {height})")
