"""Draw a placed or routed database as a PNG, with a legend strip below the die.

Run with: openroad -python scripts/layout_picture.py DATABASE.odb PICTURE.png

scripts/clock_tree_picture.py draws on the same canvas, legend and PNG writer.
"""
import re
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3.0
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# Slices in strong colours, the page store's queues and free maps of each slice in a darker shade of it
SLICE_COLOURS = [(225, 45, 45), (245, 170, 0), (40, 165, 60), (45, 105, 225)]
SLICE_SHADES = [(125, 15, 15), (150, 95, 0), (15, 90, 30), (20, 45, 125)]
SLICE_CELL = re.compile(r"g_slice\[(\d+)\]\.u_slice\.")
PAGE_STORE_SLICE_CELL = re.compile(r"u_page_store\.g_(?:slice|free)\[(\d+)\]\.")
UNIT_COLOURS = {
    "u_page_store.": (165, 150, 225),
    "u_np_tx.": (110, 210, 210),
    "u_lane_fifo.": (215, 185, 135),
    "u_distributor.": (235, 130, 215),
    "u_regs.": (250, 235, 120),
    "u_reg_port.": (0, 125, 125),
    "u_resequencer.": (170, 190, 60),
}
UNIT_NAMES = {
    "u_page_store.": "page store, rest",
    "u_np_tx.": "NP transmit",
    "u_lane_fifo.": "lane FIFO",
    "u_distributor.": "distributor",
    "u_regs.": "registers",
    "u_reg_port.": "register port",
    "u_resequencer.": "resequencer",
}
OTHER_COLOUR = (200, 200, 200)
MACRO_COLOUR = (120, 120, 120)
PIN_EDGE_COLOUR = (255, 215, 0)
PORT_COLOUR = (0, 0, 0)
CLOCK_COLOUR = (230, 0, 230)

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
    "_": "000000v", ".": "00000cc", ",": "0000c48", " ": "0000000",
    "F": "vgguggg", "I": "e44444e", "N": "hhpljhh", "O": "ehhhhhe", "P": "uhhuggg",
}


