import os
import re

import pya

# DIE AND CELL PLACES
# The rev2 layout's picture with the ECO's cells and the spare groups marked.
# The ECO's cells are the cells that the rev2 stage placed and routed, less
# the spare cells and the spare clock tree; each group is marked at its point
# from the spare list. The picture of the layout shows the die with an equal
# margin of pixels on every side, so the scale and the margin follow from the
# image size and the die size.
def_lines = open(os.environ["DEF_IN"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_lines).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_lines).groups()]
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units

eco_cells = set()
if os.environ.get("ECO_CELLS"):
    eco_cells = {line.split()[0] for line in open(os.environ["ECO_CELLS"])
                 if line.strip() and not line.startswith("spare_") and "spare_clock" not in line}
# The rev3 picture marks the spare cells that the metal-only change uses.
used_spares = set()
if os.environ.get("USED_SPARES"):
    used_spares = {line.split()[0] for line in open(os.environ["USED_SPARES"]) if line.strip() and not line.startswith("#")}
groups = []
for line in open(os.environ["SPARE_LIST"]):
    words = line.split()
    if words and words[0] == "group":
        groups.append((float(words[3]), float(words[4])))
if not groups:
    raise SystemExit(f"rev2_picture.py: no group in {os.environ['SPARE_LIST']}")
places = []
used_places = []
for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_lines, re.MULTILINE):
    if match.group(1) in eco_cells:
        places.append((int(match.group(2)) / units, int(match.group(3)) / units))
    if match.group(1) in used_spares:
        used_places.append((int(match.group(2)) / units, int(match.group(3)) / units))
if len(used_places) != len(used_spares):
    raise SystemExit(f"rev2_picture.py: {len(used_spares) - len(used_places)} used spares are not in the DEF")

image = pya.PixelBuffer.read_png(os.environ["IMAGE_IN"])
width = image.width()
height = image.height()
scale = (width - height) / (die_width - die_height)
margin = (width - die_width * scale) / 2

# MARKERS
# A red hollow square around each ECO cell, a cyan one around each spare
# group, a larger magenta one around each used spare, and the die outline to
# show that the markers line up with the layout.
red = 0xFFFF1010
cyan = 0xFF10E0FF
yellow = 0xFFFFE000
magenta = 0xFFFF20FF


def draw_box(left, bottom, right, top, colour, thickness):
    for x in range(max(left, 0), min(right, width - 1) + 1):
        for offset in range(thickness):
            for y in (bottom - offset, top + offset):
                if 0 <= y < height:
                    image.set_pixel(x, y, colour)
    for y in range(max(top, 0), min(bottom, height - 1) + 1):
        for offset in range(thickness):
            for x in (left - offset, right + offset):
                if 0 <= x < width:
                    image.set_pixel(x, y, colour)


def pixel(x_um, y_um):
    return round(margin + x_um * scale), round(height - 1 - margin - y_um * scale)


left, bottom = pixel(0, 0)
right, top = pixel(die_width, die_height)
draw_box(left, bottom, right, top, yellow, 1)
for x_um, y_um in places:
    x, y = pixel(x_um, y_um)
    draw_box(x - 5, y + 5, x + 5, y - 5, red, 2)
for x_um, y_um in groups:
    x, y = pixel(x_um, y_um)
    draw_box(x - 9, y + 9, x + 9, y - 9, cyan, 3)
for x_um, y_um in used_places:
    x, y = pixel(x_um, y_um)
    draw_box(x - 16, y + 16, x + 16, y - 16, magenta, 4)

image.write_png(os.environ["IMAGE_OUT"])
print(f"marked {len(places)} of {len(eco_cells)} ECO cells, {len(groups)} spare groups and {len(used_places)} used spares "
      f"on {os.environ['IMAGE_OUT']}")
