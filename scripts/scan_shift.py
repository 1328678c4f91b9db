#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Gate-level scan shift check of every chain
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
CELL_DIR = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
PARTITIONS = {"visibility_predictor": ["jones_unit", "baseline_engine"]}
LEVELS = ["baseline_engine", "jones_unit", "visibility_predictor"]

# Flop outputs switch this long after the clock edge (ns). Every other
# cell, the clock tree included, has zero delay, and without it a flop
# late in the tree's delta cycles would capture the new value of the
# flop ahead of it.
CLOCK_TO_Q = 0.02

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def timing_removed(text):
    """Cell models without specify blocks and timing-only gates."""
    modules = re.split(r"(?=^module )", text, flags=re.M)
    kept = [modules[0]]
    for module in modules[1:]:
        delayed = re.findall(r"\bdelayed_(\w+)", module.split("// Function")[0])
        wires = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(delayed))
        module, count = re.subn(r"^\s*// Timing\n.*?endspecify\n", lambda _: wires, module, count=1,
                                flags=re.S | re.M)
        if count != 1 and "specify" in module:
            raise NetlistError("unexpected timing section in a cell model")
        kept.append(module)
    return "".join(kept)


def cell_models():
    """RVT models written once more for LVT and SLVT, with flop delays."""
    target = BUILD / "cell_models" / "asap7_cells.v"
    sources = [CELL_DIR / name for name in CELL_FILES]
    for source in sources:
        if not source.exists():
            raise NetlistError(f"no cell model {source}")
    stamp = f"// ASAP7 RVT models as R, L and SL cells, clock to q {CLOCK_TO_Q} ns\n"
    newest = max(source.stat().st_mtime for source in sources + [Path(__file__)])
    if target.exists() and target.stat().st_mtime > newest and target.read_text().startswith(stamp):
        return target

    # Icarus ignores the specify blocks, but still evaluates the gates
    # that feed their conditions, which doubles the work in a flop.
    text = timing_removed("".join(source.read_text() + "\n" for source in sources))
    text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({CLOCK_TO_Q}) (\2, \3);",
                          text, flags=re.M)
    if count < 20:
        raise NetlistError(f"flop outputs not found in the cell models ({count} patched)")
    parts = [stamp, text]
    for flavor in ("L", "SL"):
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(f"{target.name}.{os.getpid()}")
    partial.write_text("".join(parts))
    os.replace(partial, target)
    return target


def memory_models():
    return sorted((ROOT / "rtl" / "memories").glob("*.sv"))


# ------------------------------------------------------------------
# Netlists of a level
# ------------------------------------------------------------------

def results_dir(level):
    return BUILD / "flow" / level / "results" / "asap7" / level / "base"