class Canvas:
    """The die at a fixed scale, drawn in database units, north up."""

    def __init__(self, block, pixels_per_um):
        die = block.getDieArea()
        self.x_origin = die.xMin()
        self.y_origin = die.yMin()
        self.scale = pixels_per_um / block.getDbUnitsPerMicron()
        self.width = int(die.dx() * self.scale) + 1
        self.height = int(die.dy() * self.scale) + 1
        self.image = [[WHITE] * self.width for _ in range(self.height)]

    def column(self, x):
        return int((x - self.x_origin) * self.scale)

    def row(self, y):
        return self.height - 1 - int((y - self.y_origin) * self.scale)

    def set(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < self.height:
            self.image[row][column] = colour

    def box(self, box, colour, filled=True, grow=0):
        x0 = self.column(box.xMin() - grow)
        x1 = self.column(box.xMax() + grow)
        y0 = self.row(box.yMax() + grow)
        y1 = self.row(box.yMin() - grow)
        for row in range(max(0, y0), min(self.height, y1 + 1)):
            line = self.image[row]
            if filled or row in (y0, y1):
                for column in range(max(0, x0), min(self.width, x1 + 1)):
                    line[column] = colour
            else:
                for column in (x0, x1):
                    if 0 <= column < self.width:
                        line[column] = colour

    def line(self, x0, y0, x1, y1, colour):
        column, row = self.column(x0), self.row(y0)
        end_column, end_row = self.column(x1), self.row(y1)
        steps = max(abs(end_column - column), abs(end_row - row), 1)
        for step in range(steps + 1):
            self.set(column + round((end_column - column) * step / steps),
                     row + round((end_row - row) * step / steps), colour)

    def dot(self, x, y, radius, colour, outline=None):
        centre_column, centre_row = self.column(x), self.row(y)
        for row in range(-radius, radius + 1):
            for column in range(-radius, radius + 1):
                distance = row * row + column * column
                if distance <= radius * radius:
                    edge = outline is not None and distance > (radius - 1) * (radius - 1)
                    self.set(centre_column + column, centre_row + row, outline if edge else colour)

    def save(self, path, entries):
        write_png(path, self.image + legend(self.width, entries))


def legend(width, entries):
    """Rows of pixels: a box of each colour and its name, in as many columns as fit the width."""
    column_width = 14 + 8 + 12 * max(len(name) for _, name in entries) + 20
    columns = max(1, (width - 10) // column_width)
    rows = [[WHITE] * width for _ in range(20 + 24 * -(-len(entries) // columns))]
    rows[0] = [(200, 200, 200)] * width

    def fill(x0, y0, size_x, size_y, colour):
        for y in range(y0, y0 + size_y):
            for x in range(max(0, x0), min(width, x0 + size_x)):
                rows[y][x] = colour

    for index, (colour, name) in enumerate(entries):
        x = 10 + index % columns * column_width
        y = 13 + index // columns * 24
        fill(x, y, 14, 14, BLACK)
        fill(x + 1, y + 1, 12, 12, colour)

        # Glyphs at twice size, six columns apart
        for position, character in enumerate(name):
            drop = 4 if character in DESCENDERS else 0
            for glyph_row, digit in enumerate(FONT[character]):
                bits = int(digit, 32)
                for glyph_column in range(5):
                    if bits >> (4 - glyph_column) & 1:
                        fill(x + 22 + 12 * position + 2 * glyph_column, y + drop + 2 * glyph_row, 2, 2, BLACK)
    return rows


def write_png(path, image):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def macro_pin_edge(inst):
    box = inst.getBBox()
    unit = inst.getBlock().getDbUnitsPerMicron()
    if inst.getOrient() in ("R0", "MX"):
        return odb.Rect(box.xMin(), box.yMin(), box.xMin() + unit, box.yMax())
    return odb.Rect(box.xMax() - unit, box.yMin(), box.xMax(), box.yMax())


def cell_colour(name):
    match = SLICE_CELL.match(name)
    if match:
        return SLICE_COLOURS[int(match.group(1)) % len(SLICE_COLOURS)]
    match = PAGE_STORE_SLICE_CELL.match(name)
    if match:
        return SLICE_SHADES[int(match.group(1)) % len(SLICE_SHADES)]
    for key, colour in UNIT_COLOURS.items():
        if key in name:
            return colour
    return OTHER_COLOUR


def main():
    block = read_block(sys.argv[1])
    unit = block.getDbUnitsPerMicron()
    canvas = Canvas(block, PIXELS_PER_UM)
    canvas.box(block.getCoreArea(), BLACK, filled=False)

    # Cells by unit and slice; macros grey with their pin edge in yellow
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            canvas.box(inst.getBBox(), MACRO_COLOUR)
            canvas.box(macro_pin_edge(inst), PIN_EDGE_COLOUR)
            continue
        if master.getType() == "CORE_WELLTAP" or master.isFiller():
            continue
        canvas.box(inst.getBBox(), cell_colour(inst.getName().replace("\\", "")))

    # Keep-out and other blockages
    for blockage in block.getBlockages():
        canvas.box(blockage.getBBox(), BLACK, filled=False)

    # Pins, clocks in magenta
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        colour = CLOCK_COLOUR if term.getName().startswith("clk") else PORT_COLOUR
        for pin in term.getBPins():
            canvas.box(pin.getBBox(), colour, grow=unit)

    # Legend in rows of three: each slice beside its page-store shade, then the other units
    others = [(UNIT_COLOURS[key], UNIT_NAMES[key]) for key in UNIT_COLOURS] + [
        (OTHER_COLOUR, "other cells"),
        (MACRO_COLOUR, "macro"),
        (PIN_EDGE_COLOUR, "macro pin edge"),
        (PORT_COLOUR, "port"),
        (CLOCK_COLOUR, "clock port"),
    ]
    entries = []
    for slice_index, (colour, shade) in enumerate(zip(SLICE_COLOURS, SLICE_SHADES)):
        entries += [(colour, f"slice {slice_index}"), (shade, f"page store, slice {slice_index}"), others.pop(0)]
    entries += others
    canvas.save(sys.argv[2], entries)


if __name__ == "__main__":
    main()
