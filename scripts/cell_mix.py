# ------------------------------------------------------------------
# cell_mix.py
# Hold-buffer area and threshold mix of routed levels
# ------------------------------------------------------------------
#
# openroad -python -exit scripts/cell_mix.py --odb LEVEL=DB [--odb LEVEL=DB ...] [--selftest]

import argparse
import re
import sys

import odb

HOLD_LIMIT = 10.0
SLVT_LIMIT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Hold repair names its buffers hold<N>
HOLD_NAME = re.compile(r"^(.*/)?hold\d+$")


def measure(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL: cannot read {path}")
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / micron / micron
        flavor = FLAVOR.search(master.getName())
        if flavor is None:
            raise SystemExit(f"FAIL: {inst.getName()} has an unknown cell {master.getName()}")
        figures[flavor.group(1)] += 1
        figures["cells"] += 1
        figures["area"] += area
        if HOLD_NAME.match(inst.getName()):
            figures["hold"] += 1
            figures["hold_area"] += area
    if figures["cells"] == 0:
        raise SystemExit(f"FAIL: {path} has no standard cells")
    return figures


def judge(level, figures, hold_limit, slvt_limit):
    hold_share = 100.0 * figures["hold_area"] / figures["area"]
    slvt_share = 100.0 * figures["SL"] / figures["cells"]
    failed = hold_share >= hold_limit or slvt_share > slvt_limit
    print(f"{level:22s} cells {figures['cells']:7d}  area {figures['area']:9.1f} um2  "
          f"hold buffers {figures['hold']:5d} ({figures['hold_area']:7.1f} um2, {hold_share:4.1f}%)  "
          f"LVT {figures['L']:6d}  RVT {figures['R']:6d}  SLVT {figures['SL']:6d} ({slvt_share:4.1f}%)  "
          f"{'FAIL' if failed else 'PASS'}")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", action="append", required=True, help="LEVEL=DATABASE")
    parser.add_argument("--selftest", action="store_true",
                        help="judge the first database against limits it cannot meet; passes only if that fails")
    args = parser.parse_args()

    levels = []
    for item in args.odb:
        if "=" not in item:
            raise SystemExit(f"FAIL: --odb wants LEVEL=DATABASE, got {item}")
        level, path = item.split("=", 1)
        levels.append((level, measure(path)))

    if args.selftest:
        level, figures = levels[0]
        caught = not judge(level + " (limits 0%)", figures, 0.0, -1.0)
        print("selftest PASS: the check fails on limits of zero" if caught else "selftest FAIL")
        return 0 if caught else 1

    print(f"Limits: hold-buffer area under {HOLD_LIMIT:.0f}% of cell area, SLVT at most {SLVT_LIMIT:.0f}% of cells")
    passed = all([judge(level, figures, HOLD_LIMIT, SLVT_LIMIT) for level, figures in levels])
    print("cell_mix PASS" if passed else "cell_mix FAIL")
    return 0 if passed else 1


sys.exit(main())
