#!/usr/bin/env python3
# ------------------------------------------------------------------
# budgets.py
# Port budget tables from the committed SDC files
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = [
    ("jones_unit", "Jones unit"),
    ("baseline_engine", "Baseline engine"),
    ("visibility_predictor", "Top level"),
]
MODES = ["func", "shift"]
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"

# ------------------------------------------------------------------
# SDC reader
# ------------------------------------------------------------------

# Each SDC runs in tclsh, so its variables, loops and expressions are
# evaluated by Tcl itself. Every SDC command it may use is replaced by
# a stub that records its arguments. Any other command, option or
# sourced file stops the run, so that no constraint is skipped.
STUBS = r"""
set ::records {}
set ::clocks {}

proc record {args} { lappend ::records $args }

# Object lists leave as plain words, since a bus bit would be braced
proc objects {items} {
    set flat {}
    foreach item $items { lappend flat {*}$item }
    return [join $flat " "]
}

proc parse {command spec arguments} {
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {![dict exists $spec $word]} { error "$command: option $word cannot be interpreted" }
            if {[dict get $spec $word]} {
                incr index
                dict set options $word [lindex $arguments $index]
            } else {
                dict set options $word 1
            }
        } else {
            lappend positional $word
        }
    }
    return [list $options $positional]
}

rename source tcl_source
proc source {path} {
    if {$path ne "SIGNOFF_SDC"} { error "source $path cannot be interpreted" }
}

proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin MEAN:$clock] }

proc get_ports {patterns} {
    set found {}
    foreach pattern $patterns { lappend found PORT:$pattern }
    return $found
}
proc get_clocks {patterns} {
    set found {}
    foreach pattern $patterns { lappend found CLOCK:$pattern }
    return $found
}
proc get_lib_cells {patterns} {
    set found {}
    foreach pattern $patterns { lappend found CELL:$pattern }
    return $found
}
# Only the scan flops and their SE pins are looked up by cell
proc get_cells {args} {
    lassign [parse get_cells {-hierarchical 0 -filter 1} $args] options positional
    if {[llength $positional] || [dict get $options -filter] ne "ref_name =~ SDFH*"} {
        error "get_cells $args cannot be interpreted"
    }
    return SCAN:flops
}
proc get_pins {args} {
    lassign [parse get_pins {-of_objects 1 -filter 1} $args] options positional
    if {[llength $positional] || [dict get $options -of_objects] ne "SCAN:flops"
        || [dict get $options -filter] ne "lib_pin_name == SE"} {
        error "get_pins $args cannot be interpreted"
    }
    return SCAN:enables
}
proc all_clocks {} {
    set found {}
    foreach clock $::clocks { lappend found CLOCK:$clock }
    return $found
}
proc all_inputs {args} {
    lassign [parse all_inputs {-no_clocks 0} $args] options positional
    if {[llength $positional]} { error "all_inputs: $positional cannot be interpreted" }
    return [expr {[dict exists $options -no_clocks] ? "ALL:inputs_no_clocks" : "ALL:inputs"}]
}
proc all_outputs {args} {
    if {[llength $args]} { error "all_outputs: $args cannot be interpreted" }
    return ALL:outputs
}

proc create_clock {args} {
    lassign [parse create_clock {-name 1 -period 1 -waveform 1} $args] options positional
    set name [dict get $options -name]
    lappend ::clocks $name
    record clock $name [dict get $options -period] [objects $positional]
}

proc set_clock_uncertainty {args} {
    lassign [parse set_clock_uncertainty {-setup 0 -hold 0} $args] options positional
    set value [lindex $positional 0]
    foreach side {-setup -hold} {
        if {[dict exists $options $side] || ![dict size $options]} {
            record uncertainty [string range $side 1 end] $value [objects [lrange $positional 1 end]]
        }
    }
}

proc set_timing_derate {args} {
    lassign [parse set_timing_derate {-early 0 -late 0 -cell_delay 0 -net_delay 0} $args] options positional
    set side [expr {[dict exists $options -early] ? "early" : "late"}]
    set kind [expr {[dict exists $options -cell_delay] ? "cell" : "net"}]
    record derate $side $kind [lindex $positional 0] [objects [lrange $positional 1 end]]
}

proc set_case_analysis {value objects} { record case $value [objects $objects] }

proc set_driving_cell {args} {
    lassign [parse set_driving_cell {-lib_cell 1 -pin 1} $args] options positional
    record driver [dict get $options -lib_cell] [dict get $options -pin] [objects $positional]
}

proc set_load {value objects} { record load $value [objects $objects] }

proc port_delay {direction arguments} {
    set spec {-clock 1 -reference_pin 1 -max 0 -min 0 -add_delay 0}
    lassign [parse set_${direction}_delay $spec $arguments] options positional
    if {[llength $positional] != 2} { error "set_${direction}_delay $arguments cannot be interpreted" }
    set sides {}
    foreach side {max min} { if {[dict exists $options -$side]} { lappend sides $side } }
    if {![llength $sides]} { set sides {max min} }
    set reference [expr {[dict exists $options -reference_pin] ? [dict get $options -reference_pin] : ""}]
    foreach side $sides {
        record delay $direction [dict get $options -clock] $reference $side \
            [lindex $positional 0] [objects [lindex $positional 1]]
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc path_exception {command spec kind arguments} {
    lassign [parse $command $spec $arguments] options positional
    set value [expr {[llength $positional] ? [lindex $positional 0] : ""}]
    set from [expr {[dict exists $options -from] ? [objects [dict get $options -from]] : ""}]
    set to [expr {[dict exists $options -to] ? [objects [dict get $options -to]] : ""}]
    set sides {}
    foreach side {-setup -hold} { if {[dict exists $options $side]} { lappend sides [string range $side 1 end] } }
    record exception $kind $value $from $to [join $sides " "] [dict exists $options -ignore_clock_latency]
}
proc set_max_delay {args} {
    path_exception set_max_delay {-from 1 -to 1 -ignore_clock_latency 0} max_delay $args
}
proc set_min_delay {args} {
    path_exception set_min_delay {-from 1 -to 1 -ignore_clock_latency 0} min_delay $args
}
proc set_false_path {args} {
    path_exception set_false_path {-from 1 -to 1 -setup 0 -hold 0} false_path $args
}
proc set_multicycle_path {args} {
    path_exception set_multicycle_path {-from 1 -to 1 -setup 0 -hold 0} multicycle $args
}

proc unknown {args} { error "command [lindex $args 0] cannot be interpreted" }

if {[catch {tcl_source [lindex $argv 0]} message]} {
    puts stderr $::errorInfo
    exit 1
}
foreach item $::records { puts [join $item "\t"] }
""".replace("SIGNOFF_SDC", SIGNOFF_SDC)


