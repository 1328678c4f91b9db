#!/usr/bin/env python3
# ------------------------------------------------------------------
# engine_rate.py
# Baseline engine alone at each legal COMPLEX_MULTIPLIERS: results
# against the model and cycles per source at its ports
# ------------------------------------------------------------------
#
# The top level builds its engines at the default of 3, so neither the
# top-level bench nor the signoff bench (which overrides no parameter)
# runs an engine at 2 or 4. This script builds tests/engine_rate_tb.sv
# once for each legal setting (specification, section 8), feeds the
# engine broadcast words written here from random station matrices, and
# checks every drained beat and the saturation flag against the model,
# and the cycles per source against 124 x ceil(8 / COMPLEX_MULTIPLIERS).
#
# --selftest applies a known fault to a copy of the RTL, the term interval
# of baseline_engine.sv rounded up once too often, which changes nothing
# at 3 but is wrong at 2 and 4, and must see the check fail at both.

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from visibility_model import (BASELINES_PER_ENGINE, STATIONS, accumulate, pack_parts,  # noqa: E402
                              source_terms, visibility_beats)

SETTINGS = (2, 3, 4)
ENGINE_INDEX = {2: 0, 3: 2, 4: 3}

# Source counts of the snapshots; the exponents of the last are all 0, so
# that it saturates
SNAPSHOTS = (1, 3, 6, 2)

FAULT_FILE = "rtl/baseline_engine.sv"
FAULT_OLD = "localparam int TERM_INTERVAL = (8 + COMPLEX_MULTIPLIERS - 1) / COMPLEX_MULTIPLIERS;"
FAULT_NEW = "localparam int TERM_INTERVAL = (8 + COMPLEX_MULTIPLIERS - 0) / COMPLEX_MULTIPLIERS;"


