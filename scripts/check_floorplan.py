#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Floorplan and flow-setting checks of a placed level
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Rules per level
# ------------------------------------------------------------------

LEGAL_ORIENTATIONS = {"R0", "MY", "R180", "MX"}       # N, FN, S, FS
FLIPPED = {"R180", "MX"}                              # S, FS
UPRIGHT = {"R0", "MY"}                                # N, FN

LEVELS = {
    "baseline_engine": {
        "die": (112.51, 76.43),
        "halo": 2.0,
        "channel": (10.0, 14.0),
        "max_layer": "M6",
        "supply_pin_layer": "M6",
        "pins": [
            ("bcast_* table_release", "south", 0.0, 0.5),
            ("core_clk core_reset engine_index* scan_* saturation*", "south", 0.3, 0.7),
            ("drain_* result_ready", "south", 0.5, 1.0),
        ],
        "macros": [
            ("fakeregfile_128x64", "north", FLIPPED, 5),
        ],
    },
    "jones_unit": {
        "die": (100.42, 172.35),
        "halo": 2.0,
        "channel": (10.0, 14.0),
        "max_layer": "M6",
        "supply_pin_layer": "M6",
        "pins": [
            ("table_write_* run_* snapshot_done", "west", 0.0, 1.0),
            ("core_reset scan_*", "west", 0.5, 1.0),
            ("bcast_* table_credit", "east", 0.0, 1.0),
            ("saturation*", "east", 0.5, 1.0),
            ("core_clk", "south", 0.3, 0.7),
        ],
        "macros": [
            ("fakeram_256x128", "north", FLIPPED, 3),
            ("fakeram7_128x64", "south", UPRIGHT, 2),
        ],
    },
    "visibility_predictor": {
        "die": (369.90, 184.95),
        "halo": 1.0,
        "channel": (10.0, 12.0),
        "max_layer": "M7",
        "supply_pin_layer": None,
        "pins": [
            ("load_*", "west", 0.0, 1.0),
            ("vis_*", "east", 0.0, 1.0),
            ("core_rst_n scan_en scan_in[0] scan_in[1] scan_in[10] scan_in[11] "
             "scan_out[0] scan_out[1] scan_out[10] scan_out[11]", "north", 0.0, 0.04),
            ("ring_* scan_in scan_out", "north", 0.30, 0.35),
            ("core_clk", "south", 0.0, 1.0),
        ],
        "macros": [],
    },
}

MAX_PLACED_UTILIZATION = 75.0
EDGE_TOLERANCE_UM = 0.5


