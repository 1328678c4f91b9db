#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py
# Flat clock latency and boundary timing across both levels
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "flat_timing"
LIBRARY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

TOP = "visibility_predictor"
PARTITIONS = {
    "u_jones":   "jones_unit",
    "u_engine0": "baseline_engine",
    "u_engine1": "baseline_engine",
    "u_engine2": "baseline_engine",
    "u_engine3": "baseline_engine",
}
MACROS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")
CLOCK = "core_clk"
CORNERS = {"slow": "SS", "fast": "FF"}

MAX_INSERTION = 595.0
MAX_SKEW = 100.0

# Boundary ports that are not timed at the partition pin
SKIPPED_PORTS = re.compile(r"^(core_clk|scan_en|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$")

# The selftest delays the wire into one partition's clock root by
# twice the insertion limit, so that its sinks become the latest
FAULT_INSTANCE = "u_jones"
FAULT_DELAY = 2 * MAX_INSERTION

SESSION_TIMEOUT = 4 * 3600
CLOCK_FAILURE = re.compile(r"^(insertion|late skew|early skew) ")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Libraries and views
# ------------------------------------------------------------------

def liberty_files(corner):
    tag = CORNERS[corner]
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [
            LIBRARY / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
            LIBRARY / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
            LIBRARY / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
            LIBRARY / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
            LIBRARY / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib",
        ]
    # The memories have one view, read at both corners
    files += [LIBRARY / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing Liberty: " + ", ".join(missing))
    return files


def shown(path):
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def results_dir(results_root, level):
    return results_root / level / "results" / "asap7" / level / "base"


WRITE_VIEWS = """\
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
"""

ESTIMATE_SPEF = """\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_db {database}
source {rc}
estimate_parasitics -placement -spef_file {spef}
"""


def stage_views(level, stage, results_root, with_spef):
    """Netlist and SPEF of a level at a stage. Stages before 6_final are written
    from the stage database, with parasitics estimated from placement."""
    base = results_dir(results_root, level)
    if stage == "6_final":
        netlist, spef = base / "6_final.v", base / "6_final.spef"
        for path in [netlist] + ([spef] if with_spef else []):
            if not path.is_file():
                raise Failure(f"missing {path}")
        return netlist, spef if with_spef else None

    database = base / f"{stage}.odb"
    if not database.is_file():
        raise Failure(f"missing {database}")
    views = OUT / "views"
    views.mkdir(parents=True, exist_ok=True)
    netlist = views / f"{level}.{stage}.v"
    spef = views / f"{level}.{stage}.spef"
    outputs = [netlist] + ([spef] if with_spef else [])
    if all(path.is_file() and path.stat().st_mtime > database.stat().st_mtime for path in outputs):
        return netlist, spef if with_spef else None

    script = f"read_db {database}\n" + WRITE_VIEWS.format(netlist=netlist)
    if with_spef:
        libraries = " ".join(str(path) for path in liberty_files("slow"))
        script = ESTIMATE_SPEF.format(libraries=libraries, database=database,
                                      rc=ROOT / "flow" / "scripts" / "set_rc.tcl", spef=spef) \
            + WRITE_VIEWS.format(netlist=netlist)
    tcl = views / f"{level}.{stage}.tcl"
    tcl.write_text(script)
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM))
    log = views / f"{level}.{stage}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(tcl)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=SESSION_TIMEOUT).returncode
    if status != 0 or re.search(r"^\[?ERROR", log.read_text(), re.M) or not all(p.is_file() for p in outputs):
        raise Failure(f"openroad could not write the views of {level} at {stage}, see {log}")
    return netlist, spef if with_spef else None


# ------------------------------------------------------------------
# Tcl of one session
# ------------------------------------------------------------------

