#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_equiv.py
# Formal equivalence of the top level against the release
# ------------------------------------------------------------------

import argparse
import filecmp
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE = "c9a4815"

# Changes since the release that both sides take from the work tree, so
# that part 1 proves the rest of the work tree equal to the release. The
# ring node's reset of its STATUS transfer changed on purpose.
CARRIED = ["rtl/ring_node.sv"]
TOP = "visibility_predictor"
PARTITIONS = ["jones_unit", "baseline_engine"]
REPORT = ROOT / "build" / "equiv" / "top_equiv.txt"
SELFTEST_REPORT = ROOT / "build" / "equiv" / "top_equiv_selftest.txt"

# Time steps of the proofs. After clk2fflogic a clock edge takes two
# steps, so the bounded check of the clock gates covers three edges of
# each clock.
RTL_SEQ = 2
RTL_DEPTH = 12
GATE_SEQ = 2
GATE_DEPTH = 6

ICG_MODEL = """\
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Passes a rise of the enable while the clock is high
BROKEN_ICG_MODEL = """\
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""

# Copy 1 of station 1's valid comes out of reset set
SELFTEST_EDIT = {
    "file": "rtl/broadcast_station.sv",
    "old": "out_valid[c] <= 1'b0;",
    "new": "out_valid[c] <= 1'(c == 1);",
}


class Undecided(Exception):
    pass


# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def write_release(folder):
    for name in git("ls-tree", "-r", "--name-only", RELEASE, "rtl/").split():
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(git("show", "%s:%s" % (RELEASE, name)))
    for name in CARRIED:
        shutil.copyfile(ROOT / name, folder / name)


def changed_files(gold, gate):
    names = {path.relative_to(gold) for path in (gold / "rtl").rglob("*.sv")}
    names |= {path.relative_to(gate) for path in (gate / "rtl").rglob("*.sv")}
    return [str(name) for name in sorted(names)
            if not (gold / name).exists() or not (gate / name).exists()
            or not filecmp.cmp(gold / name, gate / name, shallow=False)]


def plant(folder, edit):
    path = folder / edit["file"]
    text = path.read_text()
    if text.count(edit["old"]) != 1:
        raise ValueError("'%s' not found once in %s" % (edit["old"], edit["file"]))
    path.write_text(text.replace(edit["old"], edit["new"]))


# The flow binds the partitions to their Liberty views, so only their
# port lists are read
def write_stubs(base):
    stubs = []
    for name in PARTITIONS:
        source = (base / "rtl" / (name + ".sv")).read_text()
        header = re.search(r"^module\s+%s\b.*?^\);" % name, source, re.DOTALL | re.MULTILINE)
        if not header:
            raise ValueError("port list of %s not found" % name)
        stubs.append("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    (base / "partition_stubs.sv").write_text("\n".join(stubs))


def read_top(base):
    partitions = {name + ".sv" for name in PARTITIONS}
    files = [path for path in sorted((base / "rtl").glob("*.sv")) if path.name not in partitions]
    files.append(base / "partition_stubs.sv")
    return "\n".join([
        "read_slang --threads 1 --top %s --ignore-assertions --compat=vcs %s" % (TOP, " ".join(map(str, files))),
        "hierarchy -top %s" % TOP,
    ])


# Partition outputs become inputs of the top, and partition inputs outputs
CUT_PARTITIONS = "expose -evert %s" % " ".join("t:" + name for name in PARTITIONS)


def flow_settings():
    common = (ROOT / "flow" / "common.mk").read_text()
    synth = (ROOT / "flow" / "scripts" / "synth.tcl").read_text()
    arguments = re.search(r"^export SYNTH_ARGS\s*=(.*)$", common, re.MULTILINE)
    clockgate = re.search(r"^\s*(clockgate .*)$", synth, re.MULTILINE)
    if not arguments or not clockgate:
        raise RuntimeError("SYNTH_ARGS or clockgate not found in the flow")
    return arguments.group(1).strip(), clockgate.group(1).strip()


# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

def run_yosys(folder, name, script, timeout):
    (folder / (name + ".ys")).write_text(script + "\n")
    log = folder / (name + ".log")
    process = subprocess.Popen(["yosys", "-q", "-l", str(log), name + ".ys"], cwd=folder,
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        raise Undecided("%s not finished within %d s" % (name, timeout))
    if process.returncode != 0:
        raise RuntimeError("yosys failed, see %s" % log)
    return log.read_text()


def run_bmc(folder, name, model, depth, timeout):
    (folder / (name + ".sby")).write_text("\n".join([
        "[options]",
        "mode bmc",
        "depth %d" % depth,
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_rtlil %s" % model,
        "prep -top miter",
        "",
        "[files]",
        str(folder / model),
    ]) + "\n")

    # sby runs in its own process group, so a timeout also ends its solver
    process = subprocess.Popen(["sby", "-f", name + ".sby"], cwd=folder, stdout=subprocess.DEVNULL,
                               stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return "UNDECIDED", "bounded check not finished within %d s" % timeout

    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if status == "PASS":
        return "PASS", "no difference in %d steps" % depth
    if status == "FAIL":
        return "FAIL", counterexample(folder / name)
    return "ERROR", "sby status %s, see %s" % (status, folder / name / "logfile.txt")


# Step of the failure, and the compared outputs that differ in it. The
# trace puts the partition pins in scopes of their own.
def counterexample(proof):
    log = proof / "logfile.txt"
    steps = re.findall(r"Checking assertions in step (\d+)", log.read_text()) if log.exists() else []
    text = "counterexample in step %s" % steps[-1] if steps else "counterexample"
    traces = sorted(proof.glob("engine_*/trace*.vcd"))
    if not traces:
        return text
    codes, values, scope = {}, {}, []
    for line in traces[0].read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) <= 2:
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4].lstrip("\\")]))
        elif words[0].startswith("b") and len(words) == 2:
            for name in codes.get(words[1], []):
                values[name] = words[0][1:]
        elif len(words) == 1 and words[0][0] in "01xz":
            for name in codes.get(words[0][1:], []):
                values[name] = words[0][0]
    differing = sorted(name[5:] for name in values
                       if name.startswith("gold_") and values.get("gate_" + name[5:]) not in (None, values[name]))
    if differing:
        text += ", differing: %s" % ", ".join(differing[:6])
    return text


