#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_xcheck.py
# Four-state check of control outputs after reset
# ------------------------------------------------------------------

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="Icarus check that no control output is X after reset.")
    parser.add_argument("--core-reset-cycles", type=int, default=32)
    parser.add_argument("--ring-reset-cycles", type=int, default=8)
    parser.add_argument("--check-cycles", type=int, default=400, help="core_clk cycles checked after release")
    parser.add_argument("--check-from-start", action="store_true",
                        help="also check while reset is still propagating (expected to fail)")
    parser.add_argument("--no-reset", action="store_true", help="never assert reset (expected to fail)")
    parser.add_argument("--outputs", default="load_credit,vis_valid,vis_last,ring_out_valid",
                        help="comma-separated control outputs to check")
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_xcheck"), help="build directory")
    parser.add_argument("--netlist", action="store_true",
                        help="run on the top and partition netlists with the cell models")
    parser.add_argument("--stage", default="6_final", help="ORFS result whose netlists are used")
    parser.add_argument("--netlist-file", action="append", default=[],
                        help="netlist to use instead of the stage results (repeat for each module)")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1

    design = json.loads((ROOT / "designs" / "visibility_predictor.json").read_text())
    memories = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "memories").glob("*.sv"))
    sources = memories + design["files"] + ["tests/reset_xcheck_tb.sv"]
    image_name = "reset_xcheck.vvp"

    # Netlists with the cell models, whose flops start at X
    if args.netlist:
        import scan_shift
        try:
            netlists = [Path(path).resolve() for path in args.netlist_file] or \
                scan_shift.level_netlists("visibility_predictor", args.stage)
            models = scan_shift.cell_models()
        except scan_shift.NetlistError as error:
            print(f"FAIL: {error}")
            return 1
        for path in netlists:
            print(f"netlist {path}")
        sources = [str(models)] + memories + [str(path) for path in netlists] + ["tests/reset_xcheck_tb.sv"]
        image_name = "reset_xcheck_netlist.vvp"

    # compile
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / image_name
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(image)] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        print("FAIL: iverilog could not compile the design")
        return 1

    # simulate
    names = ["load_credit", "vis_valid", "vis_last", "ring_out_valid"]
    selected = [name.strip() for name in args.outputs.split(",") if name.strip()]
    unknown = sorted(set(selected) - set(names))
    if unknown or not selected:
        print(f"FAIL: unknown outputs {unknown}")
        return 1
    mask = sum(1 << names.index(name) for name in selected)
    plusargs = [f"+outputs={mask}",f"+core_reset_cycles={args.core_reset_cycles}",
                f"+ring_reset_cycles={args.ring_reset_cycles}",
                f"+check_cycles={args.check_cycles}"]
    if args.check_from_start:
        plusargs.append("+check_from_start")
    if args.no_reset:
        plusargs.append("+no_reset")
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, cwd=ROOT, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL: simulation timed out")
        return 1
    output = result.stdout.strip().splitlines()
    print("\n".join(output[-14:]))

    if result.returncode != 0 or "XCHECK PASS" not in output:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