def read_sdc(path):
    """Records of one SDC as Python lists, from its run in tclsh with stubs."""
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SCAN_EN_FREE", "VIEW_NO_DRIVER")}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(STUBS)
        stubs = handle.name
    try:
        run = subprocess.run(["tclsh", stubs, path], capture_output=True, text=True, env=environment)
    finally:
        os.unlink(stubs)
    if run.returncode != 0:
        raise ValueError("%s: %s" % (os.path.relpath(path, ROOT), run.stderr.strip()))
    return [line.split("\t") for line in run.stdout.splitlines() if line.strip()]


def words(value):
    return value.split()

# ------------------------------------------------------------------
# Object names
# ------------------------------------------------------------------


def object_label(objects):
    """Readable name of an object list, with bus bits joined into ranges."""
    objects = words(objects)
    if not objects:
        return "every path"
    labels = []
    buses = {}
    for item in objects:
        kind, _, name = item.partition(":")
        if kind == "SCAN":
            labels.append({"flops": "every scan flop", "enables": "every scan flop's SE pin"}[name])
            continue
        if kind == "ALL":
            labels.append({"inputs_no_clocks": "every input but the clock",
                           "inputs": "every input", "outputs": "every output"}[name])
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if kind == "PORT" and match:
            if match.group(1) not in buses:
                labels.append(("BUS", match.group(1)))
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
            continue
        labels.append("``%s``" % name)
    text = []
    for label in labels:
        if isinstance(label, tuple):
            text.append("``%s``" % bus_range(label[1], buses[label[1]]))
        else:
            text.append(label)
    return ", ".join(text)


def bus_range(name, bits):
    bits = sorted(set(bits))
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if bit is not None:
            start = previous = bit
    return "%s[%s]" % (name, ",".join(reversed(runs)))


def number(value):
    return ("%.3f" % float(value)).rstrip("0").rstrip(".")

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