def equiv_status(log):
    found = re.search(r"Found (\d+) \$equiv cells", log)
    proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not found or not proven:
        raise RuntimeError("equiv_status output not understood")
    unproven = sorted(set(re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold", log)))
    return int(found.group(1)), int(proven.group(2)), unproven


# ------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------

def stash(name):
    return "\n".join([
        "opt_clean",
        "rename %s %s" % (TOP, name),
        "design -stash %s" % name,
    ])


def load_pair():
    return "\n".join([
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "tee -q -o ports_gold_in.txt select -list gold/i:*",
        "tee -q -o ports_gold_out.txt select -list gold/o:*",
        "tee -q -o ports_gate_in.txt select -list gate/i:*",
        "tee -q -o ports_gate_out.txt select -list gate/o:*",
    ])


def read_list(folder, name):
    text = (folder / name).read_text()
    return set(re.findall(r"^\w+/\\?(\S+)$", text, re.MULTILINE))


# Both sides need the same ports, and every output an $equiv cell
def check_ports(folder, log):
    outputs = read_list(folder, "ports_gold_out.txt")
    same = (read_list(folder, "ports_gold_in.txt") == read_list(folder, "ports_gate_in.txt")
            and outputs == read_list(folder, "ports_gate_out.txt"))
    if not outputs or not same:
        raise RuntimeError("the two designs do not have the same ports")
    matched = set(re.findall(r"^Presumably equivalent wires: \\?(\S+)_gold ", log, re.MULTILINE))
    missing = sorted(outputs - matched)
    if missing:
        raise RuntimeError("outputs without an equivalence: %s" % ", ".join(missing[:6]))
    pins = [name for name in outputs if "." in name]
    return len(outputs) - len(pins), len(pins)


# ------------------------------------------------------------------
# Part 1, RTL against the release
# ------------------------------------------------------------------

def read_rtl(base, name):
    return "\n".join([
        read_top(base),
        "proc",
        "flatten",
        CUT_PARTITIONS,
        "memory -nomap",
        "memory_map",
        stash(name),
    ])


# The SAT model of equiv_simple and equiv_induct loads every register in
# every step and ignores its clock. That holds for any interleaving of the
# two clocks when every register hangs on a clock pin directly and the
# ring domain holds the same registers on both sides.
def list_domains(side):
    flops = "%s/t:$dff" % side
    return "\n".join([
        "tee -q -o %s_flops.txt select -count %s/t:$*ff* %s/t:$*latch* %%u" % (side, side, side),
        "tee -q -o %s_clocked.txt select -count %s/w:core_clk %s/w:ring_clk %%u %%x:+[CLK] %s %%i" % (
            side, side, side, flops),
        "tee -q -o %s_ring.txt select -list %s/w:ring_clk %%x:+[CLK] %s %%i %%x:+[Q] %s/w:* %%i" % (
            side, side, flops, side),
    ])


def check_domains(folder):
    ring = {}
    for side in ("gold", "gate"):
        flops = re.search(r"^(\d+) objects", (folder / (side + "_flops.txt")).read_text(), re.MULTILINE)
        clocked = re.search(r"^(\d+) objects", (folder / (side + "_clocked.txt")).read_text(), re.MULTILINE)
        if not flops or not clocked or flops.group(1) != clocked.group(1):
            raise RuntimeError("%s has registers off the clock pins or of another kind" % side)
        ring[side] = read_list(folder, side + "_ring.txt")
    if not ring["gold"] or ring["gold"] != ring["gate"]:
        raise RuntimeError("the ring clock domain differs")


def prove_rtl(folder, gold, gate, timeout):
    designs = read_rtl(gold, "gold") + "\n" + read_rtl(gate, "gate") + "\n" + load_pair()
    log = run_yosys(folder, "rtl_step", "\n".join([
        designs,
        list_domains("gold"),
        list_domains("gate"),
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq %d" % RTL_SEQ,
        "equiv_induct -seq %d" % RTL_SEQ,
        "equiv_status",
    ]), timeout)
    outputs, pins = check_ports(folder, log)
    check_domains(folder)
    total, unproven, names = equiv_status(log)
    detail = "%d top outputs and %d partition inputs among %d matched signals" % (outputs, pins, total)
    if unproven == 0:
        return "PASS", detail

    # Open signals, so look for a real difference at the outputs
    run_yosys(folder, "rtl_miter", "\n".join([
        designs,
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -init -zero",
        "write_rtlil rtl_miter.il",
    ]), timeout)
    outcome, found = run_bmc(folder, "rtl_base", "rtl_miter.il", RTL_DEPTH, timeout)
    if outcome == "PASS":
        return "UNDECIDED", "%d of %d signals open (%s), no difference in %d cycles from zero" % (
            unproven, total, ", ".join(names[:4]), RTL_DEPTH)
    return outcome, found + " (from zero)"


# ------------------------------------------------------------------
# Part 2, clock gates against none
# ------------------------------------------------------------------

def synthesize(base, icg, arguments, clockgate):
    return "\n".join([
        read_top(base),
        "synth -flatten -run :fine %s" % arguments,
        "synth -top %s -run fine: %s" % (TOP, arguments),
        "chformal -remove",
        "delete t:$print",
        "opt -purge",
        "design -save plain",
        "",
        "# Gated side",
        clockgate,
        "tee -q -o gates.txt select -count t:ICGx1_ASAP7_75t_R",
        "read_verilog -sv %s" % icg,
        "hierarchy -top %s" % TOP,
        "proc ICGx1_ASAP7_75t_R",
        "flatten",
        CUT_PARTITIONS,
        stash("gate"),
        "",
        "# Plain side",
        "design -load plain",
        CUT_PARTITIONS,
        stash("gold"),
    ])


def prove_gates(folder, gate, icg, timeout):
    arguments, clockgate = flow_settings()
    designs = synthesize(gate, icg, arguments, clockgate) + "\n" + load_pair()

    # Base case from zeros, every matched signal asserted
    log = run_yosys(folder, "gates_miter", "\n".join([
        designs,
        "equiv_make -make_assert gold gate miter",
        "hierarchy -top miter",
        "clk2fflogic",
        "setundef -init -zero",
        "opt_clean",
        "write_rtlil gates_miter.il",
    ]), timeout)
    gates = re.search(r"^(\d+) objects", (folder / "gates.txt").read_text(), re.MULTILINE)
    flops = re.search(r"^Converted (\d+) FFs", log, re.MULTILINE)
    if not gates or not flops or int(gates.group(1)) == 0:
        raise RuntimeError("no clock gates inserted, see %s" % (folder / "gates_miter.log"))
    inserted = "%s gates on %s flops; " % (gates.group(1), flops.group(1))
    outcome, found = run_bmc(folder, "gates_base", "gates_miter.il", GATE_DEPTH, timeout)
    if outcome != "PASS":
        return outcome, inserted + found + " (from zero)"

    # Induction step. equiv_struct merges the logic that synthesis made
    # identical on both sides, which leaves the gated flops to the solver.
    log = run_yosys(folder, "gates_step", "\n".join([
        designs,
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct -icells",
        "clk2fflogic",
        "equiv_induct -seq %d" % GATE_SEQ,
        "equiv_status",
    ]), timeout)
    outputs, pins = check_ports(folder, log)
    total, unproven, names = equiv_status(log)
    if unproven:
        return "UNDECIDED", inserted + "bounded only, no difference in %d steps from zero; step open on %s" % (
            GATE_DEPTH, ", ".join(names[:4]))
    return "PASS", inserted + "%d top outputs and %d partition inputs among %d matched signals" % (
        outputs, pins, total)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

VERDICTS = {"PASS": "PROVEN", "FAIL": "NOT PROVEN (differs)", "UNDECIDED": "NOT PROVEN (undecided)",
            "ERROR": "NOT PROVEN (error)"}


def attempt(function, *arguments):
    start = time.time()
    try:
        result = function(*arguments)
    except Undecided as error:
        result = ("UNDECIDED", str(error))
    except (OSError, ValueError, RuntimeError) as error:
        result = ("ERROR", str(error))
    return result + (time.time() - start,)


def main():
    parser = argparse.ArgumentParser(description="Prove the top level equivalent to the release.")
    parser.add_argument("--selftest", action="store_true", help="plant differences, which must not prove")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    parser.add_argument("--keep", action="store_true", help="keep the temporary folder")
    arguments = parser.parse_args()

    for tool in ["git", "yosys", "sby", "yosys-smtbmc", "yices-smt2"]:
        if shutil.which(tool) is None:
            print("ERROR: %s not found" % tool)
            return 2

    start = time.time()
    folder = Path(tempfile.mkdtemp(prefix="top_equiv_"))
    changed = []
    try:
        gold, gate = folder / "release", folder / "work"
        write_release(gold)
        shutil.copytree(ROOT / "rtl", gate / "rtl")
        if arguments.selftest:
            plant(gate, SELFTEST_EDIT)
        changed = changed_files(gold, gate)
        write_stubs(gold)
        write_stubs(gate)
        (folder / "icg.v").write_text(BROKEN_ICG_MODEL if arguments.selftest else ICG_MODEL)
        (folder / "rtl").mkdir()
        (folder / "gates").mkdir()
        rtl = attempt(prove_rtl, folder / "rtl", gold, gate, arguments.timeout)
        gates = attempt(prove_gates, folder / "gates", gate, folder / "icg.v", arguments.timeout)
    except (OSError, ValueError, RuntimeError) as error:
        rtl = gates = ("ERROR", str(error), 0.0)
    finally:
        if arguments.keep:
            print("kept %s" % folder)
        else:
            shutil.rmtree(folder, ignore_errors=True)

    # Summary
    lines = [
        "Top level equivalence of %s%s" % (TOP, ", self-test" if arguments.selftest else ""),
        "Release %s against the work tree, changed: %s" % (RELEASE, ", ".join(changed) or "nothing"),
        "Black boxes %s: their outputs are free inputs, their inputs are compared" % " and ".join(PARTITIONS),
        "Taken from the work tree on both sides: %s" % ", ".join(CARRIED),
    ]
    if arguments.selftest:
        lines += [
            "Planted in part 1: %s, %s" % (SELFTEST_EDIT["file"], SELFTEST_EDIT["new"]),
            "Planted in part 2: a gate model without its latch",
        ]
    lines += [
        "",
        "Part 1  RTL against the release       %s  %.0f s" % (VERDICTS[rtl[0]], rtl[2]),
        "  read_slang, flatten, equiv_make, equiv_simple -seq %d, equiv_induct -seq %d" % (RTL_SEQ, RTL_SEQ),
        "  from any start in which each register equals its counterpart; the three",
        "  new valid copies pair with station 1's valid, and reset or one cycle aligns them;",
        "  every register on core_clk or ring_clk directly, the same ring registers on both",
        "  " + rtl[1],
        "",
        "Part 2  clock gates against none      %s  %.0f s" % (VERDICTS[gates[0]], gates[2]),
        "  work tree RTL through the flow's generic synthesis, clockgate on one side,",
        "  gate modelled as a latch on ENA|SE open while CLK is low, ANDed with CLK,",
        "  clk2fflogic on both with both clocks free; base: sby bmc from the all-zero",
        "  state, %d steps; step: equiv_struct, equiv_induct -seq %d; together unbounded" % (
            GATE_DEPTH, GATE_SEQ),
        "  " + gates[1],
        "  not covered: the library cell, its timing, SE at scan, mapping after clockgate",
        "",
    ]
    elapsed = time.time() - start
    if arguments.selftest:
        caught = rtl[0] == "FAIL" and gates[0] == "FAIL"
        lines.append("SELFTEST %s  %.0f s" % ("PASS" if caught else "FAIL", elapsed))
        status = 0 if caught else 1
        report = SELFTEST_REPORT
    else:
        proven = rtl[0] == "PASS" and gates[0] == "PASS"
        lines.append("Result: %s  %.0f s" % ("PROVEN" if proven else "NOT PROVEN", elapsed))
        status = 0 if proven else 1
        report = REPORT

    text = "\n".join(lines) + "\n"
    print(text, end="")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
