#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_units.py
# Top-level cells by unit, before and after clock gating
# ------------------------------------------------------------------

import argparse
import gzip
import json
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "visibility_predictor"
DESIGN = "designs/visibility_predictor.json"
RELEASE = "c9a4815"
PARTITIONS = ("baseline_engine", "jones_unit")

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

# As the flow sets them for the top
ORFS = Path("/opt/orfs/flow")
PLATFORM = ORFS / "platforms" / "asap7"
LIBRARY = PLATFORM / "lib" / "NLDM"
THRESHOLDS = ("LVT", "RVT", "SLVT")
PRIMARY = "L"
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_128x64")
LIBERTY = [LIBRARY / f"asap7sc7p5t_{group}_{threshold}_SS_nldm_{suffix}"
           for threshold in THRESHOLDS
           for group, suffix in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))]
LIBERTY += [LIBRARY / f"{macro}.lib" for macro in MACROS]
DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*")
SYNTH_ARGS = "-noabc -booth"
CLOCK_PERIOD = 888.9
ABC_SCRIPT = ORFS / "scripts" / "abc_speed.script"
ABC_LOAD = 3.898
LATCH_MAP = PLATFORM / "yoSys" / f"cells_latch_{PRIMARY}.v"
CLOCK_GATE_MAP = PLATFORM / "yoSys" / f"cells_clkgate_{PRIMARY}.v"
GATE = "ICGx1_ASAP7_75t_R"
CLOCK_GATE = f"clockgate -pos {GATE} ENA:CLK:GCLK -tie_lo SE -min_net_size 4"

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Modules by their source name. A two-flop synchronizer counts with
# the synchronizers wherever it is instantiated.
UNITS = [
    ("Load unit and FIFO", ("load_unit",)),
    ("Ring node and core port", ("ring_node", "ring_core_port")),
    ("Broadcast stations", ("broadcast_station",)),
    ("Credit tracker", ("table_credit_tracker",)),
    ("Drain unit and output FIFO", ("drain_unit", "drain_fifo")),
    ("Reset and synchronizers", ("reset_synchronizer", "sync_2ff")),
    ("Top-level glue", (TOP,)),
]

FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_")
ENABLED = re.compile(r"^\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
FLAT_LINE = re.compile(r"^\s*(\d+)\s+(-|\d+(?:\.\d*)?(?:[eE][+-]?\d+)?)\s+(\S+)\s*$")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Source sets
# ------------------------------------------------------------------

def git(*arguments):
    run = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if run.returncode:
        raise Failure(f"git {' '.join(arguments)}: {run.stderr.strip()}")
    return run.stdout


def release_tree(folder):
    """The release's rtl folder and design file, written out of git."""
    for name in git("ls-tree", "-r", "--name-only", RELEASE, "--", "rtl", DESIGN).split():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(git("show", f"{RELEASE}:{name}"))
    return folder


def source_set(tree):
    """Design files, partition sources and memory models of one tree."""
    design = json.loads((tree / DESIGN).read_text())
    partition_files = {f"rtl/{name}.sv" for name in PARTITIONS}
    files = [name for name in design["files"] if name not in partition_files]

    # The flow reads every rtl/*.sv but the partitions (VERILOG_FILES)
    flow = sorted(f"rtl/{path.name}" for path in (tree / "rtl").glob("*.sv")
                  if f"rtl/{path.name}" not in partition_files)
    if sorted(files) != flow:
        difference = sorted(set(files) ^ set(flow))
        raise Failure(f"{tree}: the design's file list and the flow's differ in {', '.join(difference)}")

    missing = [name for name in files + sorted(partition_files) if not (tree / name).is_file()]
    if missing:
        raise Failure(f"{tree}: missing {', '.join(missing)}")
    memories = sorted((tree / "rtl" / "memories").glob("*.sv"))
    return ([tree / name for name in files], [tree / name for name in sorted(partition_files)], memories)


def module_names(paths):
    names = []
    for path in paths:
        names += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
    return names


# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

def synthesis_script(files, boxes, folder, gated):
    """The steps of flow/scripts/synth.tcl with the hierarchy kept."""
    liberty = " ".join(f"-liberty {path}" for path in LIBERTY)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    box_names = module_names(boxes)
    lines = [f"read_liberty -overwrite -setattr liberty_cell -lib {path}" for path in LIBERTY]

    # The partitions and memories are read for their ports only. They
    # stand in for the Liberty views the flow binds them to.
    lines += [
        " ".join(["read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions",
                  f"--threads 1 --top {TOP}", *map(str, files), str(CLOCK_GATE_MAP),
                  *(f"-v {path}" for path in boxes),
                  *(f"--blackboxed-module {name}" for name in box_names)]),
        "setattr -unset init",
        f"hierarchy -check -top {TOP}",
        "opt_clean -purge",

        # Generic synthesis
        f"synth -run :fine {SYNTH_ARGS}",
        f"synth -top {TOP} -run fine: {SYNTH_ARGS}",
        "chformal -remove",
        "delete t:$print",
        # The flow's renames is yosys's rename, whose name Tcl already has
        "rename -wire",
        "opt -purge",

        # Clock gates and flops
        CLOCK_GATE if gated else "",
        f"write_json {folder / 'flops.json'}",
        f"techmap -map {LATCH_MAP}",
        f"dfflibmap {liberty} {dont_use}",
        "opt",
        "setundef -zero",

        # Mapping
        f"abc -script {ABC_SCRIPT} {liberty} {dont_use} -constr {folder / 'abc.constr'} -D {CLOCK_PERIOD}",
        "splitnets",
        "opt_clean -purge",
        f"hilomap -singleton -hicell TIEHIx1_ASAP7_75t_{PRIMARY} H -locell TIELOx1_ASAP7_75t_{PRIMARY} L",
        f"insbuf -buf BUFx2_ASAP7_75t_{PRIMARY} A Y",

        # Reports
        "check",
        f"tee -q -o {folder / 'stat.json'} stat -json {liberty}",
        "check -assert -mapped",
    ]
    return "\n".join(lines) + "\n", box_names


def synthesize(name, tree, folder, gated, areas):
    folder.mkdir(parents=True, exist_ok=True)
    files, partitions, memories = source_set(tree)
    script, box_names = synthesis_script(files, partitions + memories, folder, gated)
    (folder / "abc.constr").write_text(f"set_driving_cell BUFx2_ASAP7_75t_{PRIMARY}\nset_load {ABC_LOAD}\n")
    (folder / "synth.ys").write_text(script)
    for stale in ("flops.json", "stat.json"):
        (folder / stale).unlink(missing_ok=True)

    log = folder / "yosys.log"
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(folder / "synth.ys")],
                         cwd=folder, capture_output=True, text=True)
    if run.returncode:
        tail = (run.stderr or run.stdout).strip().splitlines()[-5:]
        raise Failure(f"yosys failed for {name}, keep its log with --work\n  " + "\n  ".join(tail))
    return units(name, read_json(folder / "stat.json"), read_json(folder / "flops.json"), set(box_names), areas)


def read_json(path):
    """A JSON file, after any log lines that tee put ahead of it."""
    try:
        text = path.read_text()
        start = 0 if text.startswith("{") else text.index("\n{") + 1
        return json.loads(text[start:])
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read: {error}")


# ------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------

def source_name(module):
    """Source module of a name such as broadcast_station$top.u_station1."""
    return module.lstrip("\\").split("$", 1)[0]


def flop_counts(netlist):
    """Enabled flop bits left ungated, gates and gated bits per module."""
    counts = {}
    for module, body in netlist["modules"].items():
        if body.get("attributes", {}).get("blackbox"):
            continue
        cells = body.get("cells", {}).values()
        coarse = sorted({cell["type"] for cell in cells
                         if cell["type"].startswith("$") and not cell["type"].startswith("$_")})
        if coarse:
            raise Failure(f"{module} keeps word-level cells before flop mapping: {', '.join(coarse)}")
        gated_clocks = {bit for cell in cells if cell["type"] == GATE for bit in cell["connections"]["GCLK"]}
        flops = [cell for cell in cells if FLOP.match(cell["type"])]
        counts[module.lstrip("\\")] = {
            "muxes": sum(1 for cell in flops if ENABLED.match(cell["type"])),
            "gates": sum(1 for cell in cells if cell["type"] == GATE),
            "gated": sum(1 for cell in flops if cell["connections"]["C"][0] in gated_clocks),
        }
    return counts


