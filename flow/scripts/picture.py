"""Draw the placed cells of a DEF as a small PNG, coloured by unit.

usage: picture.py DEF PNG WIDTH LEF [LEF ...]

Each cell is filled in the colour of the first rule below whose pattern
appears in its instance name; macros are drawn grey with a dark frame.
"""
import re
import struct
import sys
import zlib

UNITS = [
    ("u_crc", (214, 39, 40)),
    ("u_decoder", (31, 119, 180)),
    ("u_classify", (23, 190, 207)),
    ("u_apply", (148, 103, 189)),
    ("u_merge", (44, 160, 44)),
    ("datapath", (255, 187, 120)),
    ("slot", (227, 119, 194)),
    ("counters", (188, 189, 34)),
    ("regs", (140, 86, 75)),
    ("ring_node", (255, 127, 14)),
    ("u_head", (255, 127, 14)),
    ("u_arbiter", (227, 119, 194)),
    ("u_tile", (200, 200, 200)),
    ("u_ram", (160, 160, 160)),
]
OTHER = (120, 120, 120)
TAP = (225, 225, 225)
BACKGROUND = (255, 255, 255)


def macro_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = placed.search(" ".join(entry.split()))
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def colour(name, master):
    if master.startswith("TAPCELL") or "TAP" in master:
        return TAP
    for pattern, rgb in UNITS:
        if pattern in name:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])
    die, cells = read_def(def_file)
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, rgb):
        column0 = max(0, int((left - x0) * scale))
        column1 = min(width, max(column0 + 1, int((right - x0) * scale)))
        row0 = max(0, int((y1 - top) * scale))
        row1 = min(height, max(row0 + 1, int((y1 - bottom) * scale)))
        for row in range(row0, row1):
            start = (row * width + column0) * 3
            pixels[start:start + (column1 - column0) * 3] = bytes(rgb) * (column1 - column0)

    # taps first, so logic shows over them
    ordered = sorted(cells, key=lambda cell: colour(cell[0], cell[1]) != TAP)
    for name, master, x, y, orient in ordered:
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        rgb = colour(name, master)
        if cell_width * cell_height > 100.0:
            fill(x, y, x + cell_width, y + cell_height, (60, 60, 60))
            fill(x + 1.0, y + 1.0, x + cell_width - 1.0, y + cell_height - 1.0, rgb)
        else:
            fill(x, y, x + cell_width, y + cell_height, rgb)

    write_png(png_file, width, height, pixels)


if __name__ == "__main__":
    main()
