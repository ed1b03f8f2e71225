# Raster drawing for the pictures

import struct
import zlib

import numpy

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 at the left, descenders an eighth row
GLYPHS = {
    " ": "00000000000000", "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    ",": "0000000C040800", "-": "0000001F000000", ".": "00000000000C0C", "/": "00010204081000",
    ":": "000C0C000C0C00", "=": "00001F001F0000", "[": "0E08080808080E", "]": "0E02020202020E",
    "_": "0000000000001F", "<": "02040810080402", ">": "08040201020408", "+": "0004041F040400",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "020006020202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E11111E1010",
    "q": "00000F11110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "00001111110F010E", "z": "00001F0204081F",
}

CHARACTER_WIDTH = 6
CHARACTER_HEIGHT = 8


def glyph_rows(character):
    code = GLYPHS[character]
    return [int(code[2 * row:2 * row + 2], 16) for row in range(len(code) // 2)]


def text_width(text, scale=1):
    return len(text) * CHARACTER_WIDTH * scale


def draw_text(image, x, y, text, colour, scale=1):
    """Draw text with its top left corner at column x, row y, clipped to the image."""
    height, width = image.shape[:2]
    for index, character in enumerate(text):
        left = x + index * CHARACTER_WIDTH * scale
        for row, bits in enumerate(glyph_rows(character)):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    x0, y0 = max(left + column * scale, 0), max(top, 0)
                    x1, y1 = min(left + (column + 1) * scale, width), min(top + scale, height)
                    if x0 < x1 and y0 < y1:
                        image[y0:y1, x0:x1] = colour


def fill_rectangle(image, x0, y0, x1, y1, colour):
    height, width = image.shape[:2]
    x0, y0 = max(int(x0), 0), max(int(y0), 0)
    x1, y1 = min(int(x1), width), min(int(y1), height)
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = colour


def outline_rectangle(image, x0, y0, x1, y1, colour, thickness=1):
    fill_rectangle(image, x0, y0, x1, y0 + thickness, colour)
    fill_rectangle(image, x0, y1 - thickness, x1, y1, colour)
    fill_rectangle(image, x0, y0, x0 + thickness, y1, colour)
    fill_rectangle(image, x1 - thickness, y0, x1, y1, colour)


def write_png(path, image):
    """Write an 8-bit RGB array of shape (rows, columns, 3)."""
    image = numpy.ascontiguousarray(image, dtype=numpy.uint8)
    height, width = image.shape[:2]
    raw = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))
