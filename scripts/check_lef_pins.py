#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_lef_pins.py
# Pin edges of the top's hand-off LEF
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

# ------------------------------------------------------------------
# Pin rules of the top (specification, sections 13.3 and 13.5)
# ------------------------------------------------------------------

WEST_STRIP_X = (2.16, 14.26)
CHANNEL_X = (114.68, 126.58)
JONES_Y = (10.27, 182.62)

# pins.tcl places core_clk within 5 um of the middle of the south edge
CLOCK_REACH_UM = 5.0

WEST_STRIP_SCAN = ["scan_in[%d]" % bit for bit in (0, 1, 10, 11)] + \
                  ["scan_out[%d]" % bit for bit in (0, 1, 10, 11)]
CHANNEL_SCAN = ["scan_in[%d]" % bit for bit in list(range(2, 10)) + [12]] + \
               ["scan_out[%d]" % bit for bit in list(range(2, 10)) + [12]]

# name, patterns, edge, span along the edge (um) or "middle", pin count
GROUPS = [
    ("load port", ["load_*"], "west", JONES_Y, 130),
    ("visibility port", ["vis_*"], "east", None, 99),
    ("west strip", ["core_rst_n", "scan_en"] + WEST_STRIP_SCAN, "north", WEST_STRIP_X, 10),
    ("channel", ["ring_*"] + CHANNEL_SCAN, "north", CHANNEL_X, 118),
    ("core clock", ["core_clk"], "south", "middle", 1),
]

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
EDGE_TOLERANCE_UM = 0.01

# ------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------


