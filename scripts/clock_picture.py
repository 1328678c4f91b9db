#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_picture.py
# Small PNG of clock sink latency over the die
# ------------------------------------------------------------------
#
# python3 scripts/clock_picture.py --input LEVEL_sinks.txt --png OUT [--width 640]

import argparse
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

EARLY_COLOUR = np.array((40, 70, 230), dtype=float)
LATE_COLOUR = np.array((225, 35, 30), dtype=float)
BUFFER_COLOUR = (0, 0, 0)
DOT_RADIUS = 2
BUFFER_SIZE = 4
LEGEND_HEIGHT = 26
TEXT_SCALE = 2

# 5 x 7 glyphs for the legend labels
GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11111", "00010", "00100", "00010", "00001", "10001", "01110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    "-": ("00000", "00000", "00000", "11111", "00000", "00000", "00000"),
    "p": ("00000", "00000", "11110", "10001", "11110", "10000", "10000"),
    "s": ("00000", "00000", "01110", "10000", "01110", "00001", "11110"),
    " ": ("00000",) * 7,
}


class Malformed(Exception):
    pass


# ------------------------------------------------------------------
# Input
# ------------------------------------------------------------------

def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Malformed(f"{path}:{line_number}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Malformed(f"{path}:{line_number}: '{text}' is not finite")
    return value


def read_sinks(path):
    if not path.is_file():
        raise Malformed(f"{path}: no such file")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Malformed(f"{path}: empty")

    header = {}
    sinks = []
    buffers = []
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword == "sink" and len(fields) == 7:
            x, y, early, late = (number(field, path, line_number) for field in fields[3:7])
            if early > late:
                raise Malformed(f"{path}:{line_number}: early arrival after late")
            sinks.append((x, y, late))
        elif keyword == "buffer" and len(fields) == 5:
            buffers.append(tuple(number(field, path, line_number) for field in fields[3:5]))
        elif keyword in ("level", "clock") and len(fields) == 2:
            header[keyword] = fields[1]
        elif keyword == "die" and len(fields) == 5:
            header["die"] = [number(field, path, line_number) for field in fields[1:5]]
        elif keyword in ("sinks", "buffers") and len(fields) == 2 and fields[1].isdigit():
            header[keyword] = int(fields[1])
        else:
            raise Malformed(f"{path}:{line_number}: cannot read '{line.strip()[:80]}'")

    for key in ("level", "clock", "die", "sinks", "buffers"):
        if key not in header:
            raise Malformed(f"{path}: no '{key}' line")
    if header["sinks"] != len(sinks) or header["buffers"] != len(buffers):
        raise Malformed(f"{path}: {len(sinks)} sinks and {len(buffers)} buffers listed where "
                        f"{header['sinks']} and {header['buffers']} were announced")
    if not sinks:
        raise Malformed(f"{path}: no sinks")
    x0, y0, x1, y1 = header["die"]
    if x1 <= x0 or y1 <= y0:
        raise Malformed(f"{path}: empty die")
    outside = [point for point in sinks + buffers
               if not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1)]
    if outside:
        raise Malformed(f"{path}: {len(outside)} points outside the die (first {outside[0][:2]})")
    return header, np.array(sinks), np.array(buffers).reshape(-1, 2)


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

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
        handle.write(chunk(b"tEXt", b"Software\x00Generated by scripts/clock_picture.py"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour_scale(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)[..., None]
    return (EARLY_COLOUR * (1 - fraction) + LATE_COLOUR * fraction).astype(np.uint8)


def draw_text(image, text, left, top):
    for index, character in enumerate(text):
        rows = GLYPHS[character]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * TEXT_SCALE
                    x = left + (index * 6 + column) * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = 0


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, type=Path)
    parser.add_argument("--png", required=True, type=Path)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    try:
        header, sinks, buffers = read_sinks(args.input)
    except Malformed as error:
        sys.exit(f"clock_picture: {error}")

    x0, y0, x1, y1 = header["die"]
    width = args.width
    scale = (width - 1) / (x1 - x0)
    plot_height = int(round((y1 - y0) * scale)) + 1
    image = np.full((plot_height + LEGEND_HEIGHT, width, 3), 255, dtype=np.uint8)

    def pixels(points):
        columns = np.round((points[:, 0] - x0) * scale).astype(int)
        rows = plot_height - 1 - np.round((points[:, 1] - y0) * scale).astype(int)
        return columns, rows

    # Die outline
    image[0, :] = image[plot_height - 1, :] = 0
    image[:plot_height, 0] = image[:plot_height, width - 1] = 0

    # Sinks, latest drawn last
    late = sinks[:, 2]
    low, high = float(late.min()), float(late.max())
    span = high - low if high > low else 1.0
    order = np.argsort(late)
    columns, rows = pixels(sinks[order])
    colours = colour_scale((late[order] - low) / span)
    for dy in range(-DOT_RADIUS, DOT_RADIUS + 1):
        for dx in range(-DOT_RADIUS, DOT_RADIUS + 1):
            if dx * dx + dy * dy > DOT_RADIUS * DOT_RADIUS + 1:
                continue
            image[np.clip(rows + dy, 1, plot_height - 2), np.clip(columns + dx, 1, width - 2)] = colours

    # Tree buffers on top
    if len(buffers):
        columns, rows = pixels(buffers)
        half = BUFFER_SIZE // 2
        for dy in range(-half, BUFFER_SIZE - half):
            for dx in range(-half, BUFFER_SIZE - half):
                image[np.clip(rows + dy, 1, plot_height - 2), np.clip(columns + dx, 1, width - 2)] = BUFFER_COLOUR

    # Legend strip with the late latency range
    margin = 8
    strip_top = plot_height + 6
    low_label = f"{low:.1f} ps"
    high_label = f"{high:.1f} ps"
    strip_left = margin + text_width(low_label) + margin
    strip_right = width - margin - text_width(high_label) - margin
    ramp = colour_scale(np.linspace(0.0, 1.0, strip_right - strip_left))
    image[strip_top:strip_top + 14, strip_left:strip_right] = ramp[None, :, :]
    text_top = strip_top + (14 - 7 * TEXT_SCALE) // 2
    draw_text(image, low_label, margin, text_top)
    draw_text(image, high_label, width - margin - text_width(high_label), text_top)

    write_png(args.png, image)
    print(f"{args.png}: {header['level']} {header['clock']} at SS, {len(sinks)} sinks coloured by late "
          f"latency from {low:.1f} ps (blue) to {high:.1f} ps (red), {len(buffers)} tree buffers "
          f"(black), {width} x {image.shape[0]} px")


main()