def units(name, stat, netlist, box_names, areas):
    """Cells, area and flop counts of every unit, instances multiplied."""
    try:
        modules = {module.lstrip("\\"): body for module, body in stat["modules"].items()}
        local = {module: {kind.lstrip("\\"): int(count) for kind, count in body["num_cells_by_type"].items()}
                 for module, body in modules.items()}
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise Failure(f"{name}: stat output cannot be parsed ({error!r})")
    flops = flop_counts(netlist)

    # Instances from the top down
    copies = {}

    def instantiate(module, number):
        if module not in local:
            raise Failure(f"{name}: module {module} is missing from the stat output")
        copies[module] = copies.get(module, 0) + number
        for kind, count in local[module].items():
            if kind in modules:
                instantiate(kind, number * count)

    instantiate(TOP, 1)
    order = sorted(copies)

    owner = {source: label for label, sources in UNITS for source in sources}
    totals = {label: {"cells": 0, "area": 0.0, "muxes": 0, "gates": 0, "gated": 0} for label, _ in UNITS}
    seen = set()
    for module in order:
        source = source_name(module)
        if source not in owner:
            raise Failure(f"{name}: module {module} belongs to no unit")
        if module not in flops:
            raise Failure(f"{name}: module {module} is missing from the netlist before flop mapping")
        # The stat's area of a module takes in its submodules, so the
        # area is summed here from the library
        own = {kind: count for kind, count in local[module].items()
               if kind not in modules and kind not in box_names}
        unknown = sorted(kind for kind in own if kind not in areas)
        if unknown:
            raise Failure(f"{name}: {module} has cells in none of the flow's libraries: {', '.join(unknown)}")
        cells = sum(own.values())
        area = sum(count * areas[kind] for kind, count in own.items())
        total = totals[owner[source]]
        total["cells"] += copies[module] * cells
        total["area"] += copies[module] * area
        for key in ("muxes", "gates", "gated"):
            total[key] += copies[module] * flops[module][key]
        seen.add(source)

    absent = sorted(source for source in owner if source not in seen)
    if absent:
        raise Failure(f"{name}: no module of {', '.join(absent)} in the stat output")

    # Check against the stat's total
    summed = sum(total["area"] for total in totals.values())
    try:
        reported = float(modules[TOP]["area"])
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{name}: area of {TOP} cannot be parsed ({error!r})")
    if abs(reported - summed) > 0.01:
        raise Failure(f"{name}: the units add up to {summed:.3f} um2, the stat gives {reported:.3f} um2")
    return totals


# ------------------------------------------------------------------
# Flat totals of the flow
# ------------------------------------------------------------------