class Level:
    def __init__(self, name, title, constraints):
        self.name = name
        self.title = title
        self.modes = {}
        for mode in MODES:
            path = os.path.join(constraints, "%s.%s.sdc" % (name, mode))
            if not os.path.exists(path):
                raise ValueError("no SDC %s" % os.path.relpath(path, ROOT))
            self.modes[mode] = read_sdc(path)

    def records(self, mode, kind):
        return [record[1:] for record in self.modes[mode] if record[0] == kind]

    def periods(self, mode):
        return {clock: float(period) for clock, period, _ in self.records(mode, "clock")}

    def clock_rows(self):
        rows = []
        for mode in MODES:
            uncertainty = {}
            for side, value, objects in self.records(mode, "uncertainty"):
                for item in words(objects):
                    uncertainty[(item.partition(":")[2], side)] = value
            for clock, period, ports in self.records(mode, "clock"):
                rows.append([mode, "``%s``" % clock, object_label(ports), number(period),
                             number(uncertainty.get((clock, "setup"), 0)),
                             number(uncertainty.get((clock, "hold"), 0))])
        return rows

    def derate_rows(self):
        rows = []
        for mode in MODES:
            found = {}
            for side, kind, value, objects in self.records(mode, "derate"):
                if words(objects):
                    label = "%s (%s)" % (object_label(objects).replace("``*/", "``"), kind)
                else:
                    label = "every %s" % kind
                found.setdefault(label, {})[side] = value
            for label, sides in found.items():
                rows.append([mode, label, number(sides.get("early", 1)), number(sides.get("late", 1))])
        return rows

    def budget_rows(self):
        rows = []
        for mode in MODES:
            periods = self.periods(mode)
            grouped = {}
            for direction, clock, reference, side, value, objects in self.records(mode, "delay"):
                key = (direction, clock, "mean arrival" if str(reference).startswith("MEAN:") else
                       "clock edge" if not reference else reference, object_label(objects))
                grouped.setdefault(key, {})[side] = float(value)
            for (direction, clock, reference, label), sides in grouped.items():
                if "max" not in sides or "min" not in sides:
                    raise ValueError("%s %s: %s delay of %s lacks -max or -min" % (self.name, mode, direction, label))
                period = periods[clock]
                rows.append([mode, label, direction, "``%s``" % clock, reference,
                             number(sides["max"]), number(sides["min"]),
                             "%.0f" % (100 * sides["max"] / period), number(period - sides["max"])])
        return rows

    def boundary_rows(self):
        rows = []
        for mode in MODES:
            for cell, pin, objects in self.records(mode, "driver"):
                rows.append([mode, object_label(objects), "driver", "``%s`` (%s)" % (cell, pin)])
            for value, objects in self.records(mode, "load"):
                rows.append([mode, object_label(objects), "load", "%s fF" % number(value)])
            for value, objects in self.records(mode, "case"):
                rows.append([mode, object_label(objects), "held at", value])
        return rows

    def exception_rows(self):
        rows = []
        for mode in MODES:
            for kind, value, start, end, sides, ignore in self.records(mode, "exception"):
                kind = {"max_delay": "max delay", "min_delay": "min delay",
                        "false_path": "false path", "multicycle": "multicycle"}[kind]
                checks = " and ".join(words(sides)) or "setup and hold"
                if kind in ("max delay", "min delay"):
                    checks = "%s ps%s" % (number(value), ", clock latency ignored" if ignore == "1" else "")
                elif kind == "multicycle":
                    checks = "%s cycles, %s" % (value, checks)
                rows.append([mode, object_label(start) if start else "any", object_label(end) if end else "any",
                             kind, checks])
        return rows

# ------------------------------------------------------------------
# Document
# ------------------------------------------------------------------


def basis(levels):
    """Prose of the derivations, with the figures taken from the SDC files."""
    partition = levels["jones_unit"]
    period = partition.periods("func")["core_clk"]
    delays = {(direction, side): float(value) for direction, _, _, side, value, _ in partition.records("func", "delay")}
    uncertainty = {side: float(value) for side, value, _ in partition.records("func", "uncertainty")}
    late = max(float(value) for side, kind, value, objects in partition.records("func", "derate")
               if side == "late" and not words(objects))
    top = levels["visibility_predictor"]
    ring_period = top.periods("func")["ring_clk"]
    ring_delay = max(float(value) for direction, clock, _, side, value, _ in top.records("func", "delay")
                     if clock == "ring_clk" and side == "max")
    window = 0.05 * period
    budget = delays[("input", "max")]
    hold = -delays[("input", "min")]
    text = """\
Every delay is counted from the mean arrival of its clock at the level's own
registers, which ``at_mean_arrival`` of the sign-off SDC library finds once
the clock tree is built. Before the tree it counts from the clock edge. A
budget therefore
leaves out the insertion delay of both sides, and the flat timing of the
routed levels checks each boundary path with both trees in place. Setup is
checked with the setup uncertainty and the late derate of the tables below,
and hold with the hold uncertainty and the early derate.

Every partition port is registered inside the partition, and the signal that
faces it is registered in the top with only buffers between the two registers.
Of the {period} ps period the partitions give the top {budget} ps ({share:.0f}%)
at every input and output and keep {inside} ps, from which the {setup} ps of
setup uncertainty and the {derate:.0f}% late derate are also taken. The input
minimum of -{hold} ps lets the launching top register be clocked up to
{window:.0f} ps early, the 5% port-register window of the period, and leaves
the rest for OCV. The output minimum is 0 ps because the top repairs hold on
the partitions' outputs against their FF views. In shift the period is
{shift_period} ps and the same split applies.

At the top's stream ports the budget is the time that the chip's logic may
take between its own register and the pin, so the chip's clock tree must
balance against the block's published latency. The top's ring ports take
{ring_delay} ps, half of the {ring_period} ps ``ring_clk`` period, on each
side of the block. The resets and the crossings
between the clocks are bounded by one core period instead of being timed
(section {top_section}). The hand-off Liberty views are written without the
input driver, which the chip's own timing supplies.
""".format(period=number(period), budget=number(budget), share=100 * budget / period,
           inside=number(period - budget), setup=number(uncertainty["setup"]), derate=100 * (late - 1),
           hold=number(hold), window=window, shift_period=number(partition.periods("shift")["core_clk"]),
           ring_delay=number(ring_delay), ring_period=number(ring_period), top_section=len(LEVELS) + 1)
    return "\n\n".join(textwrap.fill(" ".join(paragraph.split()), 79) for paragraph in text.split("\n\n")) + "\n"


