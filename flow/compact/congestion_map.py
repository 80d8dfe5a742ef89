#!/usr/bin/env python3
"""Map of the global route's congestion report over the floorplan's macros, as a PNG."""
import json
import re
import struct
import sys
import zlib

SCALE = 0.36  # pixels per um


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, plan_path, out = sys.argv[1:4]
    plan = json.load(open(plan_path))
    die = plan["die"][2]
    size = int(die * SCALE) + 1
    pixels = [[0] * (3 * size) for _ in range(size)]

    def fill(box, colour, blend=False):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(y0, 0), min(y1 + 1, size)):
            row = pixels[size - 1 - y]
            for x in range(max(x0, 0), min(x1 + 1, size)):
                if blend:
                    for k in range(3):
                        row[3 * x + k] = max(row[3 * x + k], colour[k])
                else:
                    row[3 * x:3 * x + 3] = colour

    def outline(box, colour):
        x0, y0, x1, y1 = box
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            fill(edge, colour)

    outline(plan["core"], (90, 90, 90))
    for macro in plan["macros"]:
        box = (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])
        fill(box, (40, 40, 90))
        # a bar on the pin edge
        pins = box[1] if macro["orient"] == "R0" else box[3]
        fill((box[0], pins - 3, box[2], pins + 3), (120, 200, 120))

    # gcells over capacity, from yellow (one track over) to red (eight or more)
    text = open(report).read()
    count = 0
    for capacity, usage, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        over = int(usage) - int(capacity)
        count += 1
        heat = min(max(over, 1), 8) / 8
        fill((float(x0), float(y0), float(x1), float(y1)), (255, int(255 * (1 - heat)), 0), blend=True)
    png(out, size, size, pixels)
    print(f"congestion map: {count} gcell edges over their adjusted capacity")


if __name__ == "__main__":
    main()
