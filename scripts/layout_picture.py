# ----------------------------------------------------------------------------
# layout_picture.py    small PNG of a placed database, colored by unit
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE

import struct
import sys
import zlib

import odb

UNIT_COLORS = [
    ("u_rpn_intake", (214, 39, 40)),
    ("u_box_decode", (255, 127, 14)),
    ("u_topk_sorter", (188, 189, 34)),
    ("u_nms", (140, 86, 75)),
    ("u_cfg_", (127, 127, 127)),
    ("u_frame_ctrl", (127, 127, 127)),
    ("u_fill_intake", (148, 103, 189)),
    ("u_proposal_seq", (227, 119, 194)),
    ("u_sample_gen", (23, 190, 207)),
    ("u_bank_arbiter", (31, 119, 180)),
    ("u_bank_regs", (31, 119, 180)),
    ("u_crossbar", (44, 160, 44)),
    ("u_lerp_slot_0", (255, 187, 120)),
    ("u_lerp_slot_1", (152, 223, 138)),
    ("u_reorder", (197, 176, 213)),
    ("u_bin_accum", (196, 156, 148)),
    ("u_pool_out", (247, 182, 210)),
]
MACRO_COLOR = (90, 90, 90)
OTHER_COLOR = (200, 200, 200)
PIXEL_UM = 0.5


def color_of(name):
    for prefix, color in UNIT_COLORS:
        if name.startswith(prefix):
            return color
    return OTHER_COLOR


def write_png(path, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(rows[0]), len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[-2], sys.argv[-1]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() * PIXEL_UM
    die = block.getDieArea()
    width = int(die.xMax() / scale) + 1
    height = int(die.yMax() / scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    # macros first, cells on top
    instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    placed = 0
    for inst in instances:
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            color = MACRO_COLOR
        elif master.getType() == "CORE":
            color = color_of(inst.getName())
        else:
            continue
        placed += 1
        for y in range(int(box.yMin() / scale), max(int(box.yMax() / scale), int(box.yMin() / scale) + 1)):
            for x in range(int(box.xMin() / scale), max(int(box.xMax() / scale), int(box.xMin() / scale) + 1)):
                image[height - 1 - y][x] = color

    if placed == 0:
        raise SystemExit(f"error: no placed instance in {database}")
    write_png(picture, image)
    print(f"picture: {placed} instances, {width} x {height} pixels, {picture}")


main()
