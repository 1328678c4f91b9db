#!/usr/bin/env python3
# ------------------------------------------------------------------
# fixed_dates.py
# GDS and SPEF copies with fixed dates
# ------------------------------------------------------------------

import argparse
import os
import re
import struct
import sys
import tempfile

# GDSII record types
HEADER = 0x00
BGNLIB = 0x01
LIBNAME = 0x02
UNITS = 0x03
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
BOUNDARY = 0x08
LAYER = 0x0D
DATATYPE = 0x0E
XY = 0x10
ENDEL = 0x11

NO_DATA = 0x00
INTEGER_2 = 0x02
INTEGER_4 = 0x03
REAL_8 = 0x05
ASCII = 0x06

RECORD = struct.Struct(">HBB")
DATED_LENGTH = RECORD.size + 24

# The date is arbitrary and stands for "no date". It fills all twelve
# words: year, month, day, hour, minute and second of the modification
# time, then of the access time.
FIXED_DATE = struct.pack(">12h", *(2000, 1, 1, 0, 0, 0) * 2)

FIXED_SPEF_DATE = b'"none"'

SPEF_HEADER = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
               b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT"}
SPEF_DATE = re.compile(rb'^(\s*\*DATE\s+)"[^"]*"')


class StreamError(Exception):
    pass


def write_through(out, write):
    """Write to a partial file and rename it, so a failure leaves no output."""
    partial = out + ".partial"
    try:
        with open(partial, "wb") as handle:
            write(handle)
        os.replace(partial, out)
    finally:
        if os.path.exists(partial):
            os.remove(partial)

# ------------------------------------------------------------------
# GDSII
# ------------------------------------------------------------------


def fix_gds_dates(data):
    """Dates of every BGNLIB and BGNSTR record, in place; returns their count."""
    size = len(data)
    offset = 0
    dated = 0
    library = False
    while True:
        if offset + RECORD.size > size:
            raise StreamError("stream ends at byte %d without ENDLIB" % offset)
        length, kind, data_type = RECORD.unpack_from(data, offset)
        if length < RECORD.size or length % 2:
            raise StreamError("record of %d bytes at byte %d" % (length, offset))
        if offset + length > size:
            raise StreamError("record at byte %d runs past the end of the stream" % offset)
        if offset == 0 and kind != HEADER:
            raise StreamError("stream does not start with a HEADER record")

        if kind == BGNLIB or kind == BGNSTR:
            if length != DATED_LENGTH or data_type != INTEGER_2:
                raise StreamError("date record of %d bytes, data type %d at byte %d" % (length, data_type, offset))
            if kind == BGNLIB:
                if library:
                    raise StreamError("second BGNLIB at byte %d" % offset)
                library = True
            elif not library:
                raise StreamError("BGNSTR ahead of BGNLIB at byte %d" % offset)
            data[offset + RECORD.size:offset + length] = FIXED_DATE
            dated += 1

        offset += length
        if kind == ENDLIB:
            break
    if not library:
        raise StreamError("no BGNLIB record")
    return dated


def copy_gds(source, out):
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    dated = fix_gds_dates(data)
    write_through(out, lambda handle: handle.write(data))
    return dated

# ------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------


def copy_spef(source, out):
    """Copy with the header's *DATE value fixed; the header ends at the first other keyword."""
    with open(source, "rb") as handle:
        head = []
        dated = False
        while True:
            line = handle.readline()
            if not line:
                break
            words = line.split(None, 1)
            keyword = words[0] if words else b""
            if not head and keyword != b"*SPEF":
                raise StreamError("first line is not *SPEF")
            if keyword.startswith(b"*") and keyword not in SPEF_HEADER:
                head.append(line)
                break
            if keyword == b"*DATE":
                if dated:
                    raise StreamError("second *DATE line in the header")
                line, found = SPEF_DATE.subn(lambda match: match.group(1) + FIXED_SPEF_DATE, line)
                if not found:
                    raise StreamError("*DATE line without a quoted date")
                dated = True
            head.append(line)
        if not dated:
            raise StreamError("no *DATE line in the header")

        def write(target):
            target.writelines(head)
            for block in iter(lambda: handle.read(1 << 20), b""):
                target.write(block)

        write_through(out, write)

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------


def gds_record(kind, data_type, body=b""):
    return RECORD.pack(RECORD.size + len(body), kind, data_type) + body


def made_up_gds(date, layer=1):
    stamp = struct.pack(">12h", *date * 2)
    return b"".join([
        gds_record(HEADER, INTEGER_2, struct.pack(">h", 600)),
        gds_record(BGNLIB, INTEGER_2, stamp),
        gds_record(LIBNAME, ASCII, b"LIB\x00"),
        gds_record(UNITS, REAL_8, bytes(range(16))),
        gds_record(BGNSTR, INTEGER_2, stamp),
        gds_record(STRNAME, ASCII, b"TOP\x00"),
        gds_record(BOUNDARY, NO_DATA),
        gds_record(LAYER, INTEGER_2, struct.pack(">h", layer)),
        gds_record(DATATYPE, INTEGER_2, struct.pack(">h", 0)),
        gds_record(XY, INTEGER_4, struct.pack(">10i", 0, 0, 0, 10, 10, 10, 10, 0, 0, 0)),
        gds_record(ENDEL, NO_DATA),
        gds_record(ENDSTR, NO_DATA),
        gds_record(ENDLIB, NO_DATA),
    ])


