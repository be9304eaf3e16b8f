# Floorplan picture: cell density, SRAMs, blockages and global-route overflow
# run as: openroad -no_init -exit -python floorplan_image.py DATABASE CONGESTION_REPORT PNG
import re
import struct
import sys
import zlib

import odb

database, report, picture = sys.argv[1:4]
scale = 0.5
tile = 8.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu * scale) + 1
height = int(die.yMax() / dbu * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def pixel_box(lx, ly, ux, uy):
    return (max(0, int(lx * scale)), max(0, int(ly * scale)),
            min(width, int(ux * scale + 0.5)), min(height, int(uy * scale + 0.5)))


def fill(box, color, pattern=None):
    x0, y0, x1, y1 = pixel_box(*box)
    for y in range(y0, y1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1):
            if pattern is None or pattern(x, y):
                row[x] = color


def frame(box, color):
    x0, y0, x1, y1 = pixel_box(*box)
    for x in range(x0, x1):
        for y in (y0, y1 - 1):
            pixels[height - 1 - y][x] = color
    for y in range(y0, y1):
        for x in (x0, x1 - 1):
            pixels[height - 1 - y][x] = color


def microns(rect):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# cell density
columns = int(die.xMax() / dbu / tile) + 1
rows = int(die.yMax() / dbu / tile) + 1
area = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = microns(inst.getBBox())
    i = min(columns - 1, int(box[0] / tile))
    j = min(rows - 1, int(box[1] / tile))
    area[j][i] += (box[2] - box[0]) * (box[3] - box[1])
for j in range(rows):
    for i in range(columns):
        density = min(1.0, area[j][i] / (tile * tile))
        if density > 0:
            shade = int(255 - 190 * density)
            fill((i * tile, j * tile, (i + 1) * tile, (j + 1) * tile), (shade, shade, shade))

# blockages: soft ones over the channels, hard one over the keep-out
for blockage in block.getBlockages():
    box = microns(blockage.getBBox())
    if blockage.isSoft():
        fill(box, (240, 170, 60), lambda x, y: (x + y) % 6 == 0)
        frame(box, (240, 170, 60))
    else:
        fill(box, (200, 40, 40), lambda x, y: (x - y) % 6 == 0)
        frame(box, (200, 40, 40))

# SRAMs
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = microns(inst.getBBox())
        fill(box, (70, 110, 170))
        frame(box, (20, 40, 90))

# overflowed gcells, brighter with more overflow
entry = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(report) as text:
    for match in entry.finditer(text.read()):
        overflow = int(match.group(1))
        box = tuple(float(value) for value in match.groups()[1:])
        red = min(255, 150 + 20 * overflow)
        fill(box, (red, 0, 0))

frame(microns(die), (0, 0, 0))

# PNG writer
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {picture} ({width} x {height})")
