"""Draw a placed or routed database as a PNG: macros with their pin edge, cells coloured by unit, pins.

Run with: openroad -python scripts/layout_picture.py DATABASE.odb PICTURE.png
"""
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3.0
UNIT_COLOURS = {
    "u_slice.": (230, 120, 120),
    "u_page_store.": (120, 120, 230),
    "u_np_tx.": (120, 200, 120),
    "u_lane_fifo.": (200, 160, 60),
    "u_distributor.": (200, 100, 200),
    "u_regs.": (80, 200, 200),
    "u_reg_port.": (60, 140, 140),
    "u_resequencer.": (150, 150, 50),
}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * PIXELS_PER_UM) + 1
height = int(die.dy() / unit * PIXELS_PER_UM) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def draw(box, colour, filled=True, grow=0):
    x0 = int((box.xMin() - grow) / unit * PIXELS_PER_UM)
    x1 = int((box.xMax() + grow) / unit * PIXELS_PER_UM)
    y0 = int((box.yMin() - grow) / unit * PIXELS_PER_UM)
    y1 = int((box.yMax() + grow) / unit * PIXELS_PER_UM)
    for y in range(max(0, y0), min(height, y1 + 1)):
        for x in range(max(0, x0), min(width, x1 + 1)):
            if filled or y in (y0, y1) or x in (x0, x1):
                image[height - 1 - y][x] = colour


# Core outline
draw(block.getCoreArea(), (0, 0, 0), filled=False)

# Cells by unit; macros grey with their pin edge in yellow
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        draw(box, (90, 90, 90))
        pins_west = inst.getOrient() in ("R0", "MX")
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + unit, box.yMax()) if pins_west \
            else odb.Rect(box.xMax() - unit, box.yMin(), box.xMax(), box.yMax())
        draw(edge, (255, 200, 0))
        continue
    if master.getType() == "CORE_WELLTAP":
        continue
    name = inst.getName().replace("\\", "")
    colour = (180, 180, 180)
    for key, value in UNIT_COLOURS.items():
        if key in name:
            colour = value
    draw(box, colour)

# Keep-out and other blockages
for blockage in block.getBlockages():
    draw(blockage.getBBox(), (0, 0, 0), filled=False)

# Pins, clocks in green
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    colour = (0, 150, 0) if term.getName().startswith("clk") else (0, 0, 255)
    for pin in term.getBPins():
        draw(pin.getBBox(), colour, grow=unit)

rows = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