def made_up_spef(date, capacitance="0.5"):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "top"']
    if date:
        lines.append('*DATE "%s"' % date)
    lines += ['*VENDOR "The OpenROAD Project"', "*T_UNIT 1 NS", "*C_UNIT 1 PF", "",
              "*D_NET net1 %s" % capacitance, "*CONN", "*END", ""]
    return "\n".join(lines).encode()


def selftest():
    """Made-up views: date-only changes vanish, other changes and damaged inputs do not."""
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        def path(name, content=None):
            name = os.path.join(folder, name)
            if content is not None:
                with open(name, "wb") as handle:
                    handle.write(content)
            return name

        def read(name):
            with open(path(name), "rb") as handle:
                return handle.read()

        def fails(copy, source, what):
            try:
                copy(path(source), path("failed.out"))
            except StreamError as error:
                print("selftest found: %s: %s" % (what, error))
                if os.path.exists(path("failed.out")) or os.path.exists(path("failed.out.partial")):
                    missed.append("%s left an output" % what)
                return
            missed.append("%s passed" % what)

        # GDS
        copy_gds(path("first.gds", made_up_gds((2024, 3, 7, 9, 15, 2))), path("first.out.gds"))
        copy_gds(path("second.gds", made_up_gds((2025, 11, 30, 23, 59, 59))), path("second.out.gds"))
        copy_gds(path("layer.gds", made_up_gds((2024, 3, 7, 9, 15, 2), layer=2)), path("layer.out.gds"))
        if read("first.out.gds") != read("second.out.gds"):
            missed.append("GDS copies differing only in dates differ")
        if read("first.out.gds") == read("layer.out.gds"):
            missed.append("GDS copies differing in a layer are equal")
        if len(read("first.out.gds")) != len(read("first.gds")):
            missed.append("GDS copy changed size")
        changed = [index for index, (old, new) in enumerate(zip(read("first.gds"), read("first.out.gds"))) if old != new]
        if any(not (10 <= index < 34 or 66 <= index < 90) for index in changed):
            missed.append("GDS copy changed bytes outside the dates: %s" % changed)

        whole = made_up_gds((2024, 3, 7, 9, 15, 2))
        path("truncated.gds", whole[:150])
        path("no_endlib.gds", whole[:-4])
        path("odd_length.gds", whole[:6] + b"\x00\x1d" + whole[8:])
        path("no_bgnlib.gds", whole[:6] + whole[34:62] + whole[90:])
        path("not_gds.spef", made_up_spef("04:22:42 Friday December 25, 2026"))
        fails(copy_gds, "truncated.gds", "truncated GDS")
        fails(copy_gds, "no_endlib.gds", "GDS without ENDLIB")
        fails(copy_gds, "odd_length.gds", "GDS with an odd record length")
        fails(copy_gds, "no_bgnlib.gds", "GDS without BGNLIB")
        fails(copy_gds, "not_gds.spef", "SPEF read as GDS")

        # SPEF
        copy_spef(path("first.spef", made_up_spef("04:22:42 Friday December 25, 2026")), path("first.out.spef"))
        copy_spef(path("second.spef", made_up_spef("23:01:09 Monday May 3, 2027")), path("second.out.spef"))
        copy_spef(path("load.spef", made_up_spef("04:22:42 Friday December 25, 2026", "0.6")), path("load.out.spef"))
        if read("first.out.spef") != read("second.out.spef"):
            missed.append("SPEF copies differing only in dates differ")
        if read("first.out.spef") == read("load.out.spef"):
            missed.append("SPEF copies differing in a load are equal")
        if read("first.out.spef") != made_up_spef("none"):
            missed.append("SPEF copy is not the input with *DATE \"none\"")

        path("no_date.spef", made_up_spef(None))
        path("late_date.spef", made_up_spef(None) + b'*DATE "04:22:42 Friday December 25, 2026"\n')
        fails(copy_spef, "no_date.spef", "SPEF without *DATE")
        fails(copy_spef, "late_date.spef", "SPEF with *DATE after the header")
        fails(copy_spef, "first.gds", "GDS read as SPEF")
    for line in missed:
        print("selftest missed: " + line)
    return not missed

# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS or SPEF view with its dates fixed.")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--gds", nargs=2, metavar=("IN", "OUT"))
    group.add_argument("--spef", nargs=2, metavar=("IN", "OUT"))
    group.add_argument("--selftest", action="store_true", help="expect failures on made-up views")
    args = parser.parse_args()

    if args.selftest:
        passed = selftest()
        print("fixed_dates: selftest %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    source, out = args.gds or args.spef
    try:
        if args.gds:
            dated = copy_gds(source, out)
            print("fixed_dates: %s, %d dates fixed" % (out, dated))
        else:
            copy_spef(source, out)
            print("fixed_dates: %s, *DATE fixed" % out)
    except (StreamError, OSError) as error:
        print("fixed_dates: FAIL, %s: %s" % (source, error))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
