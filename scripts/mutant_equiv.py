#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_equiv.py
# Formal equivalence of surviving mutants
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------
# Survivors
# ------------------------------------------------------------------

# Each entry rewrites one source line in a copy. The cone is the smallest
# module that holds the mutation, with the parameters that its level uses.
ENGINE_FILES = ["rtl/engine_baseline_sequencer.sv"]
MULTIPLIER_FILES = ["rtl/engine_term_multiplier.sv"]
STATION_FILES = [
    "rtl/memories/fakeregfile_128x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/engine_station_table.sv",
    "rtl/engine_baseline_sequencer.sv",
    "rtl/engine_term_multiplier.sv",
    "rtl/engine_term_scaler.sv",
    "rtl/engine_accumulator.sv",
    "rtl/engine_drain.sv",
    "rtl/baseline_engine.sv",
]

SURVIVORS = [
    {
        "name": "baseline_engine 10",
        "file": "rtl/engine_baseline_sequencer.sv",
        "line": 94,
        "old": "(last_read && source_last)",
        "new": "(last_read && 1'b1)",
        "top": "engine_baseline_sequencer",
        "files": ENGINE_FILES,
        "params": {"TERM_INTERVAL": 3},
        "depth": 12,
    },
    {
        "name": "baseline_engine 96",
        "file": "rtl/engine_term_multiplier.sv",
        "line": 231,
        "old": "if (partial_valid && partial_phase == 2'd0) begin",
        "new": "if (!(partial_valid && partial_phase == 2'd0)) begin",
        "top": "engine_term_multiplier",
        "files": MULTIPLIER_FILES,
        "params": {"COMPLEX_MULTIPLIERS": 3},
        "depth": 8,
    },
    {
        "name": "baseline_engine 111",
        "file": "rtl/baseline_engine.sv",
        "line": 54,
        "old": None,
        "new": None,
        "edit": "split_tag_load",
        "top": "baseline_engine",
        "files": STATION_FILES,
        "params": {},
        "depth": 6,
    },
    {
        "name": "jones_unit 31",
        "file": "rtl/jones_broadcast.sv",
        "line": 94,
        "old": "end else if (marker_valid) begin",
        "new": "end else if (1'b1) begin",
        "top": "jones_broadcast",
        "files": ["rtl/jones_broadcast.sv"],
        "params": {"TAG_WIDTH": 14},
        "depth": 6,
    },
    {
        "name": "jones_unit 101",
        "file": "rtl/jones_beam_interpolator.sv",
        "line": 245,
        "old": "finish & (|element_saturated)",
        "new": "~finish & (|element_saturated)",
        "top": "jones_beam_interpolator",
        "files": ["rtl/jones_multiplier.sv", "rtl/jones_beam_interpolator.sv"],
        "params": {},
        "depth": 6,
    },
    {
        "name": "visibility_predictor 25",
        "file": "rtl/table_credit_tracker.sv",
        "line": 39,
        "old": "released[e] <= released[e] + {1'b0, release_in[e]} - {1'b0, all_released};",
        "new": "released[e] <= (released[e] + {1'b0, release_in[e]} - {1'b0, all_released}) | 2'(e == 1);",
        "top": "table_credit_tracker",
        "files": ["rtl/table_credit_tracker.sv"],
        "params": {},
        "depth": 8,
    },
]

# Caught by the workload run (mutant 105 of the baseline engine)
SELFTEST = {
    "name": "selftest 105",
    "file": "rtl/engine_term_multiplier.sv",
    "line": 78,
    "old": "product_valid && product_phase",
    "new": "1'b1 && product_phase",
    "top": "engine_term_multiplier",
    "files": MULTIPLIER_FILES,
    "params": {"COMPLEX_MULTIPLIERS": 3},
    "depth": 14,
}


# ------------------------------------------------------------------
# Mutated copy
# ------------------------------------------------------------------

def split_tag_load(lines, index):
    # Only the tag register loses its enable, the data register keeps it
    block = lines[index:index + 4]
    expected = ["if (bcast_valid) begin", "bcast_data_q <= bcast_data;",
                "bcast_tag_q  <= bcast_tag;", "end"]
    if [text.strip() for text in block] != expected:
        raise ValueError("tag load block not found at line %d" % (index + 1))
    indent = block[0][:len(block[0]) - len(block[0].lstrip())]
    return lines[:index] + [
        indent + "if (bcast_valid) begin\n",
        indent + "  bcast_data_q <= bcast_data;\n",
        indent + "end\n",
        indent + "bcast_tag_q <= bcast_tag;\n",
    ] + lines[index + 4:]


