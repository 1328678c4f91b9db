# ------------------------------------------------------------------
# layout_picture.py
# Small PNG of a placed or routed database
# ------------------------------------------------------------------
#
# openroad -python -exit scripts/layout_picture.py --odb DB --png OUT [--lef LEF ...]

import argparse
import struct
import sys
import zlib

import numpy as np
import odb

COLOURS = {
    "macro":    (120, 120, 120),
    "block":    (70, 110, 170),
    "tap":      (200, 200, 200),
    "clock":    (230, 60, 60),
    "u_jones":  (230, 170, 40),
    "u_engine": (80, 170, 90),
    "u_load":   (180, 90, 200),
    "u_ring":   (60, 190, 200),
    "u_drain":  (220, 110, 60),
    "other":    (90, 140, 220),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return COLOURS["macro"]
    name = inst.getName()
    cell = master.getName()
    if cell.startswith("TAPCELL"):
        return COLOURS["tap"]
    if cell.startswith("BUF") and name.startswith("clkbuf"):
        return COLOURS["clock"]
    for prefix in ("u_jones", "u_engine", "u_load", "u_ring", "u_drain"):
        if name.startswith(prefix):
            return COLOURS[prefix]
    return COLOURS["other"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        sys.exit(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    height = max(1, int(die.dy() * scale))
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    # Cells first, macros and partitions on top with an outline
    insts = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
    for inst in insts:
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
        y1 = height - int((box.yMin() - die.yMin()) * scale)
        image[max(0, y0):y1, max(0, x0):x1] = colour_of(inst)
        if inst.getMaster().isBlock():
            image[max(0, y0):y1, max(0, x0)] = 0
            image[max(0, y0):y1, min(args.width, x1) - 1] = 0
            image[max(0, y0), max(0, x0):x1] = 0
            image[min(height, y1) - 1, max(0, x0):x1] = 0

    # Die outline
    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    write_png(args.png, image)
    print(f"wrote {args.png}: {args.width} x {height} px, die {die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um")


main()
