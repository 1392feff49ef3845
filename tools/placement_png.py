#!/usr/bin/env python3
# ============================================================================
# placement_png.py : draw a placed design as a small PNG
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 127, 96, 4

# ---------------------------------------------------------------- colours
# Units are told apart by the prefix of their cell names.
UNITS = [
    (r"^g_port\[\d\]\.u_mac\.",               (230, 159,   0)),
    (r"^g_port\[\d\]\.u_tx\.",                (240, 228,  66)),
    (r"^g_port\[\d\]\.g_analyzed\.u_parser\.", ( 86, 180, 233)),
    (r"^g_port\[\d\]\.g_analyzed\.u_lane\.",   (  0, 114, 178)),
    (r"^g_port\[\d\]\.g_forward",              (204, 121, 167)),
    (r"^u_flow_table\.",                      (  0, 158, 115)),
    (r"^u_trackers\.|^u_event_arbiter\.",     (213,  94,   0)),
    (r"^u_bank_[ab]\.u_(ctrl|io)\.",          (150, 150, 150)),
    (r"^u_bank_[ab]\.|^g_arbiter",            (120,  60, 160)),
    (r"^u_host\.",                            (180,  40,  40)),
]
OTHER = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


def write_png(path, pixels):
    rows = b""
    for y in range(HEIGHT * SCALE):
        row = bytearray([0])
        for x in range(WIDTH * SCALE):
            row += bytes(pixels[y // SCALE][x // SCALE])
        rows += bytes(row)
    header = struct.pack(">IIBBBBB", WIDTH * SCALE, HEIGHT * SCALE, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("png")
    args = parser.parse_args()

    units = [(re.compile(pattern), colour) for pattern, colour in UNITS]
    pixels = [[BACKGROUND] * WIDTH for _ in range(HEIGHT)]
    placed = 0
    with open(args.placement, newline="") as handle:
        for row in csv.DictReader(handle):
            x, y = int(row["x"]), int(row["y"])
            if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
                sys.exit(f"placement_png: cell {row['name']} at {x},{y} is off the grid")
            colour = next((c for pattern, c in units if pattern.search(row["name"])), OTHER)
            if pixels[y][x] == BACKGROUND or colour != OTHER:
                pixels[y][x] = colour
            placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cell in the file")
    write_png(args.png, pixels)
    print(f"placement_png: {placed} cells drawn into {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