MEASURE = r"""
# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Clock edge that captures at a register or macro clock pin
proc capture_edge {vertex} {
    set found ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
            set found [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
        if {$role eq "setup" && $found eq ""} {
            set found [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $found
}

# {clock sense early late} in ps from the source edge, for each clock reaching the pin
proc clock_arrivals {vertex edge} {
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark mode]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set sense [expr {$source eq $edge ? "pos" : "inv"}]
            if {$mode eq "ideal"} { set sense ideal }
            set time [expr {([$path arrival] - [[sta::find_clock $name] time $source]) * 1e12}]
            set key [list $name $sense]
            if {$side eq "min"} {
                if {![dict exists $early $key] || $time < [dict get $early $key]} { dict set early $key $time }
            } else {
                if {![dict exists $late $key] || $time > [dict get $late $key]} { dict set late $key $time }
            }
        }
        $paths finish
    }
    set found {}
    dict for {key time} $late {
        set low [expr {[dict exists $early $key] ? [dict get $early $key] : $time}]
        lappend found [list {*}$key $low $time]
    }
    return $found
}

proc level_of {instance} {
    set parent [get_full_name [$instance parent]]
    return [expr {$parent eq "" ? "%(level)s" : $parent}]
}

set source_pin [sta::get_port_pin [get_ports %(clock)s]]
foreach edge {rise fall} {
    foreach entry [clock_arrivals [lindex [$source_pin vertices] 0] $edge] {
        lassign $entry name sense low high
        if {$name eq "%(clock)s"} { lappend summary [format "source %%s %%s %%.3f %%.3f" $edge $sense $low $high] }
    }
}

set macro_cells {%(macros)s}
set macro_count 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance ref_name] in $macro_cells} { incr macro_count }
}
lappend summary "macros $macro_count"

set sink_lines {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set kind [expr {[get_property $instance ref_name] in $macro_cells ? "macro" : "flop"}]
    set level [level_of $instance]
    set vertex [lindex [$pin vertices] 0]
    set edge [capture_edge $vertex]
    if {$edge eq ""} { set edge none }
    set entries [expr {$edge eq "none" ? {} : [clock_arrivals $vertex $edge]}]
    if {![llength $entries]} {
        lappend sink_lines "sink $level $kind $edge none none - - [get_full_name $pin]"
    }
    foreach entry $entries {
        lassign $entry name sense low high
        lappend sink_lines [format "sink %%s %%s %%s %%s %%s %%.3f %%.3f %%s" $level $kind $edge $name $sense $low $high [get_full_name $pin]]
    }
}
lappend summary "sinks [llength $sink_lines]" {*}$sink_lines
"""

BOUNDARY = r"""
# ------------------------------------------------------------------
# Boundary pins
# ------------------------------------------------------------------

# Worst path through each pin in hold and in setup. Vertex slacks are
# not used: their required times carry the reconvergence credit of
# another path, which made them up to 1.5 ns optimistic in a test.
set boundary_lines {}
foreach instance {%(instances)s} {
    foreach pin [get_pins $instance/*] {
        set port [$pin port_name]
        if {[regexp {%(skipped)s} $port]} continue
        set worst [dict create min - max -]
        set ends [dict create min - max -]
        foreach end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            set side [$end min_max]
            set slack [expr {[$end slack] * 1e12}]
            if {abs($slack) > 1e20} continue
            if {[dict get $worst $side] eq "-" || $slack < [dict get $worst $side]} {
                dict set worst $side [format %%.3f $slack]
                dict set ends $side [get_full_name [$end pin]]
            }
        }

        # A pin with no timed path passes only when a tie cell drives it
        set source logic
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_driver] && ![$other is_hierarchical] && ![$other is_top_level_port]
                && [regexp {^TIE(HI|LO)} [get_property [$other instance] ref_name]]} { set source tie }
        }
        $connected finish

        lappend boundary_lines [format "boundary %%s %%s %%s %%s %%s %%s %%s %%s" $instance $port \
            [get_property $pin direction] [dict get $worst min] [dict get $worst max] \
            [dict get $ends min] [dict get $ends max] $source]
    }
}
lappend summary "boundary [llength $boundary_lines]" {*}$boundary_lines
"""

# Drivers with no load (the tree's dummy loads among them) carry no
# parasitics and are counted apart
ANNOTATION = r"""
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [dict create loaded 0 bare 0 partial 0]
set listed {}
set section ""
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
        continue
    }
    if {$name eq "" || $section eq ""} continue
    if {$section eq "partial"} {
        dict incr counts partial
        if {[llength $listed] < 10} { lappend listed "unannotated partial $name" }
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { set pin [sta::get_port_pin [get_ports $name]] }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} { if {[[$connected next] is_load]} { incr loads } }
    $connected finish
    if {$loads} {
        dict incr counts loaded
        if {[llength $listed] < 10} { lappend listed "unannotated none $name" }
    } else {
        dict incr counts bare
    }
}
lappend summary "annotation [dict get $counts loaded] [dict get $counts partial] [dict get $counts bare]" {*}$listed
"""

