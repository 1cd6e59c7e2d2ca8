import struct
import sys
import zlib

import numpy

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# BOXES
boxes = []
for line in open(boxes_path):
    kind, *numbers = line.split()
    boxes.append((kind, *map(float, numbers)))
die = next(box for box in boxes if box[0] == "die")
if len(sys.argv) > 4:
    die = ("die", *map(float, sys.argv[4].split(",")))
scale = width / (die[3] - die[1])
height = max(1, int(round((die[4] - die[2]) * scale)))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# PICTURE
# Blocks and macros go first and cells over them; the supply straps are left out, since they hide
# everything else at this scale. Pins are widened to one pixel at least. Marked cells (an ECO's)
# are drawn last. A window in um (left,bottom,right,top) can replace the die.
colors = {"block": (168, 200, 232), "macro": (240, 160, 64), "cell": (64, 72, 80), "pin": (208, 32, 32),
          "mark": (0, 190, 0)}
for kind in ("block", "macro", "cell", "pin", "mark"):
    for _, left, bottom, right, top in (box for box in boxes if box[0] == kind):
        x0 = int((left - die[1]) * scale)
        x1 = max(x0 + 1, int((right - die[1]) * scale))
        y0 = int((bottom - die[2]) * scale)
        y1 = max(y0 + 1, int((top - die[2]) * scale))
        if x1 <= 0 or x0 >= width or y1 <= 0 or y0 >= height:
            continue
        image[max(0, height - y1):max(0, height - y0), max(0, x0):min(width, x1)] = colors[kind]
        if kind == "mark":
            # A frame 5 pixels out, since a single cell is only a few pixels wide.
            top_row, bottom_row = max(0, height - y1 - 5), min(height - 1, height - y0 + 4)
            left_col, right_col = max(0, x0 - 5), min(width - 1, x1 + 4)
            image[top_row, left_col:right_col + 1] = image[bottom_row, left_col:right_col + 1] = colors[kind]
            image[top_row:bottom_row + 1, left_col] = image[top_row:bottom_row + 1, right_col] = colors[kind]
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0

# PNG FILE
rows = b"".join(b"\x00" + row.tobytes() for row in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")]
with open(png_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        stream.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"{png_path}: {width} x {height} pixels")
