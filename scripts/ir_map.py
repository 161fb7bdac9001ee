# ----------------------------------------------------------------------------
# ir_map.py    PNG map of the static drop that signoff's ir check wrote
# ----------------------------------------------------------------------------

# Run as: python3 scripts/ir_map.py IR_FOLDER PICTURE [SUPPLY_V]
# IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv (Instance,Terminal,Layer,X location,
# Y location,Voltage). The picture has the VDD drop on top and the VSS rise below, each in
# 2 um bins (worst pin of the bin), black for no pin, blue to red from 0 to the worst value.

import csv
import os
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 3


def write_png(path, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = len(rows), len(rows[0])
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def color(fraction):
    fraction = min(1.0, max(0.0, fraction))
    if fraction < 0.5:
        return (0, int(510 * fraction), int(255 * (1 - 2 * fraction)))
    return (int(510 * (fraction - 0.5)), int(255 * (2 - 2 * fraction)), 0)


def read_drop(path, supply, net):
    drops = {}
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            key = (int(x / BIN_UM), int(y / BIN_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            count += 1
    if not count:
        sys.exit(f"ir_map: no pin in {path}")
    return drops, count


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: ir_map.py IR_FOLDER PICTURE [SUPPLY_V]")
    folder, picture = sys.argv[1:3]
    supply = float(sys.argv[3]) if len(sys.argv) == 4 else 0.7
    maps = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"ir_map: {path} is missing")
        maps[net] = read_drop(path, supply, net)
    columns = 1 + max(x for drops, _ in maps.values() for x, _ in drops)
    lines = 1 + max(y for drops, _ in maps.values() for _, y in drops)
    image = []
    for net in ("VDD", "VSS"):
        drops, count = maps[net]
        worst = max(drops.values())
        print(f"ir_map: {net} worst {1000 * worst:.1f} mV ({100 * worst / supply:.2f}% of {supply} V), {count} pins")
        for y in reversed(range(lines)):
            row = []
            for x in range(columns):
                pixel = color(drops[(x, y)] / worst) if (x, y) in drops and worst > 0 else (0, 0, 0)
                row.extend([pixel] * SCALE)
            image.extend([row] * SCALE)
        image.extend([[(255, 255, 255)] * (columns * SCALE)] * 2)
    write_png(picture, image[:-2])
    print(f"ir_map: {picture}, {columns * SCALE} x {len(image) - 2} pixels, {BIN_UM} um bins")


if __name__ == "__main__":
    main()