FAULT = r"""
# ------------------------------------------------------------------
# Injected fault
# ------------------------------------------------------------------

set drivers {}
set loads {}
set connected [[get_pins %(instance)s/%(clock)s] connected_pin_iterator]
while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_hierarchical]} continue
    if {[$pin is_driver]} {
        lappend drivers $pin
    } elseif {[string match %(instance)s/* [get_full_name $pin]]} {
        lappend loads $pin
    }
}
$connected finish
foreach driver $drivers {
    foreach load $loads { set_assigned_delay -net -from $driver -to $load %(delay)s }
}
set fault_wires [expr {[llength $drivers] * [llength $loads]}]
"""


def session_tcl(corner, design, netlists, spefs, sdc, instances, fault_delay=None):
    lines = ["# Generated by scripts/flat_timing.py", "",
             "# Libraries"]
    lines += [f"read_liberty {path}" for path in liberty_files(corner)]
    lines += ["", "# Netlists"]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [f"link_design {design}", ""]

    lines += ["# Parasitics"]
    for path, instance in spefs:
        lines.append(f"read_spef -path {instance} {path}" if instance else f"read_spef {path}")
    lines += ["", "# Constraints, functional mode with the tree built",
              "set ::clock_tree_built 1",
              f"read_sdc {sdc}",
              "set_propagated_clock [all_clocks]", ""]
    if design == TOP:
        cells = " ".join(f"*/{macro}" for macro in MACROS)
        lines += ["# The partitions derate their single-view memories by 10%, so the flat run does too",
                  f"set memories [get_lib_cells {{{cells}}}]",
                  "set_timing_derate -early 0.90 -cell_delay $memories",
                  "set_timing_derate -late  1.10 -cell_delay $memories", ""]
    if fault_delay is not None:
        lines.append(FAULT % {"instance": FAULT_INSTANCE, "clock": CLOCK, "delay": f"{fault_delay:.1f}"})

    lines += ["sta::find_requireds",
              "set summary {}",
              f"lappend summary \"corner {corner}\" \"design {design}\"",
              "lappend summary \"cells [llength [get_cells -hierarchical *]]\""]
    lines.append(ANNOTATION if spefs else "lappend summary \"annotation none\"")
    if fault_delay is not None:
        lines.append(f"lappend summary \"fault {FAULT_INSTANCE}/{CLOCK} {fault_delay:.1f} $fault_wires\"")
    lines.append(MEASURE % {"level": "top" if design == TOP else design, "clock": CLOCK,
                            "macros": " ".join(MACROS)})
    if instances:
        lines.append(BOUNDARY % {"instances": " ".join(instances), "skipped": SKIPPED_PORTS.pattern})
    lines += ["# Summary, printed last so that no tool message falls inside it",
              "puts \"flat_timing begin\"",
              "foreach line $summary { puts $line }",
              "puts \"flat_timing end\"", ""]
    return "\n".join(lines)


