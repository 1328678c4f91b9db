#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_groups.py
# Gate list and sink latency by region and group
# ------------------------------------------------------------------

import argparse
import statistics
import sys


def fail(message):
    print("clock_groups: " + message, file=sys.stderr)
    sys.exit(1)


def read_gates(path):
    gates = []
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "gate" and len(fields) == 9:
                name, clock, tap, placed, count, spread = fields[1:7]
                gates.append((name, clock, tap, placed, int(count), [] if spread == "-" else spread.split(",")))
            elif fields[0] == "register" and len(fields) == 7:
                registers[fields[1]] = tuple(fields[2:7])
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if not gates or not registers:
        fail("%s holds no gates or no registers" % path)
    return gates, registers


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "sink" and len(fields) == 7:
                sinks[fields[1]] = (float(fields[5]), float(fields[6]))
            elif fields[0] in ("buffer", "level", "clock", "die", "sinks", "buffers"):
                continue
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if not sinks:
        fail("%s holds no sinks" % path)
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True, help="output of scripts/clock_gates.tcl")
    parser.add_argument("--sinks", action="append", default=[], metavar="CORNER=FILE",
                        help="output of scripts/sink_latency.tcl for one corner")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    gates, registers = read_gates(arguments.gates)
    failures = []

    # Gates, each on its region's tap and confined to that region
    print("Clock gates (%d)" % len(gates))
    print("%-28s %-9s %-11s %-11s %9s  %s" % ("gate", "clock", "tap", "placed in", "registers",
                                             "register regions"))
    for name, clock, tap, placed, count, spread in gates:
        print("%-28s %-9s %-11s %-11s %9d  %s" % (name, clock, tap, placed, count, ",".join(spread)))
        if clock == arguments.clock and spread != [tap]:
            failures.append("gate %s on tap %s drives registers in %s" % (name, tap, ",".join(spread) or "none"))
    gated = sum(1 for value in registers.values() if value[2] == "gated")
    print("Registers: %d, gated %d, free %d" % (len(registers), gated, len(registers) - gated))
    for name, (clock, region, group, gate, tap) in registers.items():
        if clock == arguments.clock and tap not in ("-", region):
            failures.append("register %s in %s hangs on tap %s" % (name, region, tap))

    # Latency by region and group
    for entry in arguments.sinks:
        corner, _, path = entry.partition("=")
        if not path:
            fail("--sinks wants CORNER=FILE, not %s" % entry)
        sinks = read_sinks(path)
        groups = {}
        for name, (clock, region, group, gate, tap) in registers.items():
            if clock != arguments.clock:
                continue
            if name not in sinks:
                failures.append("%s register %s has no latency in %s" % (corner, name, path))
                continue
            groups.setdefault((region, group), []).append(sinks[name])
        print()
        print("Sink latency of %s at %s (ps, late; early mean in the last column)" % (arguments.clock, corner))
        print("%-11s %-6s %6s %7s %7s %7s %7s %11s" % ("region", "group", "sinks", "min", "mean", "max",
                                                       "spread", "early mean"))
        for (region, group) in sorted(groups):
            values = groups[(region, group)]
            late = [value[1] for value in values]
            early = [value[0] for value in values]
            print("%-11s %-6s %6d %7.1f %7.1f %7.1f %7.1f %11.1f" % (
                region, group, len(values), min(late), statistics.mean(late), max(late),
                max(late) - min(late), statistics.mean(early)))
        for region in sorted({key[0] for key in groups}):
            if (region, "gated") in groups and (region, "free") in groups:
                difference = (statistics.mean(v[1] for v in groups[(region, "gated")])
                              - statistics.mean(v[1] for v in groups[(region, "free")]))
                print("%s %s: gated mean minus free mean %+.1f ps" % (corner, region, difference))

    if failures:
        for line in failures:
            print("FAIL " + line)
        sys.exit(1)
    print("PASS every %s gate drives registers of its own region only" % arguments.clock)


if __name__ == "__main__":
    main()
