#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_builds.py
# Where two builds of one level first differ
# ------------------------------------------------------------------
"""Compare the stage results of one level in two build folders.

Each stage's results (databases, netlists, SDC, parasitics, in flow
order) are compared by SHA-256. A netlist or SDC is compared after the
build's own folder names are replaced by a fixed word, since Yosys writes
the source path into each cell's src attribute, and an SDC as a sorted set
of lines, since OpenSTA writes its per-cell derates in memory order. The first stage whose
results differ is printed, with the result files that differ.

    python3 scripts/compare_builds.py --level jones_unit BUILD_A BUILD_B
    python3 scripts/compare_builds.py --selftest

Exit status 0 when every stage present in both builds matches, 1 when a
stage differs, 2 when a build lacks a stage result that the other has or
when a file cannot be read. --selftest plants a one-byte change in a copy
of a stage result and must see it.
"""

import argparse
import hashlib
import os
import re
import shutil
import sys
import tempfile

# Results of each stage, in flow order
STAGES = [
    ("synthesis", ["1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["2_1_floorplan.odb", "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb",
                   "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("placement", ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb",
                   "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("clock tree", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("global route", ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("detailed route", ["5_2_eco_0.odb", "5_2_eco_0.spef"]),
    ("ECO", ["5_2_eco_1.odb", "5_2_eco_1.spef", "5_2_eco_2.odb", "5_2_eco_2.spef",
             "5_2_eco_3.odb", "5_2_eco_3.spef", "5_2_route.odb"]),
    ("fill", ["5_3_fillcell.odb", "5_route.odb"]),
    ("final", ["6_final.odb", "6_final.v", "6_final.spef", "6_final.sdc"]),
]

TEXT = (".v", ".sdc", ".spef")


def digest(path, root):
    """SHA-256 of a result; text has the build's folder replaced."""
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(TEXT):
        data = data.replace(os.fsencode(root), b"BUILD")
        data = re.sub(rb"[^\s\"]*/rtl/", b"SOURCES/rtl/", data)
        # Date lines of SPEF and Verilog headers
        data = re.sub(rb'\*DATE "[^"]*"', b'*DATE ""', data)
    if path.endswith(".sdc"):
        # OpenSTA writes the derates of library cells in the order of
        # their memory addresses; the commands are independent of each
        # other, so an SDC is compared as a set of lines
        data = b"\n".join(sorted(data.split(b"\n")))
    return hashlib.sha256(data).hexdigest()


def results_dir(build, level):
    return os.path.join(build, "flow", level, "results", "asap7", level, "base")


def compare(build_a, build_b, level, out=sys.stdout):
    dir_a = results_dir(build_a, level)
    dir_b = results_dir(build_b, level)
    for folder in (dir_a, dir_b):
        if not os.path.isdir(folder):
            print(f"ERROR: no results folder {folder}", file=out)
            return 2
    root_a = os.path.realpath(build_a)
    root_b = os.path.realpath(build_b)
    status = 0
    first = None
    print(f"{'Stage':16s} {'Result':24s} {'A':16s} {'B':16s}", file=out)
    for stage, names in STAGES:
        for name in names:
            path_a = os.path.join(dir_a, name)
            path_b = os.path.join(dir_b, name)
            have_a = os.path.exists(path_a)
            have_b = os.path.exists(path_b)
            if not have_a and not have_b:
                continue
            if have_a != have_b:
                print(f"{stage:16s} {name:24s} {'present' if have_a else 'missing':16s} "
                      f"{'present' if have_b else 'missing':16s} MISSING", file=out)
                status = max(status, 2)
                continue
            sum_a = digest(path_a, root_a)
            sum_b = digest(path_b, root_b)
            verdict = "same" if sum_a == sum_b else "DIFFERS"
            print(f"{stage:16s} {name:24s} {sum_a[:16]} {sum_b[:16]} {verdict}", file=out)
            if sum_a != sum_b:
                status = max(status, 1)
                if first is None:
                    first = (stage, name)
    if first:
        print(f"FIRST DIFFERENCE: {first[0]}, {first[1]}", file=out)
    elif status == 0:
        print("SAME: every stage result present in both builds matches", file=out)
    return status


def selftest():
    """A planted one-byte change in a copy of a result must be found."""
    work = tempfile.mkdtemp(prefix="compare_builds_")
    try:
        level = "selftest"
        for name in ("a", "b"):
            folder = results_dir(os.path.join(work, name), level)
            os.makedirs(folder)
            with open(os.path.join(folder, "3_place.odb"), "wb") as handle:
                handle.write(bytes(range(256)) * 64)
            with open(os.path.join(folder, "1_2_yosys.v"), "w") as handle:
                handle.write(f'(* src = "{work}/{name}/rtl/x.sv:1" *)\nmodule x; endmodule\n')
        sink = open(os.devnull, "w")
        same = compare(os.path.join(work, "a"), os.path.join(work, "b"), level, sink)
        planted = os.path.join(results_dir(os.path.join(work, "b"), level), "3_place.odb")
        with open(planted, "r+b") as handle:
            handle.seek(1000)
            handle.write(b"\xff")
        differs = compare(os.path.join(work, "a"), os.path.join(work, "b"), level, sink)
        os.remove(planted)
        missing = compare(os.path.join(work, "a"), os.path.join(work, "b"), level, sink)
        sink.close()
    finally:
        shutil.rmtree(work)
    ok = same == 0 and differs == 1 and missing == 2
    print(f"selftest: equal builds {same}, planted byte {differs}, missing result {missing}: "
          f"{'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", default="jones_unit")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("builds", nargs="*")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if len(args.builds) != 2:
        parser.error("two build folders are needed")
    return compare(args.builds[0], args.builds[1], args.level)


if __name__ == "__main__":
    sys.exit(main())