def run_session(name, text):
    OUT.mkdir(parents=True, exist_ok=True)
    tcl = OUT / f"{name}.tcl"
    log = OUT / f"{name}.log"
    tcl.write_text(text)
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SCAN_EN_FREE", "VIEW_NO_DRIVER")}
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(tcl)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, cwd=OUT,
                                    timeout=SESSION_TIMEOUT).returncode
    except FileNotFoundError:
        raise Failure("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"{name}: sta timed out after {SESSION_TIMEOUT} s, see {log}")
    return status, log


# ------------------------------------------------------------------
# Log parsing
# ------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"
UNRESOLVED = re.compile(r"not found|black box|unresolved|undefined|unknown cell", re.I)

PATTERNS = {
    "corner":      re.compile(r"^corner (\S+)$"),
    "design":      re.compile(r"^design (\S+)$"),
    "cells":       re.compile(r"^cells (\d+)$"),
    "annotation":  re.compile(r"^annotation (?:none|(\d+) (\d+) (\d+))$"),
    "unannotated": re.compile(r"^unannotated (none|partial) (\S+)$"),
    "fault":       re.compile(rf"^fault (\S+) {NUMBER} (\d+)$"),
    "source":      re.compile(rf"^source (rise|fall) (pos|inv|ideal) {NUMBER} {NUMBER}$"),
    "macros":      re.compile(r"^macros (\d+)$"),
    "sinks":       re.compile(r"^sinks (\d+)$"),
    "sink":        re.compile(rf"^sink (\S+) (flop|macro) (rise|fall|none) (\S+) (pos|inv|ideal|none) "
                              rf"(?:{NUMBER}|-) (?:{NUMBER}|-) (\S+)$"),
    "boundary":    re.compile(r"^boundary (\d+)$"),
    "port":        re.compile(rf"^boundary (\S+) (\S+) (input|output|bidirect) (?:{NUMBER}|-) (?:{NUMBER}|-) "
                              rf"(\S+) (\S+) (tie|logic)$"),
}


def parse_log(log, status, expect_boundary):
    """Every line between the markers must parse, and no tool error or link
    warning may appear anywhere in the log."""
    text = log.read_text(errors="replace")
    problems = []
    if status != 0:
        problems.append(f"sta exited with {status}")
    warnings = {}
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            problems.append(line)
        elif re.match(r"^Warning", line):
            if UNRESOLVED.search(line):
                problems.append(line)
            number = re.match(r"^Warning (\d+)", line)
            key = number.group(1) if number else "other"
            warnings[key] = warnings.get(key, 0) + 1

    lines = text.splitlines()
    if "flat_timing begin" not in lines or "flat_timing end" not in lines:
        problems.append("summary markers missing")
        raise Failure(f"{log}: " + "; ".join(problems[:20]))
    body = lines[lines.index("flat_timing begin") + 1:lines.index("flat_timing end")]

    data = {"sink": [], "port": [], "source": [], "unannotated": [], "fault": None,
            "warnings": warnings, "log": log}
    for line in body:
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            problems.append(f"unparsed line: {line}")
            continue
        if key == "sink":
            level, kind, edge, clock, sense, early, late, pin = match.groups()
            data["sink"].append({"level": level, "kind": kind, "edge": edge, "clock": clock, "sense": sense,
                                 "early": float(early) if early else None,
                                 "late": float(late) if late else None, "pin": pin})
        elif key == "port":
            instance, port, direction, hold, setup, hold_end, setup_end, driver = match.groups()
            data["port"].append({"instance": instance, "port": port, "direction": direction, "driver": driver,
                                 "hold": float(hold) if hold else None, "setup": float(setup) if setup else None,
                                 "hold_end": hold_end, "setup_end": setup_end})
        elif key == "source":
            data["source"].append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
        elif key == "unannotated":
            data["unannotated"].append(match.group(2))
        elif key == "annotation":
            data["annotation"] = None if match.group(1) is None else tuple(int(value) for value in match.groups())
        elif key == "fault":
            data["fault"] = (match.group(1), float(match.group(2)), int(match.group(3)))
        else:
            data[key] = match.group(1) if key in ("corner", "design") else int(match.group(1))

    required = ["corner", "design", "cells", "annotation", "macros", "sinks"] \
        + (["boundary"] if expect_boundary else [])
    for key in required:
        if key not in data:
            problems.append(f"section '{key}' missing")
    if "sinks" in data and data["sinks"] != len(data["sink"]):
        problems.append(f"{len(data['sink'])} sink lines where {data['sinks']} were announced")
    if "boundary" in data and data["boundary"] != len(data["port"]):
        problems.append(f"{len(data['port'])} boundary lines where {data['boundary']} were announced")
    if problems:
        raise Failure(f"{log}: " + "; ".join(problems[:20]))
    return data


# ------------------------------------------------------------------
# Figures and verdicts
# ------------------------------------------------------------------

def clock_figures(data, level_names):
    sinks = [sink for sink in data["sink"] if sink["clock"] == CLOCK]
    problems = []
    unclocked = [sink["pin"] for sink in data["sink"] if sink["clock"] == "none"]
    if unclocked:
        problems.append(f"{len(unclocked)} clock pins reached by no clock (first {unclocked[0]})")
    ideal = [sink["pin"] for sink in sinks if sink["sense"] == "ideal"]
    if ideal:
        problems.append(f"{len(ideal)} sinks with an ideal clock")
    if not sinks:
        raise Failure(f"no {CLOCK} sinks found")
    pins = {sink["pin"] for sink in sinks}
    if len(pins) != len(sinks):
        problems.append(f"{len(sinks) - len(pins)} sinks reached by {CLOCK} with both senses")

    counts = {}
    for sink in sinks:
        counts[(sink["level"], sink["kind"])] = counts.get((sink["level"], sink["kind"]), 0) + 1
    for level in level_names:
        if not any(counts.get((level, kind)) for kind in ("flop", "macro")):
            problems.append(f"no {CLOCK} sinks in {level}")
    macro_pins = {sink["pin"].rsplit("/", 1)[0] for sink in data["sink"] if sink["kind"] == "macro"}
    if len(macro_pins) != data["macros"]:
        problems.append(f"{data['macros']} memory instances but {len(macro_pins)} with a clock sink")

    late = sorted(sinks, key=lambda sink: sink["late"])
    early = sorted(sinks, key=lambda sink: sink["early"])
    figures = {
        "sinks": len(sinks),
        "counts": counts,
        "other": len([sink for sink in data["sink"] if sink["clock"] not in (CLOCK, "none")]),
        "inverted": len([sink for sink in sinks if sink["sense"] == "inv"]),
        "latest": late[-1], "earliest_late": late[0], "earliest": early[0],
        "insertion": late[-1]["late"],
        "skew_late": late[-1]["late"] - late[0]["late"],
        "skew_early": early[-1]["early"] - early[0]["early"],
        "spread": late[-1]["late"] - early[0]["early"],
    }
    return figures, problems


def boundary_figures(data):
    by_instance = {}
    for port in data["port"]:
        by_instance.setdefault(port["instance"], []).append(port)
    return by_instance


def annotation_problems(data):
    if data["annotation"] is None:
        return []
    loaded, partial, bare = data["annotation"]
    if loaded or partial:
        return [f"{loaded} loaded drivers without parasitics and {partial} partly annotated "
                f"(first {data['unannotated'][0] if data['unannotated'] else '?'})"]
    return []


def judge_flat(data, max_insertion, max_skew):
    levels = ["top"] + list(PARTITIONS)
    clock, problems = clock_figures(data, levels)
    problems += annotation_problems(data)
    failures = list(problems)
    if clock["insertion"] > max_insertion:
        failures.append(f"insertion {clock['insertion']:.1f} ps over {max_insertion:.0f} ps "
                        f"at {clock['latest']['pin']}")
    if clock["skew_late"] > max_skew:
        failures.append(f"late skew {clock['skew_late']:.1f} ps over {max_skew:.0f} ps")
    if clock["skew_early"] > max_skew:
        failures.append(f"early skew {clock['skew_early']:.1f} ps over {max_skew:.0f} ps")

    ports = boundary_figures(data)
    for instance in PARTITIONS:
        if not ports.get(instance):
            failures.append(f"no boundary pins of {instance} analysed")
            continue
        hold = [port for port in ports[instance] if port["hold"] is not None and port["hold"] < 0]
        setup = [port for port in ports[instance] if port["setup"] is not None and port["setup"] < 0]
        if hold:
            failures.append(f"{instance}: {len(hold)} boundary pins with negative hold slack")
        if setup:
            failures.append(f"{instance}: {len(setup)} boundary pins with negative setup slack")
        untimed = [port["port"] for port in ports[instance]
                   if port["hold"] is None and port["setup"] is None and port["driver"] != "tie"]
        if untimed:
            failures.append(f"{instance}: {len(untimed)} boundary pins with no timed path and no tie cell "
                            f"({', '.join(untimed[:6])})")
    return clock, ports, failures


def flat_report(data, clock, ports, failures, max_insertion, max_skew):
    corner = data["corner"]
    out = [f"Corner {corner} ({CORNERS[corner]})", ""]
    out += ["  Databases:"] + [f"    {line}" for line in data["sources"]] + [""]
    tally = ", ".join(f"{key} x{count}" for key, count in sorted(data["warnings"].items()))
    out.append(f"  Session log {shown(data['log'])}, tool warnings by number: {tally or 'none'}")
    if data["annotation"] is None:
        out.append("  Parasitics: none read (pin loads only)")
    else:
        loaded, partial, bare = data["annotation"]
        out.append(f"  Parasitics: {loaded} loaded drivers unannotated, {partial} partly annotated, "
                   f"{bare} drivers without load")
    if data["fault"]:
        out.append(f"  Injected fault: {data['fault'][1]:.0f} ps on {data['fault'][2]} wires into {data['fault'][0]}")
    for edge, sense, early, late in data["source"]:
        out.append(f"  Arrival at the {CLOCK} port, {edge}: early {early:.1f} ps, late {late:.1f} ps")
    out += ["",
            f"  Clock latency of {CLOCK} sinks, measured from the source clock edge at the {CLOCK} port",
            "  to the capturing edge at each flop and macro clock pin. Late arrivals carry the 1.05",
            "  derate and early arrivals the 0.95 derate of the constraints. The memories carry the",
            "  partitions' 0.90 and 1.10 cell derates.", ""]
    out.append(f"    {'Level':<12}{'Flops':>8}{'Macros':>8}{'Early min':>12}{'Late max':>12}")
    for level in ["top"] + list(PARTITIONS) + ["total"]:
        sinks = [s for s in data["sink"] if s["clock"] == CLOCK and level in (s["level"], "total")]
        flops = len([s for s in sinks if s["kind"] == "flop"])
        early = min((s["early"] for s in sinks), default=math.nan)
        late = max((s["late"] for s in sinks), default=math.nan)
        out.append(f"    {level:<12}{flops:>8}{len(sinks) - flops:>8}{early:>9.1f} ps{late:>9.1f} ps")
    out += ["",
            f"  Insertion (largest late latency)      {clock['insertion']:8.1f} ps  limit {max_insertion:.0f}  "
            f"{clock['latest']['pin']}",
            f"  Skew, late against late                {clock['skew_late']:8.1f} ps  limit {max_skew:.0f}  "
            f"smallest late {clock['earliest_late']['late']:.1f} ps at {clock['earliest_late']['pin']}",
            f"  Skew, early against early              {clock['skew_early']:8.1f} ps  limit {max_skew:.0f}  "
            f"smallest early {clock['earliest']['early']:.1f} ps at {clock['earliest']['pin']}",
            f"  Largest late minus smallest early      {clock['spread']:8.1f} ps  (for information)",
            f"  Sinks of other clocks {clock['other']}, {CLOCK} sinks reached inverted {clock['inverted']}", ""]

    out.append("  Worst slack in ps of the paths through each partition pin (find_timing_paths -through),")
    out.append("  clock and scan ports left out:")
    for instance in PARTITIONS:
        entries = ports.get(instance, [])
        timed = [p for p in entries if p["hold"] is not None or p["setup"] is not None]
        hold_below = len([p for p in entries if p["hold"] is not None and p["hold"] < 0])
        setup_below = len([p for p in entries if p["setup"] is not None and p["setup"] < 0])
        out.append(f"    {instance}: {len(entries)} pins, {len(timed)} timed, "
                   f"{hold_below} below zero in hold, {setup_below} below zero in setup")
        for side in ("hold", "setup"):
            worst = sorted((p for p in entries if p[side] is not None), key=lambda p: p[side])[:5]
            for port in worst:
                out.append(f"      {side:<6}{port[side]:9.1f}  {port['port']:<28} {port['direction']:<7} "
                           f"to {port[side + '_end']}")
        untimed = [p for p in entries if p["hold"] is None and p["setup"] is None]
        if untimed:
            names = ", ".join(p["port"] for p in untimed[:12]) + (" ..." if len(untimed) > 12 else "")
            tied = len([p for p in untimed if p["driver"] == "tie"])
            out.append(f"      no timed path: {names} ({tied} of them tied off)")
    out += ["", "  Verdict: " + ("PASS" if not failures else "FAIL")]
    out += [f"    {failure}" for failure in failures]
    return out


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def parse_stages(items):
    stages = {level: "6_final" for level in [TOP] + sorted(set(PARTITIONS.values()))}
    for item in items or []:
        if "=" in item:
            level, stage = item.split("=", 1)
            if level not in stages:
                raise SystemExit(f"FAIL: unknown level {level}")
            stages[level] = stage
        else:
            stages = {level: item for level in stages}
    return stages


def flat_session(corner, views, fault_delay=None, name="flat"):
    top_netlist, top_spef = views[TOP]
    netlists, spefs = [top_netlist], []
    sources = [f"{TOP}: {shown(top_netlist)}" + (f", {shown(top_spef)}" if top_spef else "")]
    if top_spef:
        spefs.append((top_spef, None))
    for module in sorted(set(PARTITIONS.values())):
        netlist, spef = views[module]
        netlists.append(netlist)
        sources.append(f"{module}: {shown(netlist)}" + (f", {shown(spef)}" if spef else ""))
        for instance, owner in PARTITIONS.items():
            if owner == module and spef:
                spefs.append((spef, instance))

    sdc = ROOT / "constraints" / f"{TOP}.func.sdc"
    text = session_tcl(corner, TOP, netlists, spefs, sdc, list(PARTITIONS), fault_delay)
    status, log = run_session(f"{name}_{corner}", text)
    data = parse_log(log, status, True)
    if data["corner"] != corner or data["design"] != TOP:
        raise Failure(f"{log}: session reports {data['corner']} {data['design']}")
    if fault_delay is not None and (data["fault"] is None or data["fault"][2] == 0):
        raise Failure(f"{log}: the fault was not applied")
    data["sources"] = sources
    return data


def table_session(module, corner, views):
    netlist, spef = views[module]
    sdc = ROOT / "constraints" / f"{module}.func.sdc"
    text = session_tcl(corner, module, [netlist], [(spef, None)] if spef else [], sdc, [])
    status, log = run_session(f"latency_{module}_{corner}", text)
    data = parse_log(log, status, False)
    clock, problems = clock_figures(data, [module])
    problems += annotation_problems(data)
    if problems:
        raise Failure(f"{module} at {corner}: " + "; ".join(problems))
    # Pin-to-sink latency, so the arrival at the partition's clock pin is taken off
    offset = {(edge, sense): (early, late) for edge, sense, early, late in data["source"]}
    rows = []
    for kind in ("flop", "macro"):
        sinks = [s for s in data["sink"] if s["clock"] == CLOCK and s["kind"] == kind]
        if not sinks:
            continue
        early = [s["early"] - offset.get((s["edge"], "pos"), (0.0, 0.0))[0] for s in sinks]
        late = [s["late"] - offset.get((s["edge"], "pos"), (0.0, 0.0))[1] for s in sinks]
        rows.append((module, CORNERS[corner], kind, len(sinks), min(early), max(early), min(late), max(late)))
    return rows, f"{module}: {shown(netlist)}" + (f", {shown(spef)}" if spef else ", no SPEF")


def write_table(path, rows, sources, no_spef):
    header = ("Partition", "Corner", "Kind", "Sinks", "Early min (ps)", "Early max (ps)",
              "Late min (ps)", "Late max (ps)")
    cells = [header] + [(m, c, k, str(n), f"{a:.1f}", f"{b:.1f}", f"{d:.1f}", f"{e:.1f}")
                        for m, c, k, n, a, b, d, e in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    title = "Partition clock latency"
    lines = [".. Generated by scripts/flat_timing.py --latency-table; do not edit.", "",
             title, "=" * len(title), "",
             f"Latency of ``{CLOCK}`` from each partition's ``{CLOCK}`` pin to its flop and macro clock "
             "pins, for the partition alone with its own functional constraints and a propagated clock. "
             "Early arrivals carry the 0.95 derate and late arrivals the 1.05 derate of the constraints. "
             + ("No parasitics were read (pin loads only), so the figures are not for hand-off. "
                if no_spef else "Wire parasitics come from each partition's extracted SPEF. ")
             + "The table was generated from the following databases.", ""]
    lines += [f"* {source}" for source in sources] + ["", "The latencies are listed below.", "", rule]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Flat clock latency, skew and boundary timing of both levels.")
    parser.add_argument("--corner", choices=["slow", "fast", "both"], default="both")
    parser.add_argument("--results-root", type=Path, default=ROOT / "build" / "flow")
    parser.add_argument("--stage", action="append", metavar="[LEVEL=]STAGE",
                        help="database stage instead of 6_final; the netlist is written from STAGE.odb")
    parser.add_argument("--no-spef", action="store_true", help="read no parasitics (test runs only)")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION)
    parser.add_argument("--latency-table", type=Path, metavar="PATH",
                        help="write the partitions' pin-to-sink latency table instead of the flat check")
    parser.add_argument("--selftest", action="store_true",
                        help=f"delay the clock into {FAULT_INSTANCE} at the first corner; passes only if the check fails")
    args = parser.parse_args()
    args.results_root = args.results_root.absolute()
    OUT.mkdir(parents=True, exist_ok=True)
    try:
        return run(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


def run(args):
    stages = parse_stages(args.stage)
    corners = ["slow", "fast"] if args.corner == "both" else [args.corner]
    modules = sorted(set(PARTITIONS.values()))

    # Views are written first, so that two sessions never write one file
    views = {level: stage_views(level, stages[level], args.results_root, not args.no_spef)
             for level in ([] if args.latency_table else [TOP]) + modules}
    inputs = [path for pair in views.values() for path in pair if path]
    before = {path: (path.stat().st_mtime, path.stat().st_size) for path in inputs}

    def unchanged():
        changed = [shown(path) for path in inputs if (path.stat().st_mtime, path.stat().st_size) != before[path]]
        if changed:
            raise Failure("inputs rewritten during the run: " + ", ".join(changed))

    if args.latency_table:
        jobs = [(module, corner) for module in modules for corner in corners]
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = list(pool.map(lambda job: table_session(*job, views), jobs))
        unchanged()
        rows = [row for found, _ in results for row in found]
        sources = sorted({source for _, source in results})
        write_table(args.latency_table, rows, sources, args.no_spef)
        # The top's clock trunk reads the same figures
        data = ["# Partition clock latency in ps, written by scripts/flat_timing.py --latency-table",
                "# partition corner kind sinks early_min early_max late_min late_max"]
        data += ["{} {} {} {} {:.1f} {:.1f} {:.1f} {:.1f}".format(*row) for row in rows]
        (OUT / "partition_latency.txt").write_text("\n".join(data) + "\n")
        for row in rows:
            print("{:<16} {:<3} {:<6} {:>6}  early {:7.1f} .. {:7.1f} ps  late {:7.1f} .. {:7.1f} ps".format(*row))
        print(f"Latency table written to {args.latency_table}")
        return 0

    if args.selftest:
        status = selftest(corners[0], args, views)
        unchanged()
        return status
    with ThreadPoolExecutor(max_workers=2) as pool:
        sessions = list(pool.map(lambda corner: flat_session(corner, views), corners))
    unchanged()

    lines = [f"Flat timing of {TOP} with its partitions", ""]
    if args.no_spef or any(stage != "6_final" for stage in stages.values()):
        lines += ["Test run: " + ", ".join(f"{level} at {stage}" for level, stage in stages.items())
                  + ("; no parasitics" if args.no_spef else "; parasitics estimated from placement where not 6_final"),
                  ""]
    failed = False
    for data in sessions:
        clock, ports, failures = judge_flat(data, args.max_insertion, MAX_SKEW)
        lines += flat_report(data, clock, ports, failures, args.max_insertion, MAX_SKEW) + [""]
        failed = failed or bool(failures)
    lines.append("Result: " + ("FAIL" if failed else "PASS"))
    (OUT / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def selftest(corner, args, views):
    """The wire into one partition's clock root is given a delay as large as
    the clean run's insertion, and the check must then fail where the clean
    run passes, with the partition holding the latest sink."""
    # The clean and the faulted session run side by side
    delay = FAULT_DELAY
    with ThreadPoolExecutor(max_workers=2) as pool:
        clean, faulted = pool.map(lambda fault: flat_session(corner, views, fault[0], name=fault[1]),
                                  [(None, "selftest_clean"), (delay, "selftest_fault")])
    clean_clock, _ = clock_figures(clean, ["top"] + list(PARTITIONS))
    if clean_clock["insertion"] >= delay:
        raise Failure(f"clean insertion {clean_clock['insertion']:.1f} ps is not below the fault's {delay:.0f} ps")
    faulted_clock, _ = clock_figures(faulted, ["top"] + list(PARTITIONS))

    # Limits at the real ones, or just above the clean run where that fails them
    max_insertion = max(args.max_insertion, clean_clock["insertion"] + 1.0)
    max_skew = max(MAX_SKEW, clean_clock["skew_late"] + 1.0, clean_clock["skew_early"] + 1.0)
    clean_failures = [f for f in judge_flat(clean, max_insertion, max_skew)[2] if CLOCK_FAILURE.match(f)]
    faulted_failures = [f for f in judge_flat(faulted, max_insertion, max_skew)[2] if CLOCK_FAILURE.match(f)]

    def latest(data):
        return max((s["late"] for s in data["sink"] if s["clock"] == CLOCK and s["level"] == FAULT_INSTANCE),
                   default=math.nan)
    shift = latest(faulted) - latest(clean)

    lines = [f"Selftest at {corner}: {delay:.0f} ps on the wire into {FAULT_INSTANCE}/{CLOCK} "
             f"({faulted['fault'][2]} wires)",
             f"  limits: insertion {max_insertion:.1f} ps, skew {max_skew:.1f} ps",
             f"  clean:   insertion {clean_clock['insertion']:.1f} ps, late skew {clean_clock['skew_late']:.1f} ps, "
             f"early skew {clean_clock['skew_early']:.1f} ps",
             f"  faulted: insertion {faulted_clock['insertion']:.1f} ps, late skew {faulted_clock['skew_late']:.1f} ps, "
             f"early skew {faulted_clock['skew_early']:.1f} ps",
             f"  latest {FAULT_INSTANCE} sink moved by {shift:.1f} ps, latest sink now "
             f"{faulted_clock['latest']['pin']}"]
    lines += [f"  faulted run: {failure}" for failure in faulted_failures]
    # The assigned delay replaces the wire's own, so the shift is not exactly the delay
    caught = not clean_failures and bool(faulted_failures) and faulted_clock["latest"]["level"] == FAULT_INSTANCE
    lines.append("Selftest " + ("PASS: the delayed clock fails the check" if caught
                                else "FAIL: the injected fault was not caught"))
    (OUT / "selftest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
