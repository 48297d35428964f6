# ----------------------------------------------------------------------
# picture.py
# Canvas, text and PNG writer for run pictures
# ----------------------------------------------------------------------

import struct
import zlib

import numpy

# ----------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------

# Glyphs of 5 by 8 pixels, one hex byte a row, bit 4 at the left
GLYPHS = {
    'A': "0e11111f11111100", 'B': "1e11111e11111e00", 'C': "0e11101010110e00", 'D': "1e11111111111e00",
    'E': "1f10101e10101f00", 'F': "1f10101e10101000", 'G': "0e11101711110f00", 'H': "1111111f11111100",
    'I': "0e04040404040e00", 'J': "0702020202120c00", 'K': "1112141814121100", 'L': "1010101010101f00",
    'M': "111b151511111100", 'N': "1111191513111100", 'O': "0e11111111110e00", 'P': "1e11111e10101000",
    'Q': "0e11111115120d00", 'R': "1e11111e14121100", 'S': "0f10100e01011e00", 'T': "1f04040404040400",
    'U': "1111111111110e00", 'V': "11111111110a0400", 'W': "1111111515150a00", 'X': "11110a040a111100",
    'Y': "11110a0404040400", 'Z': "1f01020408101f00", 'a': "00000e010f110f00", 'b': "10101e1111111e00",
    'c': "00000e1010110e00", 'd': "01010f1111110f00", 'e': "00000e111f100e00", 'f': "0609081c08080800",
    'g': "00000f11110f010e", 'h': "1010161911111100", 'i': "04000c0404040e00", 'j': "020006020202120c",
    'k': "1010121418141200", 'l': "0c04040404040e00", 'm': "00001a1515111100", 'n': "0000161911111100",
    'o': "00000e1111110e00", 'p': "00001e11111e1010", 'q': "00000f11110f0101", 'r': "0000161910101000",
    's': "00000f100e011e00", 't': "08081c0808090600", 'u': "0000111111130d00", 'v': "00001111110a0400",
    'w': "0000111115150a00", 'x': "0000110a040a1100", 'y': "00001111110f010e", 'z': "00001f0204081f00",
    '0': "0e11131519110e00", '1': "040c040404040e00", '2': "0e11010204081f00", '3': "1f02040201110e00",
    '4': "02060a121f020200", '5': "1f101e0101110e00", '6': "0608101e11110e00", '7': "1f01020408080800",
    '8': "0e11110e11110e00", '9': "0e11110f01020c00", '_': "0000000000001f00", '[': "0e08080808080e00",
    ']': "0e02020202020e00", '.': "00000000000c0c00", ',': "000000000c040800", '%': "1819020408130300",
    '-': "0000001f00000000", '(': "0204080808040200", ')': "0804020202040800", '/': "0001020408100000",
    ':': "000c0c000c0c0000", '=': "00001f001f000000", '+': "0004041f04040000", '<': "0204081008040200",
    '>': "0804020102040800", "'": "0404080000000000", '#': "0a0a1f0a1f0a0a00", '*': "0004150e15040000",
    '?': "0e11010204000400",
}
GLYPH_WIDTH  = 6
GLYPH_HEIGHT = 9


def text_size(string, scale=1):
    return len(string) * GLYPH_WIDTH * scale, GLYPH_HEIGHT * scale


def text_mask(string, scale=1):
    mask = numpy.zeros((8, max(len(string), 1) * GLYPH_WIDTH), dtype=bool)
    for position, character in enumerate(string):
        code = GLYPHS.get(character, GLYPHS["?"]) if character != " " else "00" * 8
        for row in range(8):
            bits = int(code[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    mask[row, position * GLYPH_WIDTH + column] = True
    return numpy.kron(mask, numpy.ones((scale, scale), dtype=bool)).astype(bool)


# ----------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.uint8)
        self.pixels[:, :] = background

    def fill(self, x0, y0, x1, y1, colour):
        """Fills pixels x0..x1-1 and y0..y1-1, clipped to the canvas."""
        x0, x1 = max(int(x0), 0), min(int(x1), self.width)
        y0, y1 = max(int(y0), 0), min(int(y1), self.height)
        if x0 < x1 and y0 < y1:
            self.pixels[y0:y1, x0:x1] = colour

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def paste(self, x, y, image):
        height, width = image.shape[:2]
        self.pixels[y:y + height, x:x + width] = image[:self.height - y, :self.width - x]

    def text(self, x, y, string, colour, scale=1, vertical=False):
        mask = text_mask(string, scale)
        if vertical:
            mask = numpy.rot90(mask)
        x, y = int(x), int(y)
        height = min(mask.shape[0], self.height - y)
        width = min(mask.shape[1], self.width - x)
        if height > 0 and width > 0 and x >= 0 and y >= 0:
            self.pixels[y:y + height, x:x + width][mask[:height, :width]] = colour

    def colour_bar(self, x, y, width, height, colours, labels, label_colour):
        """Vertical bands from bottom to top, one label a band edge."""
        band = height / len(colours)
        for index, colour in enumerate(colours):
            self.fill(x, y + height - (index + 1) * band, x + width, y + height - index * band, colour)
        for index, label in enumerate(labels):
            if label:
                self.text(x + width + 4, y + height - index * band - 4, label, label_colour)

    def write(self, path, limit):
        """Writes an indexed PNG where the colours allow it; returns the size in bytes."""
        flat = self.pixels.reshape(-1, 3)
        packed = (flat[:, 0].astype(numpy.uint32) << 16) | (flat[:, 1].astype(numpy.uint32) << 8) | flat[:, 2]
        palette, index = numpy.unique(packed, return_inverse=True)
        if len(palette) <= 256:
            rows = index.astype(numpy.uint8).reshape(self.height, self.width)
            colour_type = 3
            colours = numpy.stack([(palette >> 16) & 255, (palette >> 8) & 255, palette & 255], axis=1)
            extra = [(b"PLTE", colours.astype(numpy.uint8).tobytes())]
        else:
            rows = self.pixels.reshape(self.height, self.width * 3)
            colour_type = 2
            extra = []
        data = numpy.zeros((self.height, rows.shape[1] + 1), dtype=numpy.uint8)
        data[:, 1:] = rows
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, colour_type, 0, 0, 0)
        chunks = [(b"IHDR", header)] + extra + [(b"IDAT", zlib.compress(data.tobytes(), 9)), (b"IEND", b"")]
        body = b"\x89PNG\r\n\x1a\n"
        for kind, content in chunks:
            body += struct.pack(">I", len(content)) + kind + content + struct.pack(">I", zlib.crc32(kind + content))
        if len(body) > limit:
            raise ValueError(f"{path} would take {len(body)} bytes, over {limit}")
        with open(path, "wb") as png:
            png.write(body)
        return len(body)


# ----------------------------------------------------------------------
# Die frame
# ----------------------------------------------------------------------

class Frame:
    """Maps database units of the die onto a pixel rectangle of a canvas."""

    def __init__(self, die, left, top, width):
        self.die = die
        self.left = left
        self.top = top
        self.scale = width / die[2]
        self.width = width
        self.height = int(round(die[3] * self.scale))

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[1] + self.die[3] - value) * self.scale

    def box(self, x0, y0, x1, y1):
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)