def document(constraints):
    levels = {name: Level(name, title, constraints) for name, title in LEVELS}
    parts = ["""\
.. ------------------------------------------------------------------
.. budgets.rst
.. Port budgets of every level by mode
.. ------------------------------------------------------------------

==================================
Visibility Predictor Port Budgets
==================================

The port budgets of the Jones unit, the baseline engine and the top level are
listed below by mode, as the committed constraints set them. This file is
generated by ``scripts/budgets.py`` from ``constraints/*.sdc`` (``make
budgets``) and must not be edited. Times are in ps and loads in fF.


1 Basis
=======

""" + basis(levels)]

    for index, (name, title) in enumerate(LEVELS, start=2):
        level = levels[name]
        heading = "%d %s (``%s``)" % (index, title, name)
        parts.append("\n\n%s\n%s\n\n" % (heading, "=" * len(heading)))
        parts.append("The clocks of each mode are listed below.\n\n" + table(
            ["Mode", "Clock", "Source", "Period", "Setup uncertainty", "Hold uncertainty"],
            level.clock_rows()) + "\n")
        parts.append("\nThe derates are listed below.\n\n" + table(
            ["Mode", "Delays", "Early", "Late"], level.derate_rows()) + "\n")
        parts.append("\nThe port delays are listed below. Share is the maximum delay over the\n"
                     "period, and Inside is what the period leaves the level.\n\n" + table(
                         ["Mode", "Ports", "Direction", "Clock", "Counted from", "Max", "Min", "Share (%)", "Inside"],
                         level.budget_rows()) + "\n")
        parts.append("\nThe drivers, loads and held ports are listed below.\n\n" + table(
            ["Mode", "Ports", "Setting", "Value"], level.boundary_rows()) + "\n")
        exceptions = level.exception_rows()
        if exceptions:
            parts.append("\nThe path exceptions are listed below.\n\n" + table(
                ["Mode", "From", "To", "Exception", "Value"], exceptions) + "\n")
    return "".join(parts)

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------


def selftest(constraints):
    """Plant lines the reader cannot interpret and expect each to stop it."""
    faults = [
        ("unknown command", "set_input_transition 20 [all_inputs]\n", "set_input_transition cannot be interpreted"),
        ("unknown option", "set_input_delay -clock core_clk -rise -max 100 [get_ports vis_ready]\n",
         "option -rise cannot be interpreted"),
        ("other file", "source /tmp/extra.sdc\n", "source /tmp/extra.sdc cannot be interpreted"),
        ("delay without its minimum", "set_output_delay -clock core_clk -max 100 [get_ports extra_out]\n",
         "lacks -max or -min"),
    ]
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        for title, line, expected in faults:
            for name, _ in LEVELS:
                for mode in MODES:
                    with open(os.path.join(constraints, "%s.%s.sdc" % (name, mode))) as handle:
                        text = handle.read()
                    if name == "baseline_engine" and mode == "func":
                        text += line
                    with open(os.path.join(folder, "%s.%s.sdc" % (name, mode)), "w") as handle:
                        handle.write(text)
            try:
                document(folder)
                missed.append("%s: no failure" % title)
            except ValueError as error:
                if expected in str(error):
                    print("selftest found: %s" % expected)
                else:
                    missed.append("%s: failed otherwise, %s" % (title, str(error).splitlines()[0]))
    for line in missed:
        print("selftest missed: " + line)
    return not missed

# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the port budget tables from the SDC files.")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "budgets.rst"))
    parser.add_argument("--selftest", action="store_true", help="expect failures on planted SDC lines")
    args = parser.parse_args()

    try:
        if args.selftest:
            passed = selftest(args.constraints)
            print("budgets: selftest %s" % ("PASS" if passed else "FAIL"))
            return 0 if passed else 1
        text = document(args.constraints)
    except (ValueError, KeyError) as error:
        print("budgets: FAIL, %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("budgets: wrote %s" % os.path.relpath(args.out, ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