def make_settings(level):
    """Flow variables as make resolves them for this level."""
    config = os.path.join(ROOT, "flow", level, "config.mk")
    names = ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
    script = "include %s\n$(info %s)\nall:\n\t@true\n" % (
        config, " ".join("%s=$(%s)" % (name, name) for name in names))
    result = subprocess.run(["make", "--no-print-directory", "-f", "-"], input=script,
                            capture_output=True, text=True, check=True)
    return dict(item.split("=", 1) for item in result.stdout.split() if "=" in item)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Checker:
    def __init__(self, block, level):
        self.block = block
        self.level = level
        self.rules = LEVELS[level]
        self.micron = block.getDbUnitsPerMicron()
        self.failures = []
        self.notes = []

    def um(self, value):
        return value / self.micron

    def fail(self, message):
        self.failures.append(message)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def check_settings(self, settings):
        if settings.get("MAX_ROUTING_LAYER") != self.rules["max_layer"]:
            self.fail("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), self.rules["max_layer"]))
        for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            if float(settings.get(name) or 0) < self.rules["halo"]:
                self.fail("%s is %s, under the %.1f um keep-out" % (name, settings.get(name), self.rules["halo"]))

    def check_utilization(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        cell_area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            cell_area += self.um(master.getWidth()) * self.um(master.getHeight())
        utilization = 100.0 * cell_area / core_area
        die = self.block.getDieArea()
        self.notes.append("die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" % (
            self.um(die.dx()), self.um(die.dy()), self.um(core.dx()), self.um(core.dy()), utilization))
        # The outline is fixed at RTL freeze
        width, height = self.rules["die"]
        if abs(self.um(die.dx()) - width) > 0.005 or abs(self.um(die.dy()) - height) > 0.005:
            self.fail("die outline %.3f x %.3f um is not the frozen %.2f x %.2f um" % (
                self.um(die.dx()), self.um(die.dy()), width, height))
        # The top's core is mostly partitions, so its figure is reported only
        if self.level != "visibility_predictor" and utilization > MAX_PLACED_UTILIZATION:
            self.fail("utilization %.1f%% is above %.0f%%" % (utilization, MAX_PLACED_UTILIZATION))

    def check_macros(self):
        core = self.block.getCoreArea()
        found = {}
        for inst in self.macros():
            name = inst.getName()
            master = inst.getMaster().getName()
            box = inst.getBBox()
            orient = inst.getOrient()
            found[master] = found.get(master, 0) + 1
            if orient not in LEGAL_ORIENTATIONS:
                self.fail("%s is placed %s, only N, FN, S and FS keep its M4 pins horizontal" % (name, orient))
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
                self.fail("%s is not fixed (%s)" % (name, inst.getPlacementStatus()))
            if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
                self.fail("%s lies outside the core" % name)
            for pattern, edge, orientations, count in self.rules["macros"]:
                if master != pattern:
                    continue
                if orient not in orientations:
                    self.fail("%s is placed %s, its pins must face the logic band (%s)" % (
                        name, orient, "/".join(sorted(orientations))))
                gap = core.yMax() - box.yMax() if edge == "north" else box.yMin() - core.yMin()
                if self.um(gap) > EDGE_TOLERANCE_UM:
                    self.fail("%s stands %.2f um off the %s edge" % (name, self.um(gap), edge))
        for pattern, edge, orientations, count in self.rules["macros"]:
            if found.get(pattern, 0) != count:
                self.fail("%d instances of %s, expected %d" % (found.get(pattern, 0), pattern, count))

        # Overlaps and channels between neighbours of one row
        macros = sorted(self.macros(), key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                a, b = first.getBBox(), second.getBBox()
                if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                    self.fail("%s overlaps %s" % (first.getName(), second.getName()))
        low, high = self.rules["channel"]
        for first, second in self.neighbours(macros):
            gap = self.um(second.getBBox().xMin() - first.getBBox().xMax())
            faces = self.pin_side(first) == "east" or self.pin_side(second) == "west"
            if faces and not low <= gap <= high:
                self.fail("pin channel between %s and %s is %.2f um" % (first.getName(), second.getName(), gap))

    def neighbours(self, macros):
        """Each macro with the next one to its east that shares some of its height."""
        pairs = []
        for first in macros:
            a = first.getBBox()
            east = [inst for inst in macros if inst.getBBox().xMin() >= a.xMax()
                    and inst.getBBox().yMin() < a.yMax() and a.yMin() < inst.getBBox().yMax()]
            if east:
                pairs.append((first, min(east, key=lambda inst: inst.getBBox().xMin())))
        return pairs

    def pin_side(self, inst):
        """Side of the macro's signal pins after orientation (all LEF pins lie on its west edge)."""
        return "east" if inst.getOrient() in ("R180", "MY") else "west"

    def check_keepouts(self, legal):
        halo = int(self.rules["halo"] * self.micron) - 1
        boxes = []
        for inst in self.macros():
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

        # Rows are cut around each macro, so no cell can be legalized there
        for row in self.block.getRows():
            box = row.getBBox()
            for name, x0, y0, x1, y1 in boxes:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    self.fail("row %s runs into the keep-out of %s" % (row.getName(), name))
                    break

        # Global placement leaves cells off the rows, so only a legal
        # placement is judged cell by cell
        if not legal:
            return
        intruders = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced() or master.getType() != "CORE":
                continue
            box = inst.getBBox()
            for name, x0, y0, x1, y1 in boxes:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    if intruders < 5:
                        self.fail("%s stands in the keep-out of %s" % (inst.getName(), name))
                    intruders += 1
        if intruders > 5:
            self.fail("%d cells in total stand in macro keep-outs" % intruders)

    def check_pins(self):
        die = self.block.getDieArea()
        supply_layer = self.rules["supply_pin_layer"]
        top_index = self.layer_index(self.rules["max_layer"])
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not boxes:
                self.fail("port %s has no pin shape" % name)
                continue
            if bterm.getSigType() in ("POWER", "GROUND"):
                layers = {box.getTechLayer().getName() for box in boxes}
                if supply_layer and layers != {supply_layer}:
                    self.fail("supply %s has pins on %s, not %s" % (name, ",".join(sorted(layers)), supply_layer))
                continue
            for box in boxes:
                if self.layer_index(box.getTechLayer().getName()) > top_index:
                    self.fail("port %s is on %s, above %s" % (name, box.getTechLayer().getName(), self.rules["max_layer"]))
            rule = self.pin_rule(name)
            if rule is None:
                self.fail("port %s has no pin side" % name)
                continue
            edge, start, end = rule
            box = boxes[0]
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            side, position = self.edge_of(die, x, y)
            if side != edge or not start - 0.01 <= position <= end + 0.01:
                self.fail("port %s is on the %s edge at %.0f%%, expected %s %.0f-%.0f%%" % (
                    name, side, 100 * position, edge, 100 * start, 100 * end))

    def pin_rule(self, name):
        base = re.sub(r"\[\d+\]$", "", name)
        for patterns, edge, start, end in self.rules["pins"]:
            for pattern in patterns.split():
                if name == pattern if "[" in pattern else fnmatch.fnmatchcase(base, pattern):
                    return edge, start, end
        return None

    def edge_of(self, die, x, y):
        distances = {
            "west": x - die.xMin(), "east": die.xMax() - x,
            "south": y - die.yMin(), "north": die.yMax() - y,
        }
        side = min(distances, key=distances.get)
        if side in ("west", "east"):
            return side, (y - die.yMin()) / die.dy()
        return side, (x - die.xMin()) / die.dx()

    def layer_index(self, name):
        return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0

    def check_wires(self):
        top_index = self.layer_index(self.rules["max_layer"])
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            for box in wire.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and self.layer_index(layer.getName()) > top_index:
                    self.fail("net %s is routed on %s" % (net.getName(), layer.getName()))
                    break

    def run(self, settings, legal=True):
        if settings is not None:
            self.check_settings(settings)
        self.check_utilization()
        self.check_macros()
        self.check_keepouts(legal)
        self.check_pins()
        self.check_wires()
        return not self.failures


# ------------------------------------------------------------------
# Self test
# ------------------------------------------------------------------

def selftest(block, level):
    """Break a copy in memory in every checked way and expect each fault to be found."""
    import odb
    faults = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    checker = Checker(block, level)
    pairs = [(first, second) for first, second in checker.neighbours(macros) if macros[0] not in (first, second)
             and (checker.pin_side(first) == "east" or checker.pin_side(second) == "west")]
    if pairs:
        first, second = pairs[0]
        widen = checker.rules["channel"][1] * block.getDbUnitsPerMicron() \
            - (second.getBBox().xMin() - first.getBBox().xMax()) + block.getDbUnitsPerMicron()
        x, y = second.getLocation()
        second.setPlacementStatus("PLACED")
        second.setLocation(x + int(widen), y)
        faults.append("pin channel between %s" % first.getName())
    if macros:
        macro = macros[0]
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R90")
        faults.append("only N, FN, S and FS")
        box = macros[-1].getBBox()
        for inst in block.getInsts():
            if inst.getMaster().getType() == "CORE" and inst.isPlaced() and not inst.getMaster().isBlock():
                inst.setLocation(box.xMin() - block.getDbUnitsPerMicron(), box.yMin())
                break
        faults.append("keep-out")
    port = next(bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    for pin in port.getBPins():
        odb.dbBPin.destroy(pin)
    faults.append("has no pin shape")
    checker = Checker(block, level)
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + block.getDbUnitsPerMicron(), die.yMax()))
    faults.append("frozen")
    checker.run({"MAX_ROUTING_LAYER": "M9", "MACRO_ROWS_HALO_X": "0", "MACRO_ROWS_HALO_Y": "0"})
    faults += ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X"]
    missed = [fault for fault in faults if not any(fault in failure for failure in checker.failures)]
    for failure in checker.failures[:12]:
        print("selftest found: " + failure)
    for fault in missed:
        print("selftest missed: " + fault)
    return not missed


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, judge keep-outs by rows only")
    parser.add_argument("--selftest", action="store_true", help="break the design in memory and expect failures")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD's Python, which carries odb
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    if not os.path.exists(args.odb):
        print("check_floorplan: FAIL, no database %s" % args.odb)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    if args.selftest:
        passed = selftest(block, args.level)
        print("check_floorplan selftest: %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    checker = Checker(block, args.level)
    passed = checker.run(make_settings(args.level), legal=not args.global_placement)
    for note in checker.notes:
        print("check_floorplan %s: %s" % (args.level, note))
    for failure in checker.failures:
        print("check_floorplan %s: FAIL %s" % (args.level, failure))
    print("check_floorplan %s: %s" % (args.level, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