def write_mutant(survivor, folder):
    for name in survivor["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)

    path = folder / survivor["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = survivor["line"] - 1
    if survivor.get("edit") == "split_tag_load":
        lines = split_tag_load(lines, index)
    else:
        if lines[index].count(survivor["old"]) != 1:
            raise ValueError("'%s' not found once on %s:%d" % (survivor["old"], survivor["file"], survivor["line"]))
        lines[index] = lines[index].replace(survivor["old"], survivor["new"])
    path.write_text("".join(lines))


# ------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------

def read_design(survivor, base, name):
    params = " ".join("-G %s=%s" % item for item in survivor["params"].items())
    files = " ".join(str(base / item) for item in survivor["files"])
    return "\n".join([
        "read_slang --top %s %s --ignore-assertions %s" % (survivor["top"], params, files),
        "hierarchy -top %s" % survivor["top"],
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "rename %s %s" % (survivor["top"], name),
        "design -stash %s" % name,
    ])


class Undecided(Exception):
    pass


def run_yosys(folder, name, script, timeout=180):
    (folder / (name + ".ys")).write_text(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(folder / (name + ".log")), str(folder / (name + ".ys"))],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Undecided("%s not finished within %d s" % (name, timeout))
    if result.returncode != 0:
        raise RuntimeError("yosys failed, see %s" % (folder / (name + ".log")))
    return (folder / (name + ".log")).read_text()


# Signals of the mutated cone that no induction ties to the original
def find_lemmas(survivor, folder, designs, ports):
    blacklist = set()
    for round_number in range(8):
        (folder / "blacklist.txt").write_text("".join(name + "\n" for name in sorted(blacklist)))
        log = run_yosys(folder, "lemmas%d" % round_number, "\n".join([
            designs,
            "equiv_make -blacklist %s gold gate equiv" % (folder / "blacklist.txt"),
            "hierarchy -top equiv",
            "setundef -init -zero",
            "equiv_simple -seq %d" % survivor["depth"],
            "equiv_induct -seq %d" % survivor["depth"],
            "equiv_status",
        ]) + "\n")
        unproven = set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold", log))
        internal = unproven - ports
        if not internal:
            break
        blacklist |= internal
    return blacklist


# Outputs only, for a quick search for a counterexample from zeros
def build_miter(survivor, folder, gold_base, gate_base):
    designs = "\n".join([
        read_design(survivor, gold_base, "gold"),
        read_design(survivor, gate_base, "gate"),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
    ])
    run_yosys(folder, "outputs", "\n".join([
        designs,
        "miter -equiv -flatten -make_assert -make_outputs gold gate equiv",
        "hierarchy -top equiv",
        "setundef -init -zero",
        "write_rtlil %s" % (folder / "miter.il"),
    ]) + "\n")
    return designs


def build_lemmas(survivor, folder, designs):
    log = run_yosys(folder, "ports", designs + "\nselect -list gold/x:*\n")
    ports = set(re.findall(r"^gold/\\?(\S+)$", log, re.MULTILINE))
    if not ports:
        raise RuntimeError("no ports found, see %s" % (folder / "ports.log"))
    blacklist = find_lemmas(survivor, folder, designs, ports)

    # Every other matched signal stays asserted, as a lemma for the induction
    (folder / "blacklist.txt").write_text("".join(name + "\n" for name in sorted(blacklist)))
    run_yosys(folder, "miter", "\n".join([
        designs,
        "equiv_make -make_assert -blacklist %s gold gate equiv" % (folder / "blacklist.txt"),
        "hierarchy -top equiv",
        "setundef -init -zero",
        "opt_clean",
        "write_rtlil %s" % (folder / "miter.il"),
    ]) + "\n")
    return designs, sorted(blacklist)


# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

def run_base(survivor, folder, timeout):
    config = "\n".join([
        "[options]",
        "mode bmc",
        "depth %d" % survivor["depth"],
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_rtlil miter.il",
        "prep -top equiv",
        "",
        "[files]",
        str(folder / "miter.il"),
    ]) + "\n"
    (folder / "base.sby").write_text(config)

    # sby runs in its own process group, so a timeout also ends its solver
    process = subprocess.Popen(["sby", "-f", "base.sby"], cwd=folder, stdout=subprocess.DEVNULL,
                               stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return "UNDECIDED", "base case not finished within %d s" % timeout

    status_file = folder / "base" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if status == "PASS":
        return "PASS", ""
    if status == "FAIL":
        return "FAIL", counterexample(folder / "base")
    return "ERROR", "sby status %s, see %s" % (status, folder / "base" / "logfile.txt")


# Base case from zeros in sby, induction step over the same lemmas in Yosys
def run_proof(survivor, folder, designs, timeout):
    outcome, detail = run_base(survivor, folder, timeout)
    if outcome != "PASS":
        return outcome, detail

    log = run_yosys(folder, "step", "\n".join([
        designs,
        "equiv_make -blacklist %s gold gate equiv" % (folder / "blacklist.txt"),
        "hierarchy -top equiv",
        "equiv_simple -seq %d" % survivor["depth"],
        "equiv_induct -seq %d" % survivor["depth"],
        "equiv_status",
    ]) + "\n")
    unproven = re.search(r"Found a total of (\d+) unproven", log)
    proven = re.search(r"Of those cells (\d+) are proven and 0 are unproven", log)
    if proven and not unproven:
        return "PASS", "%s signals equal, base and step at depth %d" % (proven.group(1), survivor["depth"])
    names = sorted(set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold", log)))
    return "UNDECIDED", "base case holds to depth %d, step open on %s" % (survivor["depth"], ", ".join(names[:6]))


# Outputs that differ in the last step of the counterexample
def counterexample(proof):
    traces = sorted(proof.glob("engine_*/trace*.vcd"))
    if not traces:
        return "counterexample without trace"
    codes, values = {}, {}
    scope = []
    for line in traces[0].read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1:
            name = words[4]
            if name[:5] in ("gold_", "gate_"):
                name = name[5:] + "_" + name[:4]
            codes.setdefault(words[3], []).append(name)
        elif words[0].startswith("b") and len(words) == 2:
            for name in codes.get(words[1], []):
                values[name] = words[0][1:]
        elif len(words) == 1 and words[0][0] in "01xz":
            for name in codes.get(words[0][1:], []):
                values[name] = words[0][0]
    differing = sorted(name[:-5] for name in values
                       if name.endswith("_gold") and values.get(name[:-5] + "_gate") not in (None, values[name]))
    valid = {name[:-5]: values[name] for name in values if name.endswith("valid_gold")}
    text = "counterexample from zeros, differing: %s" % (", ".join(differing[:6]) or "none named")
    if valid:
        text += " (%s)" % ", ".join("%s=%s" % item for item in sorted(valid.items()))
    return text


def prove(survivor, timeout, keep):
    folder = Path(tempfile.mkdtemp(prefix="mutant_equiv_"))
    try:
        gate_base = folder / "gate"
        write_mutant(survivor, gate_base)
        designs = build_miter(survivor, folder, ROOT, gate_base)
        outcome, detail = run_base(survivor, folder, timeout)
        blacklist = []
        if outcome == "PASS":
            designs, blacklist = build_lemmas(survivor, folder, designs)
            outcome, detail = run_proof(survivor, folder, designs, timeout)
        if blacklist:
            detail += "; unmatched: %s" % ", ".join(blacklist[:6])
    except Undecided as error:
        outcome, detail = "UNDECIDED", str(error)
    except (OSError, ValueError, RuntimeError) as error:
        outcome, detail = "ERROR", str(error)
    finally:
        if keep:
            print("  kept %s" % folder)
        else:
            shutil.rmtree(folder, ignore_errors=True)
    return outcome, detail


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

VERDICTS = {"PASS": "PROVEN", "FAIL": "NOT PROVEN", "UNDECIDED": "NOT PROVEN", "ERROR": "ERROR"}


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent to the RTL.")
    parser.add_argument("--selftest", action="store_true", help="plant a caught mutant, which must not prove")
    parser.add_argument("--only", help="survivor names containing this text")
    parser.add_argument("--timeout", type=int, default=240, help="seconds per proof")
    parser.add_argument("--keep", action="store_true", help="keep the temporary folders")
    arguments = parser.parse_args()

    for tool in ["yosys", "sby", "yosys-smtbmc", "yices-smt2"]:
        if shutil.which(tool) is None:
            print("ERROR: %s not found" % tool)
            return 2

    if arguments.selftest:
        outcome, detail = prove(SELFTEST, arguments.timeout, arguments.keep)
        print("%-26s %-11s %s" % (SELFTEST["name"], VERDICTS[outcome], detail))
        if outcome == "FAIL":
            print("SELFTEST PASS")
            return 0
        print("SELFTEST FAIL")
        return 1

    failed = 0
    for survivor in SURVIVORS:
        if arguments.only and arguments.only not in survivor["name"]:
            continue
        outcome, detail = prove(survivor, arguments.timeout, arguments.keep)
        verdict = VERDICTS[outcome]
        if outcome == "UNDECIDED":
            verdict += " (undecided)"
        print("%-26s %-24s %s:%d  %s" % (survivor["name"], verdict, survivor["file"], survivor["line"], detail),
              flush=True)
        if outcome in ("ERROR", "UNDECIDED"):
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