def read_lef(text):
    """Macro size and pins: {name: {"use": USE, "rects": [(layer, x0, y0, x1, y1)]}}."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1 and pin is None:
            in_obs = False
        elif pin is not None and key == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            pins[pin]["rects"].append((layer,) + tuple(numbers[-4:]))
    if size is None:
        raise ValueError("no SIZE in the LEF")
    return size, pins


def edges_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    found = set()
    if x0 <= EDGE_TOLERANCE_UM:
        found.add("west")
    if x1 >= width - EDGE_TOLERANCE_UM:
        found.add("east")
    if y0 <= EDGE_TOLERANCE_UM:
        found.add("south")
    if y1 >= height - EDGE_TOLERANCE_UM:
        found.add("north")
    return found


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for group in GROUPS:
        for pattern in group[1]:
            if name == pattern if "[" in pattern else fnmatch.fnmatchcase(base, pattern):
                return group
    return None

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------


def check(text):
    size, pins = read_lef(text)
    width, height = size
    failures = []
    counts = {group[0]: 0 for group in GROUPS}

    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        if pin is None:
            failures.append("supply pin %s missing" % supply)
            continue
        if pin["use"] != use:
            failures.append("supply pin %s has USE %s, not %s" % (supply, pin["use"], use))
        if not any(rect[0] == SUPPLY_LAYER for rect in pin["rects"]):
            failures.append("supply pin %s has no shape on %s" % (supply, SUPPLY_LAYER))

    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if name not in SUPPLIES:
                failures.append("supply pin %s is not one of %s" % (name, ", ".join(SUPPLIES)))
            continue
        group = group_of(name)
        if group is None:
            failures.append("pin %s belongs to no edge" % name)
            continue
        label, _, edge, span, _ = group
        counts[label] += 1
        if not pin["rects"]:
            failures.append("pin %s has no shape" % name)
            continue
        found = set().union(*(edges_of(rect, size) for rect in pin["rects"]))
        if found != {edge}:
            failures.append("pin %s is on the %s edge, expected %s" % (
                name, " and ".join(sorted(found)) or "inside", edge))
            continue
        along = [(rect[2] + rect[4]) / 2 if edge in ("west", "east") else (rect[1] + rect[3]) / 2
                 for rect in pin["rects"]]
        if span == "middle":
            low, high = width / 2 - CLOCK_REACH_UM, width / 2 + CLOCK_REACH_UM
        elif span is None:
            continue
        else:
            low, high = span
        outside = [position for position in along if not low <= position <= high]
        if outside:
            failures.append("pin %s is at %.3f um on the %s edge, outside the %s (%.2f to %.2f um)" % (
                name, outside[0], edge, label, low, high))

    for label, _, edge, _, expected in GROUPS:
        if counts[label] != expected:
            failures.append("%s has %d pins, expected %d" % (label, counts[label], expected))
    return size, len(pins), failures

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------


def port_names():
    names = ["load_valid", "load_credit"] + ["load_data[%d]" % bit for bit in range(128)]
    names += ["vis_valid", "vis_ready", "vis_last"] + ["vis_data[%d]" % bit for bit in range(96)]
    names += ["core_rst_n", "scan_en"] + WEST_STRIP_SCAN
    names += ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_out_valid"]
    names += ["ring_in_data[%d]" % bit for bit in range(48)] + ["ring_out_data[%d]" % bit for bit in range(48)]
    names += CHANNEL_SCAN + ["core_clk"]
    return names


def made_up_lef(moves=(), drop=()):
    """A top abstract with every pin where the rules want it, then the faults applied."""
    width, height = 369.9, 184.95
    lines = ["VERSION 5.8 ;", "MACRO visibility_predictor", "  CLASS BLOCK ;",
             "  SIZE %.2f BY %.2f ;" % (width, height)]
    slots = {}
    for name in port_names():
        if name in drop:
            continue
        label, _, edge, span, _ = group_of(name)
        edge = dict(moves).get(name, edge)
        index = slots.setdefault(label, 0)
        slots[label] = index + 1
        if span == "middle":
            start = width / 2
        elif span is None:
            start = 80.0
        else:
            start = span[0] + 0.2
        position = start + 0.096 * index
        rect = {"west": (0, position, 0.084, position + 0.024),
                "east": (width - 0.084, position, width, position + 0.024),
                "north": (position, height - 0.084, position + 0.024, height),
                "south": (position, 0, position + 0.024, 0.084)}[edge]
        lines += ["  PIN %s" % name, "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                  "        RECT %.3f %.3f %.3f %.3f ;" % rect, "    END", "  END %s" % name]
    for supply, use in SUPPLIES.items():
        if supply in drop:
            continue
        lines += ["  PIN %s" % supply, "    USE %s ;" % use, "    PORT", "      LAYER M9 ;",
                  "        RECT 8.56 2.151 10.16 182.799 ;", "    END", "  END %s" % supply]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 369.9 184.95 ;", "  END",
              "END visibility_predictor", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def selftest():
    cases = [
        ("clean", made_up_lef(), None),
        ("visibility pin on the north edge", made_up_lef(moves=[("vis_last", "north")]), "vis_last is on the north edge"),
        ("ring clock on the south edge", made_up_lef(moves=[("ring_clk", "south")]), "ring_clk is on the south edge"),
        ("load pin on the east edge", made_up_lef(moves=[("load_data[7]", "east")]), "load_data[7] is on the east edge"),
        ("no ground pin", made_up_lef(drop=["VSS"]), "supply pin VSS missing"),
        ("missing scan pin", made_up_lef(drop=["scan_out[12]"]), "channel has 117 pins"),
    ]
    missed = []
    for title, text, expected in cases:
        _, _, failures = check(text)
        if expected is None:
            if failures:
                missed.append("%s: %s" % (title, failures[0]))
            continue
        if any(expected in failure for failure in failures):
            print("selftest found: %s" % expected)
        else:
            missed.append("%s: no failure '%s'" % (title, expected))
    for line in missed:
        print("selftest missed: " + line)
    return not missed

# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check the pin edges of the top's hand-off LEF.")
    parser.add_argument("--lef", help="abstract of visibility_predictor")
    parser.add_argument("--selftest", action="store_true", help="expect failures on made-up abstracts")
    args = parser.parse_args()

    if args.selftest:
        passed = selftest()
        print("check_lef_pins: selftest %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1
    if not args.lef or not os.path.exists(args.lef):
        print("check_lef_pins: FAIL, no LEF %s" % args.lef)
        return 1

    with open(args.lef) as handle:
        size, count, failures = check(handle.read())
    for failure in failures:
        print("check_lef_pins: " + failure)
    verdict = "FAIL" if failures else "PASS"
    print("check_lef_pins: %s, %d pins on %.2f x %.2f um, %d failures" % (verdict, count, size[0], size[1], len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
