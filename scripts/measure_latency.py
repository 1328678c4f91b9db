#!/usr/bin/env python3
# ------------------------------------------------------------------
# measure_latency.py
# Broadcast and drain latency of the RTL
# ------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="Measure broadcast and drain latency in Verilator.")
    parser.add_argument("--max-cycles", type=int, default=5, help="bound for both latencies")
    parser.add_argument("--build", default=str(ROOT / "build" / "latency"), help="build directory")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1

    design = json.loads((ROOT / "designs" / "visibility_predictor.json").read_text())
    memories = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "memories").glob("*.sv"))
    sources = memories + design["files"] + ["tests/latency_tb.sv"]

    # build
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "latency_tb", "-Mdir", str(build), "-j", "4"] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL: build")
        return 1

    # run
    result = subprocess.run([str(build / "Vlatency_tb")], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.startswith("LATENCY")]
    print("\n".join(lines))

    failures = []
    if result.returncode != 0 or any("ERROR" in line for line in lines):
        failures.append("simulation error")

    broadcast = {}
    for line in lines:
        match = re.match(r"LATENCY broadcast engine(\d) min (-?\d+) max (-?\d+) words (\d+)", line)
        if match:
            engine, low, high, words = (int(g) for g in match.groups())
            broadcast[engine] = (low, high, words)
    drain = {}
    for line in lines:
        match = re.match(r"LATENCY drain beat(\d) min (-?\d+) max (-?\d+) reads (\d+)", line)
        if match:
            beat, low, high, reads = (int(g) for g in match.groups())
            drain[beat] = (low, high, reads)

    if sorted(broadcast) != [0, 1, 2, 3] or sorted(drain) != [0, 1]:
        failures.append("measurement incomplete")
    else:
        values = set()
        for engine, (low, high, words) in broadcast.items():
            if words == 0:
                failures.append(f"engine{engine} saw no table write")
            if low != high:
                failures.append(f"engine{engine} broadcast latency varies ({low}..{high})")
            values.add(high)
        if len(values) > 1:
            failures.append(f"broadcast latency differs between engines {sorted(values)}")
        if max(values) > args.max_cycles:
            failures.append(f"broadcast latency {max(values)} above {args.max_cycles}")
        for beat, (low, high, reads) in drain.items():
            if reads == 0:
                failures.append("no drain read seen")
            if high > args.max_cycles:
                failures.append(f"drain latency to beat {beat} is {high}, above {args.max_cycles}")

    print()
    print(f"{'measurement':24s} {'cycles':>8s} {'bound':>6s}")
    for engine, (low, high, _) in sorted(broadcast.items()):
        print(f"{'broadcast engine' + str(engine):24s} {high:8d} {args.max_cycles:6d}")
    for beat, (low, high, _) in sorted(drain.items()):
        print(f"{'drain beat ' + str(beat):24s} {high:8d} {args.max_cycles:6d}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
