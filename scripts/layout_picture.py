#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Draws placed cells by unit into a PNG
# ============================================================================

import struct
import sys
import zlib

PALETTE = [(0x4e, 0x79, 0xa7), (0xf2, 0x8e, 0x2b), (0xe1, 0x57, 0x59), (0x76, 0xb7, 0xb2),
           (0x59, 0xa1, 0x4f), (0xed, 0xc9, 0x48), (0xb0, 0x7a, 0xa1), (0xff, 0x9d, 0xa7),
           (0x9c, 0x75, 0x5f), (0x86, 0xbc, 0xdb)]
FIXED = {"tap": (0xd8, 0xd8, 0xd8), "logic": (0xb4, 0xb4, 0xb4), "macro": (0x30, 0x30, 0x30), "pin": (0xd0, 0x00, 0x00)}
OTHER = (0xa0, 0xa0, 0xa0)


def read_boxes(path):
    die = None
    boxes = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "cell":
            boxes.append(([float(value) for value in fields[1:5]], fields[5]))
        elif fields[0] == "pin":
            boxes.append(([float(value) for value in fields[1:5]], "pin"))
    if die is None:
        sys.exit("layout_picture: no die line in " + path)
    return die, boxes


def unit_colors(boxes, units):
    counts = {}
    for _, kind in boxes:
        counts[kind] = counts.get(kind, 0) + 1
    colors = dict(FIXED)
    ranked = [kind for kind in sorted(counts, key=counts.get, reverse=True) if kind not in FIXED]
    for rank, kind in enumerate(ranked[:units]):
        colors[kind] = PALETTE[rank % len(PALETTE)]
    return colors


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py BOXES PNG WIDTH_PIXELS")
    die, boxes = read_boxes(sys.argv[1])
    width = int(sys.argv[3])
    scale = width / (die[2] - die[0])
    height = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = [[255] * (3 * width) for _ in range(height)]
    colors = unit_colors(boxes, len(PALETTE))
    order = sorted(boxes, key=lambda item: (item[1] == "pin", item[1] != "logic"))
    for (x0, y0, x1, y1), kind in order:
        color = colors.get(kind, OTHER)
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, max(top, int((die[3] - y0) * scale)))
        for row in range(top, bottom + 1):
            line = pixels[row]
            for column in range(left, right + 1):
                line[3 * column:3 * column + 3] = color
    for column in range(width):
        pixels[0][3 * column:3 * column + 3] = (0, 0, 0)
        pixels[height - 1][3 * column:3 * column + 3] = (0, 0, 0)
    for row in range(height):
        pixels[row][0:3] = (0, 0, 0)
        pixels[row][3 * width - 3:3 * width] = (0, 0, 0)
    write_png(sys.argv[2], width, height, pixels)
    legend = ", ".join(f"{kind} #{r:02x}{g:02x}{b:02x}" for kind, (r, g, b) in colors.items())
    print(f"layout_picture: {len(boxes)} boxes, {width} x {height} pixels; {legend}")


if __name__ == "__main__":
    main()
