"""Draw a placed or routed database as a PNG: macros with their pin edge, cells coloured by unit, pins,
and a legend strip below the die.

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
UNIT_NAMES = {
    "u_slice.": "slice",
    "u_page_store.": "page store",
    "u_np_tx.": "NP transmit",
    "u_lane_fifo.": "lane FIFO",
    "u_distributor.": "distributor",
    "u_regs.": "registers",
    "u_reg_port.": "register port",
    "u_resequencer.": "resequencer",
}
OTHER_COLOUR = (180, 180, 180)
MACRO_COLOUR = (90, 90, 90)
PIN_EDGE_COLOUR = (255, 200, 0)
PORT_COLOUR = (0, 0, 255)
CLOCK_COLOUR = (0, 150, 0)

# 5x7 glyphs: seven rows top down, each row one base-32 digit whose five bits run left to right;
# g, p, q and y are drawn two rows lower so that their tails hang below the line
DESCENDERS = "gpqy"
FONT = {
    "a": "00e1fhf", "b": "ggmphhu", "c": "00egghe", "d": "11djhhf", "e": "00ehvge", "f": "698s888",
    "g": "fhhhf1e", "h": "ggmphhh", "i": "40c444e", "j": "20622ic", "k": "ggikoki", "l": "c44444e",
    "m": "00qllhh", "n": "00mphhh", "o": "00ehhhe", "p": "uhhhugg", "q": "fhhhf11", "r": "00mpggg",
    "s": "00ege1u", "t": "88s8896", "u": "00hhhjd", "v": "00hhha4", "w": "00hhlla", "x": "00ha4ah",
    "y": "hhhhf1e", "z": "00v248v", "0": "ehjlphe", "1": "4c4444e", "2": "eh1248v", "3": "v2421he",
    "4": "26aiv22", "5": "vgu11he", "6": "68guhhe", "7": "v124888", "8": "ehhehhe", "9": "ehhf12c",
    "_": "000000v", ".": "00000cc", " ": "0000000",
    "F": "vgguggg", "I": "e44444e", "N": "hhpljhh", "O": "ehhhhhe", "P": "uhhuggg",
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
        draw(box, MACRO_COLOUR)
        pins_west = inst.getOrient() in ("R0", "MX")
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + unit, box.yMax()) if pins_west \
            else odb.Rect(box.xMax() - unit, box.yMin(), box.xMax(), box.yMax())
        draw(edge, PIN_EDGE_COLOUR)
        continue
    if master.getType() == "CORE_WELLTAP":
        continue
    name = inst.getName().replace("\\", "")
    colour = OTHER_COLOUR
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
    colour = CLOCK_COLOUR if term.getName().startswith("clk") else PORT_COLOUR
    for pin in term.getBPins():
        draw(pin.getBBox(), colour, grow=unit)

# Legend below the die
entries = [(UNIT_COLOURS[key], UNIT_NAMES[key]) for key in UNIT_COLOURS] + [
    (OTHER_COLOUR, "other cells"),
    (MACRO_COLOUR, "macro"),
    (PIN_EDGE_COLOUR, "macro pin edge"),
    (PORT_COLOUR, "port"),
    (CLOCK_COLOUR, "clock port"),
]
column_width = 14 + 8 + 12 * max(len(name) for _, name in entries) + 20
columns = max(1, (width - 10) // column_width)
legend_rows = -(-len(entries) // columns)
legend = [[(255, 255, 255)] * width for _ in range(20 + 24 * legend_rows)]
legend[0] = [(200, 200, 200)] * width


def fill(x0, y0, size_x, size_y, colour):
    for y in range(y0, y0 + size_y):
        for x in range(max(0, x0), min(width, x0 + size_x)):
            legend[y][x] = colour


for i, (colour, name) in enumerate(entries):
    x = 10 + i % columns * column_width
    y = 13 + i // columns * 24
    fill(x, y, 14, 14, (0, 0, 0))
    fill(x + 1, y + 1, 12, 12, colour)

    # Glyphs at twice size, six columns apart
    for k, character in enumerate(name):
        drop = 4 if character in DESCENDERS else 0
        for row, digit in enumerate(FONT[character]):
            bits = int(digit, 32)
            for column in range(5):
                if bits >> (4 - column) & 1:
                    fill(x + 22 + 12 * k + 2 * column, y + drop + 2 * row, 2, 2, (0, 0, 0))

image += legend
height += len(legend)

rows = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