def term_interval(complex_multipliers):
    return -(-8 // complex_multipliers)


# ------------------------------------------------------------------
# Stimulus from the model
# ------------------------------------------------------------------

def station_words(rng):
    """[station, r, c, (re, im)] of random 12-bit values."""
    return rng.integers(-2048, 2048, size=(STATIONS, 2, 2, 2), dtype=np.int64)


def word_of(matrix):
    parts = []
    for r in range(2):
        for c in range(2):
            parts += [int(matrix[r, c, 0]), int(matrix[r, c, 1])]
    return pack_parts(parts)


def tag_of(station, kind, exponent, last_word, first_source, last_source):
    return (station | kind << 5 | exponent << 6 | int(last_word) << 11
            | int(first_source) << 12 | int(last_source) << 13)


def write_stimulus(folder, engine, seed):
    rng = np.random.default_rng(seed)
    low = BASELINES_PER_ENGINE * engine
    high = low + BASELINES_PER_ENGINE
    info = [len(SNAPSHOTS), engine]
    words = []
    beats = []
    for k, sources in enumerate(SNAPSHOTS):
        accumulator = None
        saturated = False
        for s in range(sources):
            exponent = 0 if k == len(SNAPSHOTS) - 1 else int(rng.integers(4, 9))
            j_words = station_words(rng)
            jc_words = station_words(rng)
            for kind, matrices in ((0, j_words), (1, jc_words)):
                for p in range(STATIONS):
                    tag = tag_of(p, kind, exponent, kind == 1 and p == STATIONS - 1,
                                 s == 0, s == sources - 1)
                    words.append(tag << 96 | word_of(matrices[p]))
            term = source_terms(j_words, jc_words, exponent)[low:high]
            accumulator, clamped = accumulate(accumulator, term, s == 0)
            saturated |= bool(clamped.any())
        info += [sources, int(saturated)]
        beats += visibility_beats(accumulator)
    (folder / "info.hex").write_text("".join(f"{value:08x}\n" for value in info))
    (folder / "words.hex").write_text("".join(f"{value:028x}\n" for value in words))
    (folder / "beats.hex").write_text("".join(f"{value:024x}\n" for value in beats))
    return info


# ------------------------------------------------------------------
# Build and run one setting
# ------------------------------------------------------------------

def corrupt_expected(folder):
    """Self-test: one bit of one expected beat and one expected saturation flag inverted."""
    beats = (folder / "beats.hex").read_text().splitlines()
    index = 2 * 248 + 101
    beats[index] = f"{int(beats[index], 16) ^ (1 << 50):024x}"
    (folder / "beats.hex").write_text("".join(line + "\n" for line in beats))
    info = (folder / "info.hex").read_text().splitlines()
    info[3] = f"{int(info[3], 16) ^ 1:08x}"
    (folder / "info.hex").write_text("".join(line + "\n" for line in info))


def run_setting(complex_multipliers, folder, rtl_files, seed, corrupt=False):
    """Returns (failures, figures) for one COMPLEX_MULTIPLIERS."""
    failures = []
    folder.mkdir(parents=True, exist_ok=True)
    engine = ENGINE_INDEX[complex_multipliers]
    info = write_stimulus(folder, engine, seed)
    saturating = [bool(info[3 + 2 * k]) for k in range(len(SNAPSHOTS))]
    if not saturating[-1] or any(saturating[:-1]):
        failures.append(f"stimulus: saturation expected in the last snapshot only, got {saturating}")
    if corrupt:
        corrupt_expected(folder)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "engine_rate_tb", f"-GCOMPLEX_MULTIPLIERS={complex_multipliers}",
               "-Mdir", str(folder / "obj"), "-j", "4"] + [str(f) for f in rtl_files] \
        + [str(ROOT / "tests" / "engine_rate_tb.sv")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return [f"build failed (see {folder / 'build.log'})"], {}

    try:
        result = subprocess.run([str(folder / "obj" / "Vengine_rate_tb"), f"+info={folder / 'info.hex'}",
                                 f"+words={folder / 'words.hex'}", f"+beats={folder / 'beats.hex'}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return ["simulation timed out"], {}
    (folder / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if "BENCH FAIL" in line:
            failures.append(line.strip())
    if result.returncode != 0:
        failures.append(f"simulation exit {result.returncode}")
    bench_lines = [line.strip() for line in lines if line.startswith(("BENCH", "FIGURE"))]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        failures.append("the bench's last verdict line is not BENCH PASS")

    cycles = {}
    for line in lines:
        match = re.match(r"FIGURE snapshot (\d+) sources (\d+) cycles (\d+)$", line.strip())
        if match:
            k, sources, count = (int(g) for g in match.groups())
            cycles[k] = (sources, count)
    figures = {"engine": engine}
    if sorted(cycles) != list(range(len(SNAPSHOTS))):
        failures.append(f"cycle figures for snapshots {sorted(cycles)}, expected {len(SNAPSHOTS)}")
        return failures, figures

    # cycles per source between the snapshots of 3 and 6 sources
    (n_low, c_low), (n_high, c_high) = cycles[1], cycles[2]
    per_source = (c_high - c_low) / (n_high - n_low)
    planned = 124 * term_interval(complex_multipliers)
    figures.update(per_source=per_source, planned=planned,
                   snapshot_cycles=[cycles[k][1] for k in sorted(cycles)])
    if per_source != planned:
        failures.append(f"{per_source:g} cycles per source, specified {planned}")
    if per_source > 496:
        failures.append(f"{per_source:g} cycles per source, above 496")
    return failures, figures


def check(settings, rtl_files, build, seed, corrupt=False):
    all_failures = {}
    table = []
    for complex_multipliers in settings:
        failures, figures = run_setting(complex_multipliers, build / f"cm{complex_multipliers}",
                                        rtl_files, seed + complex_multipliers, corrupt)
        all_failures[complex_multipliers] = failures
        per_source = figures.get("per_source")
        table.append((complex_multipliers, figures.get("engine", "-"),
                      "-" if per_source is None else f"{per_source:g}",
                      figures.get("planned", 124 * term_interval(complex_multipliers)),
                      " ".join(str(c) for c in figures.get("snapshot_cycles", [])) or "-",
                      "FAIL" if failures else "PASS"))
    print(f"{'COMPLEX_MULTIPLIERS':>19s} {'engine':>6s} {'per source':>10s} {'planned':>7s}  "
          f"{'snapshot cycles (' + ', '.join(str(n) for n in SNAPSHOTS) + ' sources)':34s} result")
    for row in table:
        print(f"{row[0]:19d} {row[1]:>6} {row[2]:>10s} {row[3]:7d}  {row[4]:34s} {row[5]}")
    for complex_multipliers, failures in all_failures.items():
        for failure in failures[:10]:
            print(f"FAIL: COMPLEX_MULTIPLIERS {complex_multipliers}: {failure}")
    return all_failures


def rtl_sources(design, root):
    memories = sorted(root.glob("rtl/memories/*.sv"))
    return memories + [root / f for f in design["files"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "engine_rate"), help="build folder")
    parser.add_argument("--seed", type=int, default=29, help="stimulus seed")
    parser.add_argument("--selftest", action="store_true",
                        help="plant the term-interval fault in a copy of the RTL; the check must fail")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1

    design = json.loads((ROOT / "designs" / "baseline_engine.json").read_text())
    build = Path(args.build)

    if not args.selftest:
        failures = check(SETTINGS, rtl_sources(design, ROOT), build, args.seed)
        if any(failures.values()):
            print("FAIL")
            return 1
        print("PASS")
        return 0

    # self-test: the fault in a copy of the engine's RTL
    faulty = build / "selftest" / "rtl"
    if faulty.exists():
        shutil.rmtree(faulty)
    faulty.mkdir(parents=True)
    files = []
    for path in rtl_sources(design, ROOT):
        copy = faulty / path.name
        text = path.read_text()
        if str(path.relative_to(ROOT)) == FAULT_FILE:
            if text.count(FAULT_OLD) != 1:
                print(f"FAIL: self-test: the line to change is not found once in {FAULT_FILE}")
                return 1
            text = text.replace(FAULT_OLD, FAULT_NEW)
        copy.write_text(text)
        files.append(copy)
    print(f"self-test: {FAULT_FILE} with the term interval (8 + COMPLEX_MULTIPLIERS) / COMPLEX_MULTIPLIERS")
    failures = check((2, 4), files, build / "selftest", args.seed)
    caught = [cm for cm, items in failures.items() if items]
    if sorted(caught) != [2, 4]:
        print(f"FAIL: self-test: the planted fault was caught at {caught}, expected at 2 and 4")
        return 1
    print("self-test: the planted fault fails the check at 2 and at 4")

    # self-test: right RTL, wrong expectations
    print("self-test: expected beat 101 of snapshot 2 and the saturation flag of snapshot 0 inverted")
    failures = check((3,), rtl_sources(design, ROOT), build / "selftest_expected", args.seed,
                     corrupt=True)
    items = failures[3]
    beat_caught = any("snapshot 2 beat 101" in item for item in items)
    flag_caught = any("snapshot 0: saturation" in item for item in items)
    if not (beat_caught and flag_caught):
        print(f"FAIL: self-test: beat caught {beat_caught}, saturation flag caught {flag_caught}")
        return 1
    print("PASS: self-test: the planted fault and both wrong expectations fail the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