def liberty_areas():
    areas = {}
    for path in LIBERTY:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def flat_totals(path, box_names, areas):
    """Own cells, area and gates of the flow's flat synth_stat.txt."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    start = next((index for index, line in enumerate(lines) if line.split()[-1:] == ["cells"]), None)
    if start is None:
        raise Failure(f"{path}: no cell count")
    try:
        total = int(lines[start].split()[0])
    except ValueError:
        raise Failure(f"{path}: cell count cannot be parsed: {lines[start].strip()}")

    # Cell lines
    cells, area, gates, counted = 0, 0.0, 0, 0
    for line in lines[start + 1:]:
        if not line.strip():
            break
        found = FLAT_LINE.match(line)
        if not found:
            raise Failure(f"{path}: stat line cannot be parsed: {line.strip()}")
        count, kind = int(found.group(1)), found.group(3)
        counted += count
        if kind in box_names:
            continue
        if kind not in areas:
            raise Failure(f"{path}: cell {kind} is in none of the flow's libraries")

        # The report rounds to a few digits, so its area only confirms
        # that the same libraries were read
        expected = count * areas[kind]
        if found.group(2) == "-" or abs(float(found.group(2)) - expected) > max(0.01 * expected, 0.001):
            raise Failure(f"{path}: area {found.group(2)} of {count} {kind} is not {expected:.3f} from the libraries")
        cells += count
        area += count * areas[kind]
        gates += count if kind == GATE else 0
    if counted != total:
        raise Failure(f"{path}: cell lines add up to {counted}, not {total}")
    return cells, area, gates


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def write_table(path, run, before, after, flat):
    header = ("Unit", "Cells before", "Cells after", "Area before (um2)", "Area after (um2)",
              "Enable muxes before", "Enable muxes after", "Gates after", "Gated flop bits after")
    labels = [label for label, _ in UNITS]
    rows = [(label, before[label], after[label]) for label in labels]
    total_before = {key: sum(before[label][key] for label in labels) for key in before[labels[0]]}
    total_after = {key: sum(after[label][key] for label in labels) for key in after[labels[0]]}
    rows.append(("Total", total_before, total_after))
    cells = [header] + [(label, f"{b['cells']:,}", f"{a['cells']:,}", f"{b['area']:,.1f}", f"{a['area']:,.1f}",
                         f"{b['muxes']:,}", f"{a['muxes']:,}", f"{a['gates']:,}", f"{a['gated']:,}")
                        for label, b, a in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    # Flat totals beside the column of the same gating
    if flat:
        flat_cells, flat_area, flat_gates = flat
        column, side = (total_after, "after") if flat_gates else (total_before, "before")
        cell_change = (column["cells"] - flat_cells) / flat_cells * 100
        area_change = (column["area"] - flat_area) / flat_area * 100

        def compared(change):
            return f"{abs(change):.1f}% {'above' if change >= 0 else 'below'}"

        flat_text = (f"The flow's flat synthesis, read from the synth_stat.txt given, has {flat_cells:,} cells "
                     f"of the top's own in {flat_area:,.1f} um2, with {flat_gates} clock gates. The total "
                     f"{side} gating in the table is {compared(cell_change)} it in cells and "
                     f"{compared(area_change)} it in area, since the flat synthesis optimizes across the units.")
    else:
        flat_text = "The flat totals of the flow's synthesis were not given."

    title = "Top-level cells by unit"
    lines = [".. Generated by scripts/top_units.py through make top-units.",
             ".. Do not edit this file.", "",
             title, "=" * len(title), "",
             f"The table counts the cells and area of the top level's own logic by unit, before clock gating "
             f"in the release {RELEASE} and after it in the work tree. Yosys synthesizes both with the flow's "
             f"steps and libraries but keeps the hierarchy, and a unit instantiated more than once counts once "
             f"per instance. The partitions and memories are black boxes and are left out. ASAP7 has no flop "
             f"with an enable, so each enabled flop bit without a gate becomes a feedback multiplexer. Such "
             f"bits, the gates and the flop bits behind the gates are counted before flop mapping. The "
             f"two-flop synchronizers of the ring node and its core port count with the synchronizers.", "",
             flat_text, "",
             f".. table:: Cells of the top level's own units, run {run}", "",
             rule, line(header), rule]
    lines += [line(row) for row in cells[1:]] + [rule, ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    return cells


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top-level cells by unit, before and after clock gating.")
    parser.add_argument("--run", required=True, help="run name for the table's caption")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table to write")
    parser.add_argument("--flat-stat", type=Path, help="synth_stat.txt of the flow's flat synthesis")
    parser.add_argument("--work", type=Path, help="folder for sources, scripts and logs (default temporary)")
    args = parser.parse_args()
    try:
        if args.work:
            args.work.mkdir(parents=True, exist_ok=True)
            return run(args, args.work.resolve())
        with tempfile.TemporaryDirectory(prefix="top_units_") as folder:
            return run(args, Path(folder))
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1


def run(args, work):
    # Sources and flat totals
    release = release_tree(work / "release")
    boxes = set(module_names(sum(source_set(ROOT)[1:], [])))
    areas = liberty_areas()
    flat = flat_totals(args.flat_stat, boxes, areas) if args.flat_stat else None

    # Both syntheses side by side
    jobs = [("before", release, work / "before", False, areas), ("after", ROOT, work / "after", True, areas)]
    with ThreadPoolExecutor(max_workers=2) as pool:
        before, after = pool.map(lambda job: synthesize(*job), jobs)

    cells = write_table(args.out, args.run, before, after, flat)
    for row in cells:
        print("  ".join(cell.rjust(12) if index else cell.ljust(28) for index, cell in enumerate(row)))
    print(f"Table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
