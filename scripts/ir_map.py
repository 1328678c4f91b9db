#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py
# Static IR-drop map of one supply net as PNG
# ------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import tempfile
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Blue (no drop) through green and yellow to red (limit and above)
STOPS = np.array([[0.0, 40, 60, 200], [0.35, 30, 170, 90], [0.7, 240, 220, 40], [1.0, 215, 40, 30]])


class MapError(Exception):
    pass


def read_voltages(path):
    """Rows of x, y and voltage from sign-off's ir/NET.voltage.csv. Every line must parse."""
    if not path.is_file():
        raise MapError(f"{path}: no such file")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise MapError(f"{path}:1: header is {header}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise MapError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                rows.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed line {','.join(row)!r}") from None
    if not rows:
        raise MapError(f"{path}: no voltages")
    values = np.array(rows)
    if not np.all(np.isfinite(values)):
        raise MapError(f"{path}: non-finite value")
    return values


def drop_grid(values, supply, bin_um):
    """Worst drop in each bin, in volts; NaN where no pin lies."""
    x, y, volts = values.T
    ground = np.median(volts) < supply / 2
    drop = volts if ground else supply - volts
    columns = int(np.ceil(x.max() / bin_um)) + 1
    rows = int(np.ceil(y.max() / bin_um)) + 1
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, ((y / bin_um).astype(int), (x / bin_um).astype(int)), drop)
    grid[np.isinf(grid)] = np.nan
    return widen_isolated(grid)[::-1], ground


def widen_isolated(grid, reach=2):
    """A macro has one row in the file, so its bin is drawn as a block to be seen."""
    filled = ~np.isnan(grid)
    padded = np.pad(filled, reach)
    rows, columns = grid.shape
    neighbours = sum(padded[reach + dy:reach + dy + rows, reach + dx:reach + dx + columns]
                     for dy in range(-reach, reach + 1) for dx in range(-reach, reach + 1))
    wide = grid.copy()
    for row, column in zip(*np.nonzero(filled & (neighbours == 1))):
        block = wide[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1]
        block[np.isnan(block)] = grid[row, column]
    return wide


def colour(grid, limit):
    share = np.clip(np.nan_to_num(grid, nan=0.0) / limit, 0.0, 1.0)
    image = np.stack([np.interp(share, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)
    image[np.isnan(grid)] = 255
    return image.astype(np.uint8)


def with_scale(image):
    """A legend bar from no drop to the limit along the bottom."""
    height, width, _ = image.shape
    bar = np.linspace(0.0, 1.0, width)
    strip = np.stack([np.interp(bar, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)
    strip = np.repeat(strip[np.newaxis], max(3, height // 25), axis=0).astype(np.uint8)
    gap = np.full((2, width, 3), 255, np.uint8)
    return np.concatenate([image, gap, strip])


def write_png(path, image, text):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\x00" + text.encode())
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(source, target, supply, limit_pct, bin_um, scale):
    values = read_voltages(source)
    grid, ground = drop_grid(values, supply, bin_um)
    limit = supply * limit_pct / 100
    image = with_scale(colour(grid, limit))
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    worst = np.nanmax(grid)
    text = (f"{source.name}: worst drop {worst * 1e3:.2f} mV ({100 * worst / supply:.2f}%), "
            f"{'ground' if ground else 'power'} net, colours 0 to {limit * 1e3:.1f} mV ({limit_pct:g}%), {bin_um:g} um bins")
    write_png(target, image, text)
    return text


def selftest():
    """Each bad input must be refused."""
    good = ",".join(COLUMNS) + "\nu_a,VDD,M1,1.0,2.0,0.69\n"
    cases = {
        "missing": None,
        "header": "Instance,Voltage\nu_a,0.69\n",
        "fields": ",".join(COLUMNS) + "\nu_a,VDD,M1,1.0,0.69\n",
        "number": ",".join(COLUMNS) + "\nu_a,VDD,M1,1.0,2.0,high\n",
        "empty": ",".join(COLUMNS) + "\n",
    }
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "good.csv").write_text(good)
        draw(folder / "good.csv", folder / "good.png", 0.7, 2.0, 1.0, 1)
        for name, text in cases.items():
            path = folder / f"{name}.csv"
            if text is not None:
                path.write_text(text)
            try:
                draw(path, folder / f"{name}.png", 0.7, 2.0, 1.0, 1)
            except MapError as error:
                print(f"refused {name}: {error}")
            else:
                print(f"accepted bad input {name}")
                failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Draw sign-off's ir/NET.voltage.csv as a drop map.")
    parser.add_argument("voltage_csv", nargs="?", type=Path)
    parser.add_argument("png", nargs="?", type=Path)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (TT)")
    parser.add_argument("--limit", type=float, default=2.0, help="drop in percent shown as full red")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--selftest", action="store_true", help="check that bad inputs are refused")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if args.voltage_csv is None or args.png is None:
        parser.error("give the voltage file and the PNG to write")
    try:
        print(draw(args.voltage_csv, args.png, args.supply, args.limit, args.bin, args.scale))
    except MapError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
