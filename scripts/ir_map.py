#!/usr/bin/env python3
"""usage: ir_map.py OUT.png SUPPLY_V LIMIT_MV BOX_CSV VOLTAGE_CSV [VOLTAGE_CSV ...]"""

import csv
import struct
import sys
import zlib

BIN_UM = 2.0
GAP_PX = 8
GREY = (200, 200, 200)
WHITE = (255, 255, 255)


def colour(drop_mv, limit_mv):
    if drop_mv > limit_mv:
        return (120, 0, 0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    t = drop_mv / limit_mv
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(round(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_drops(path, supply_v):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply_v - volts) if supply_v and volts > supply_v / 2 else volts
            pins.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                         float(row["Y location"]), drop * 1000.0))
    return pins


def panel(pins, boxes, width_um, height_um, limit_mv):
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    by_name = {}
    for name, x, y, drop in pins:
        if name in boxes:
            by_name[name] = max(drop, by_name.get(name, 0.0))
            continue
        c, r = int(x / BIN_UM), int(y / BIN_UM)
        if worst[r][c] is None or drop > worst[r][c]:
            worst[r][c] = drop
    for name, drop in by_name.items():
        x0, y0, x1, y1 = boxes[name]
        for r in range(int(y0 / BIN_UM), int(y1 / BIN_UM)):
            for c in range(int(x0 / BIN_UM), int(x1 / BIN_UM)):
                worst[r][c] = drop
    return [[GREY if v is None else colour(v, limit_mv) for v in row] for row in reversed(worst)]


def write_png(path, image, text):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00" + text.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    out, supply_v, limit_mv, box_csv = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    boxes = {}
    with open(box_csv, newline="") as handle:
        for name, x0, y0, x1, y1 in csv.reader(handle):
            boxes[name] = (float(x0), float(y0), float(x1), float(y1))
    width_um = max(b[2] for b in boxes.values()) + BIN_UM
    height_um = max(b[3] for b in boxes.values()) + BIN_UM

    panels = [panel(read_drops(path, supply_v), boxes, width_um, height_um, limit_mv)
              for path in sys.argv[5:]]
    image = []
    for r in range(len(panels[0])):
        row = []
        for index, drawn in enumerate(panels):
            if index:
                row += [WHITE] * GAP_PX
            row += drawn[r]
        image.append(row)
    write_png(out, image, "scripts/ir_map.py " + " ".join(sys.argv[2:4]))


if __name__ == "__main__":
    main()
