"""Draw a placed DEF of cfr_top as a small PNG: standard cells shaded by unit, macros dark.

usage: python3 scripts/layout_picture.py DEF PNG [WIDTH]
"""
import re
import struct
import sys
import zlib

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

units = [
    ("u_solver", (214, 96, 77)),
    ("u_sched", (244, 165, 130)),
    ("u_peak", (253, 219, 199)),
    ("gen_gen", (146, 197, 222)),
    ("u_delay", (67, 147, 195)),
    ("u_combine", (33, 102, 172)),
    ("u_input", (90, 174, 97)),
    ("u_regs", (166, 219, 160)),
    ("u_apb", (27, 120, 55)),
]
other = (180, 180, 180)
macro_colour = (40, 40, 40)

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die_w = die[2] - die[0]
die_h = die[3] - die[1]
height = max(1, round(width * die_h / die_w))

# sizes of the macros from their placement rows in the DEF are unknown, so take them from the LEF names
macro_size = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x21": (5.51, 11.2)}

weight = [[[0.0, 0.0, 0.0, 0.0] for _ in range(width)] for _ in range(height)]
macros = []
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components.split(";"):
    found = pattern.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    x = int(x) - die[0]
    y = int(y) - die[1]
    if master in macro_size:
        macros.append((x, y, master, orient))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    colour = other
    for prefix, unit_colour in units:
        if name.startswith(prefix):
            colour = unit_colour
            break
    column = min(width - 1, x * width // die_w)
    row = min(height - 1, height - 1 - y * height // die_h)
    cell = weight[row][column]
    cell[0] += colour[0]
    cell[1] += colour[1]
    cell[2] += colour[2]
    cell[3] += 1

# shade by the local cell count
peak = max(cell[3] for line in weight for cell in line) or 1
pixels = []
for line in weight:
    row_bytes = bytearray([0])
    for red, green, blue, count in line:
        if count == 0:
            row_bytes += bytes((255, 255, 255))
            continue
        level = min(1.0, 0.35 + 0.65 * count / peak)
        colour = (red / count, green / count, blue / count)
        row_bytes += bytes(int(255 - level * (255 - c)) for c in colour)
    pixels.append(row_bytes)

for x, y, master, orient in macros:
    w_um, h_um = macro_size[master]
    if orient in ("E", "W", "FE", "FW"):
        w_um, h_um = h_um, w_um
    x0 = x * width // die_w
    x1 = (x + int(w_um * scale)) * width // die_w
    y0 = height - 1 - (y + int(h_um * scale)) * height // die_h
    y1 = height - 1 - y * height // die_h
    for row in range(max(0, y0), min(height, y1 + 1)):
        for column in range(max(0, x0), min(width, x1 + 1)):
            pixels[row][1 + 3 * column:4 + 3 * column] = bytes(macro_colour)

# die edge
for column in range(width):
    pixels[0][1 + 3 * column:4 + 3 * column] = bytes(macro_colour)
    pixels[height - 1][1 + 3 * column:4 + 3 * column] = bytes(macro_colour)
for row in range(height):
    pixels[row][1:4] = bytes(macro_colour)
    pixels[row][3 * width - 2:3 * width + 1] = bytes(macro_colour)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    out.write(chunk(b"IEND", b""))