def stage_netlist(level, stage):
    """Netlist of a stage, written from its database when ORFS wrote none."""
    netlist = results_dir(level) / f"{stage}.v"
    if netlist.exists():
        return netlist
    database = results_dir(level) / f"{stage}.odb"
    if not database.exists():
        raise NetlistError(f"neither {netlist} nor {database} exists")
    written = BUILD / "netlists" / level / f"{stage}.v"
    if written.exists() and written.stat().st_mtime > database.stat().st_mtime:
        return written
    if shutil.which("openroad") is None:
        raise NetlistError("openroad not found")
    # Parallel runs can ask for the same netlist, so each writes its own copy first
    written.parent.mkdir(parents=True, exist_ok=True)
    partial = written.with_name(f"{stage}.{os.getpid()}.v")
    script = partial.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {partial}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    script.unlink()
    if result.returncode != 0 or not partial.exists():
        raise NetlistError(f"openroad could not write {written}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    os.replace(partial, written)
    return written


def level_netlists(level, stage="6_final"):
    return [stage_netlist(name, stage) for name in [level] + PARTITIONS.get(level, [])]


# ------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S)", re.S)


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    span: tuple


@dataclass
class Module:
    name: str
    path: Path
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.tokens = [(match.group(1), match.start(1)) for match in TOKEN.finditer(self.text) if match.group(1)]
        self.index = 0

    def error(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            found.append(self.module())
        return found

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.error("no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, self.take())
            elif token in ("wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.error("assignment of unequal widths")
                module.assigns.extend(zip(left, right))
            elif re.match(r"[A-Za-z_\\]", token):
                module.instances.append(self.instance(module))
            else:
                self.error(f"unparsed statement at '{token}'")

    def declaration(self, module, direction):
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.index + 1][0] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        constant = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([\w?]+)", token)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                if base != 2:
                    self.error(f"unknown digits in constant {token}")
                bits = digits.lower().rjust(width, "0")[-width:]
            else:
                bits = format(int(digits, base), "b").rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in bits]
        if not re.match(r"[A-Za-z_\\]", token):
            self.error(f"unexpected '{token}' in a connection")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        if token in module.ranges:
            return module.port_bits(token)
        return [token]

    def instance(self, module):
        start = self.tokens[self.index][1]
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        end = self.tokens[self.index][1] + 1
        self.take(";")
        return Instance(cell, name.lstrip("\\"), pins, (start, end))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                return


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).exists():
            raise NetlistError(f"no netlist {path}")
        for module in Parser(path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} defined in {modules[module.name].path} and {path}")
            modules[module.name] = module
    return modules


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Design:
    """Nets and scan-relevant pins of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.followers = {}
        self.outputs = {}
        self.pins = []
        for number, instance in enumerate(module.instances):
            pins = self.pin_bits(instance, modules)
            self.pins.append(pins)
            child = modules.get(instance.cell)
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if child is not None:
                    port = pin.split("[")[0]
                    if child.directions.get(port) == "input":
                        self.followers.setdefault(self.find(net), []).append(("child", number, pin))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    self.followers.setdefault(self.find(net), []).append(("flop", number, pin))
                elif BUFFER.match(instance.cell) and pin == "A":
                    self.followers.setdefault(self.find(net), []).append(("buffer", number, pin))
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.port_bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def pin_bits(self, instance, modules):
        child = modules.get(instance.cell)
        bits = {}
        for pin, nets in instance.pins.items():
            if not nets:
                continue
            if child is not None and pin in child.ranges:
                names = child.port_bits(pin)
                if len(names) != len(nets):
                    raise NetlistError(f"{self.module.name}: {instance.name}.{pin} has {len(nets)} bits, "
                                       f"{instance.cell} declares {len(names)}")
                bits.update(zip(names, nets))
            elif len(nets) == 1:
                bits[pin] = nets[0]
            else:
                bits.update((f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
        return bits


@dataclass
class Segment:
    end: str
    inversions: int
    flops: list
    own: list
    parts: list


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.designs = {}
        self.segments = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules)
        return self.designs[name]

    def next_stages(self, design, net):
        """Scan stages and ports fed by a net through buffers and inverters."""
        found = []
        queue = [(design.find(net), 0)]
        seen = set()
        while queue:
            root, inversions = queue.pop()
            if root in seen:
                continue
            seen.add(root)
            for bit in design.outputs.get(root, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, inversions))
            for kind, number, pin in design.followers.get(root, []):
                instance = design.module.instances[number]
                if kind == "buffer":
                    output = design.pins[number].get("Y")
                    if output is not None and not output.startswith("1'b"):
                        queue.append((design.find(output), inversions + bool(INVERTER.match(instance.cell))))
                elif kind == "flop":
                    found.append(("flop", number, inversions))
                elif pin.startswith("scan_in"):
                    found.append(("child", (number, pin), inversions))
        return found

    def stage_name(self, design, stage):
        kind, where, _ = stage
        if kind == "port":
            return where
        if kind == "flop":
            return design.module.instances[where].name
        return f"{design.module.instances[where[0]].name}.{where[1]}"

    def trace(self, module_name, port):
        key = (module_name, port)
        if key in self.segments:
            return self.segments[key]
        design = self.design(module_name)
        module = design.module
        net = port
        inversions = 0
        flops, own, parts = [], [], [key]
        visited = set()
        while True:
            stages = self.next_stages(design, net)
            if not stages:
                raise NetlistError(f"{module_name}: chain from {port} stops at net {net} after "
                                   f"{len(own)} flops of this module, no scan flop or scan_out follows")
            if len(stages) > 1:
                names = ", ".join(self.stage_name(design, stage) for stage in stages[:4])
                raise NetlistError(f"{module_name}: chain from {port} forks at net {net} to {names}")
            kind, where, path_inversions = stages[0]
            inversions += path_inversions
            if kind == "port":
                segment = Segment(where, inversions, flops, own, parts)
                self.segments[key] = segment
                return segment
            if where in visited:
                raise NetlistError(f"{module_name}: chain from {port} loops at {self.stage_name(design, stages[0])}")
            visited.add(where)
            if kind == "flop":
                instance = module.instances[where]
                flops.append(instance.name)
                own.append(where)
                inversions += 1
                net = design.pins[where].get("QN")
                if net is None or net.startswith("1'b"):
                    raise NetlistError(f"{module_name}: QN of {instance.name} is not connected")
                continue

            # through a partition, from its scan_in to its scan_out
            number, pin = where
            instance = module.instances[number]
            inner = self.trace(instance.cell, pin)
            inversions += inner.inversions
            flops.extend(f"{instance.name}/{name}" for name in inner.flops)
            parts.extend(inner.parts)
            net = design.pins[number].get(inner.end)
            if net is None or net.startswith("1'b"):
                raise NetlistError(f"{module_name}: {instance.name}.{inner.end} is not connected")


# ------------------------------------------------------------------
# Chains of a level
# ------------------------------------------------------------------

@dataclass
class Chain:
    scan_in: str
    scan_out: str = ""
    length: int = 0
    inversions: int = 0
    clock: str = "-"
    parts: list = field(default_factory=list)
    problems: list = field(default_factory=list)


def normal_name(name):
    return name.lstrip("\\").replace("\\", "")


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[4].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line")
        _, scan_in, scan_out, clock, position, instance = fields
        entry = chains.setdefault(scan_in, {"scan_out": scan_out, "clock": clock, "flops": []})
        if int(position) != len(entry["flops"]):
            raise NetlistError(f"{path}:{number}: position {position} out of order")
        entry["flops"].append(normal_name(instance))
    return chains


def chain_files(modules):
    """Chain file of each module, beside its netlist or in its results."""
    files = {}
    for name, module in modules.items():
        for candidate in (module.path.parent / "scan_chains.txt", results_dir(name) / "scan_chains.txt"):
            if candidate.exists():
                files[name] = candidate
                break
    return files


def trace_chains(modules, level, files):
    if level not in modules:
        raise NetlistError(f"no module {level} in the netlists")
    top = modules[level]
    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances
                      if instance.cell not in modules and not instance.cell.startswith("fake")
                      and not re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell)})
    if unknown:
        raise NetlistError(f"no netlist or model for {', '.join(unknown)}")
    if top.directions.get("scan_in") != "input" or top.directions.get("scan_out") != "output":
        raise NetlistError(f"{level} has no scan_in input or scan_out output")

    tracer = Tracer(modules)
    chains = []
    for port in sorted(top.port_bits("scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        chain = Chain(port)
        chains.append(chain)
        try:
            segment = tracer.trace(level, port)
        except NetlistError as error:
            chain.problems.append(str(error))
            continue
        chain.scan_out = segment.end
        chain.length = len(segment.flops)
        chain.inversions = segment.inversions
        chain.parts = segment.parts

    # each module's part of a chain against its chain file
    listed = {name: read_chain_file(path) for name, path in files.items()}
    for chain in chains:
        clocks = set()
        for name, port in chain.parts:
            if name not in listed:
                continue
            segment = tracer.segments[(name, port)]
            entry = listed[name].get(port, {"scan_out": segment.end, "clock": None, "flops": []})
            own = [normal_name(modules[name].instances[number].name) for number in segment.own]
            if entry["scan_out"] != segment.end:
                chain.problems.append(f"{name}: {port} reaches {segment.end}, "
                                      f"the chain file gives {entry['scan_out']}")
            if own != entry["flops"]:
                first = next((index for index, pair in enumerate(zip(own, entry["flops"]))
                              if pair[0] != pair[1]), min(len(own), len(entry["flops"])))
                chain.problems.append(f"{name}: {port} has {len(own)} flops, the chain file "
                                      f"{len(entry['flops'])}, first difference at position {first}")
            if own and entry["clock"]:
                clocks.add(entry["clock"])
        chain.clock = ",".join(sorted(clocks)) or "-"

    ends = {}
    for chain in chains:
        if chain.scan_out:
            ends.setdefault(chain.scan_out, []).append(chain)
    for bit, sharing in ends.items():
        if len(sharing) > 1:
            for chain in sharing:
                chain.problems.append(f"{bit} ends {len(sharing)} chains")
    unreached = [bit for bit in top.port_bits("scan_out") if bit not in ends]
    return chains, unreached, tracer


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

PERIOD = 10.0


def bit_position(module, bit):
    """Character of a port bit in a %b print of the whole port."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    if not match:
        return 0
    msb, lsb = module.ranges[match.group(1)]
    return abs(msb - int(match.group(2)))


def testbench(module, cycles, pattern_file, output_file):
    width = len(module.port_bits("scan_in"))
    declared = module.ranges.get("scan_in")
    vector = f"[{declared[0]}:{declared[1]}] " if declared else ""
    out_declared = module.ranges.get("scan_out")
    out_vector = f"[{out_declared[0]}:{out_declared[1]}] " if out_declared else ""
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif direction == "input" and port.endswith("clk"):
            value = "clock"
        elif direction == "input":
            value = f"{len(module.port_bits(port))}'d0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    ports = ",\n".join(connections)
    half = PERIOD / 2
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  reg clock = 1'b0;
  reg {vector}scan_in = {width}'d0;
  wire {out_vector}scan_out;
  reg {vector}pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {module.name} dut (
{ports}
  );

  // Every clock port runs on one waveform, so each chain shifts once a cycle
  initial begin
    $readmemb("{pattern_file}", pattern);
    file = $fopen("{output_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{half / 2};
      $fdisplay(file, "%b", scan_out);
      #{half / 2} clock = 1'b1;
      #{half} clock = 1'b0;
    end
    $fclose(file);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
"""


def simulate(modules, level, netlists, chains, workdir, seed, timeout):
    """Shift a random pattern through every chain; returns a message per chain."""
    module = modules[level]
    workdir.mkdir(parents=True, exist_ok=True)
    width = len(module.port_bits("scan_in"))
    traced = [chain for chain in chains if chain.scan_out]
    cycles = max([chain.length for chain in traced] + [0]) + 64
    generator = random.Random(seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    pattern_file = workdir / "pattern.txt"
    output_file = workdir / "scan_out.txt"
    pattern_file.write_text("\n".join(pattern) + "\n")
    if output_file.exists():
        output_file.unlink()
    bench = workdir / "scan_shift_tb.v"
    bench.write_text(testbench(module, cycles, pattern_file, output_file))

    # compile
    image = workdir / "scan_shift.vvp"
    sources = [cell_models()] + memory_models() + [Path(path) for path in netlists] + [bench]
    started = time.time()
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        messages = (result.stdout + result.stderr).splitlines()
        raise NetlistError("iverilog failed:\n" + "\n".join(messages[-30:]))
    compiled = time.time()

    # run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=timeout, cwd=workdir)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"vvp timed out after {timeout} s")
    if result.returncode != 0 or "SCAN SHIFT DONE" not in result.stdout:
        raise NetlistError("vvp failed:\n" + (result.stdout + result.stderr)[-3000:])
    finished = time.time()
    print(f"scan_shift: {cycles} cycles, compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")

    lines = output_file.read_text().split()
    out_width = len(module.port_bits("scan_out"))
    if len(lines) != cycles or any(len(line) != out_width for line in lines):
        raise NetlistError(f"{output_file} has {len(lines)} lines, {cycles} expected")

    # compare
    verdicts = {}
    for chain in traced:
        source = bit_position(module, chain.scan_in)
        sink = bit_position(module, chain.scan_out)
        errors = 0
        unknown = 0
        first = None
        for cycle in range(chain.length, cycles):
            expected = int(pattern[cycle - chain.length][source]) ^ (chain.inversions % 2)
            seen = lines[cycle][sink]
            if seen not in "01":
                unknown += 1
            elif int(seen) == expected:
                continue
            errors += 1
            if first is None:
                first = cycle
        checked = cycles - chain.length
        if errors:
            verdicts[chain.scan_in] = (f"{errors} of {checked} bits wrong ({unknown} unknown), "
                                       f"first at cycle {first}")
        else:
            verdicts[chain.scan_in] = None
    return verdicts


# ------------------------------------------------------------------
# Check of one set of netlists
# ------------------------------------------------------------------

def polarity(chain):
    return "inverting" if chain.inversions % 2 else "non-inverting"


def report(chains, unreached, verdicts):
    print(f"{'chain':<6}{'scan in':<14}{'scan out':<14}{'clock':<18}{'length':>7}  {'polarity':<15}result")
    passed = True
    for number, chain in enumerate(chains):
        problems = list(chain.problems)
        if chain.scan_out and chain.scan_in not in verdicts:
            problems.append("not simulated")
        elif verdicts.get(chain.scan_in):
            problems.append(verdicts[chain.scan_in])
        result = "FAIL" if problems else "PASS"
        passed = passed and not problems
        scan_out = chain.scan_out or "-"
        length = str(chain.length) if chain.scan_out else "-"
        shape = polarity(chain) if chain.scan_out else "-"
        print(f"{number:<6}{chain.scan_in:<14}{scan_out:<14}{chain.clock:<18}{length:>7}  {shape:<15}{result}")
        for problem in problems:
            print(f"      {problem}")
    for bit in unreached:
        print(f"FAIL: no chain reaches {bit}")
        passed = False
    return passed


def check(level, netlists, files, workdir, seed, timeout, expected=None):
    """Trace and shift one set of netlists; the reference chains default to the traced ones."""
    started = time.time()
    modules = read_netlists(netlists)
    if files is None:
        files = chain_files(modules)
        for name, path in sorted(files.items()):
            print(f"scan_shift: chain file of {name}: {path}")
    chains, unreached, tracer = trace_chains(modules, level, files)
    print(f"scan_shift: traced {len(chains)} chains in {time.time() - started:.0f} s")
    reference = expected if expected is not None else chains
    verdicts = simulate(modules, level, netlists, reference, workdir, seed, timeout)
    return modules, chains, unreached, verdicts, tracer


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

FAULTS = ["SI tied low", "links swapped", "SE tied low"]


def pin_text(statement, pin):
    match = re.search(rf"\.{pin}\s*\((.*?)\)(?=\s*[,)])", statement, re.S)
    if not match:
        raise NetlistError(f"no pin {pin} in {statement[:80]}")
    return match


def apply_faults(modules, segments, workdir, faults):
    """Copies of the netlists with each fault in the middle of its chain."""
    edits = {}
    parts = set()
    for kind, chain in faults:
        name, port = next(((name, port) for name, port in chain.parts if len(segments[(name, port)].own) >= 3),
                          (None, None))
        if name is None:
            raise NetlistError(f"chain {chain.scan_in} has too few flops for a fault")
        parts.add((name, port))
        own = segments[(name, port)].own
        instances = modules[name].instances
        first = instances[own[len(own) // 2]]
        second = instances[own[len(own) // 2 + 1]]
        changes = edits.setdefault(name, [])
        if kind == "links swapped":
            text = modules[name].path.read_text()
            first_net = pin_text(text[first.span[0]:first.span[1]], "SI").group(1)
            second_net = pin_text(text[second.span[0]:second.span[1]], "SI").group(1)
            changes += [(first, "SI", second_net), (second, "SI", first_net)]
        else:
            changes.append((first, kind[:2], "1'b0"))
        print(f"selftest: {kind} at {first.name} in {name}, chain {chain.scan_in}")

    copies = {}
    workdir.mkdir(parents=True, exist_ok=True)
    for name, changes in edits.items():
        text = modules[name].path.read_text()
        for instance, pin, net in sorted(changes, key=lambda change: -change[0].span[0]):
            start, end = instance.span
            statement = text[start:end]
            match = pin_text(statement, pin)
            text = text[:start] + statement[:match.start(1)] + net + statement[match.end(1):] + text[end:]
        copy = workdir / f"{name}.v"
        copy.write_text(text)
        copies[modules[name].path] = copy
    return copies, parts


def selftest(level, netlists, workdir, seed, timeout):
    modules, chains, unreached, verdicts, tracer = check(level, netlists, None, workdir / "clean", seed, timeout)
    files = chain_files(modules)
    clean = report(chains, unreached, verdicts)
    print(f"selftest: clean run {'PASS' if clean else 'FAIL'}")
    if not clean:
        return False

    # chains with the most flops of the level's own module take the faults
    candidates = sorted(chains, key=lambda chain: -len(tracer.segments[(level, chain.scan_in)].own))
    detected = True
    for number, start in enumerate(range(0, len(FAULTS), len(candidates))):
        faults = list(zip(FAULTS[start:start + len(candidates)], candidates))
        copies, parts = apply_faults(modules, tracer.segments, workdir / f"fault{number}", faults)
        faulty = [copies.get(Path(path), Path(path)) for path in netlists]
        _, traced, _, verdicts, _ = check(level, faulty, files, workdir / f"fault{number}", seed, timeout,
                                          expected=chains)
        for kind, chain in faults:
            seen = verdicts.get(chain.scan_in)
            trace = next(item for item in traced if item.scan_in == chain.scan_in)
            print(f"selftest: {kind} on {chain.scan_in}: simulation "
                  f"{'FAIL, detected' if seen else 'PASS, missed'} ({seen}), "
                  f"trace {'FAIL' if trace.problems else 'PASS'}")
            detected = detected and bool(seen)
        for chain in chains:
            if not parts & set(chain.parts) and verdicts.get(chain.scan_in):
                print(f"selftest: {chain.scan_in} has no fault and failed: {verdicts[chain.scan_in]}")
                detected = False
    return detected


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift through every chain of a level.")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--stage", default="6_final", help="ORFS result whose netlists are used")
    parser.add_argument("--netlist-file", action="append", default=[],
                        help="netlist to use instead of the stage results (repeat for each module)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--build", help="work directory")
    parser.add_argument("--selftest", action="store_true", help="break chains in copies and expect failures")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"scan_shift: FAIL, {tool} not found")
            return 1
    workdir = (Path(args.build) if args.build else BUILD / "scan_shift" / args.level).resolve()
    started = time.time()
    try:
        netlists = [Path(path).resolve() for path in args.netlist_file] or level_netlists(args.level, args.stage)
        for path in netlists:
            print(f"scan_shift: netlist {path}")
        if args.selftest:
            passed = selftest(args.level, netlists, workdir / "selftest", args.seed, args.timeout)
            print(f"scan_shift selftest {args.level}: {'PASS' if passed else 'FAIL'} "
                  f"({time.time() - started:.0f} s)")
            return 0 if passed else 1
        modules, chains, unreached, verdicts, _ = check(args.level, netlists, None, workdir, args.seed, args.timeout)
    except NetlistError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    for name in sorted({name for chain in chains for name, _ in chain.parts} - set(chain_files(modules))):
        print(f"scan_shift: no chain file for {name}, its chains are not cross-checked")
    passed = report(chains, unreached, verdicts)
    print(f"scan_shift {args.level}: {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
