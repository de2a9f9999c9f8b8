#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_flush.py    Scan shift simulation of every chain on netlists
# ------------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ==============================================================================
# Chains of each level
# ==============================================================================

# Each chain is (clock, hardened block instance and its chain, or None for a
# chain of the level's own flops).
PORT_CHAINS = [("clk", None)] * 4

TOP_CHAINS = [("clk", (f"u_port{index // 4}", index % 4)) for index in range(24)]
TOP_CHAINS += [("clk", None)] * 4 + [("pclk", None)]

CHAINS = {"ecrx_port": PORT_CHAINS, "ecrx_top": TOP_CHAINS}

# Input levels in shift mode; every other input is held at 0
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
CLOCKS = ("clk", "pclk")

# ==============================================================================
# Bench timing
# ==============================================================================

# Both clocks run at 100 MHz, pclk 3 ns behind clk. Each chain is driven 2 ns
# after the rising edge of its clock and sampled 1 ns before the next one.
# Spare flops stay out of the chains, so that a metal-only change can take
# one without restitching; every other flop that has a scan twin must be on a
# chain
SPARE_PREFIX = "spare_"
SCAN_TWIN    = re.compile(r"DFF[HL]QNx[123]$")

PERIOD_NS = 10
RISE_NS = {"clk": 5, "pclk": 8}
DRIVE_AFTER_NS = 2
SAMPLE_BEFORE_NS = 1

# The kit's flop models switch with no delay, so a flop behind a deeper clock
# branch could take its neighbour's new value. The copies delay Q and QN.
CLOCK_TO_Q_NS = 0.1

SIM_TIMEOUT = 1800

# Icarus cannot model the kit's edge-sensitive ifnone paths, which carry no delay
COMPILE_NOTES = (re.compile(r"sorry: ifnone with an edge-sensitive path is not supported\.$"),)

EXIT_PASS = 0
EXIT_FAIL = 1


def cannot_run(message):
    print(f"scan_flush: FAIL, cannot run: {message}")
    sys.exit(EXIT_FAIL)


# ==============================================================================
# Netlist reader
# ==============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    if position != len(text):
        raise ValueError(f"unreadable text '{text[position:position + 40]}'")
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    width, literal = text.split("'")
    literal = literal.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[literal[0].lower()]
    digits = literal[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * per_digit
            else:
                bits += list(format(int(digit, base), f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = []
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits_of(self, name):
        """Every bit of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.directions[name] == direction for bit in self.bits_of(name)]


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"{self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise ValueError(f"{self.source}: '{token}' is not a name")
        return token

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token is not None and re.match(r"\d|'", token):
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits_of(name)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read_netlist(path):
    reader = Reader(tokens_of(path.read_text()), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.identifier())
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.port_order.append(token)
            reader.take(")")
        reader.take(";")

        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                declared = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.identifier()
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if declared is not None:
                        module.ranges[name] = declared
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                reader.take()
                target = reader.expression(module)
                reader.take("=")
                value = reader.expression(module)
                reader.take(";")
                if len(target) != len(value):
                    raise ValueError(f"{path}: assign of {len(value)} bits to {len(target)}")
                module.aliases.update(zip(target, value))
            else:
                cell = reader.identifier()
                if reader.peek() == "#":
                    raise ValueError(f"{path}: parameters on instance of {cell}")
                instance = Instance(cell, reader.identifier())
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    bits = [] if reader.peek() == ")" else reader.expression(module)
                    reader.take(")")
                    instance.connections.append((pin, bits))
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        reader.take("endmodule")
        missing = [name for name in module.port_order if name not in module.directions]
        if missing:
            raise ValueError(f"{path}: module {module.name} does not declare ports {missing[:4]}")
        modules[module.name] = module
    return modules


# ==============================================================================
# Cell models
# ==============================================================================

FLAVOURS = ("R", "L", "SL")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def cell_library(kit, work):
    """Copies of the kit's RVT models for every flavour, and the output pins of each cell."""
    source = kit / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    for path in files:
        if not path.exists():
            cannot_run(f"{path} missing")
    copies = []
    outputs = {}
    for flavour in FLAVOURS:
        for path in files:
            text = path.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_Q_NS}) (\1, \2);", text)
            name = path.stem.replace("_RVT_", f"_{flavour}VT_") if "_RVT_" in path.stem else f"{path.stem}_{flavour}"
            copy = work / "cells" / f"{name}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            copies.append(copy)
            outputs.update(model_outputs(text))
    return copies, outputs


def model_outputs(text):
    outputs = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
        header, _, body = match.group(2).partition(";")
        names = set()
        if re.search(r"\b(input|output)\b", header):
            direction = None
            for item in header.strip().strip("()").split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction == "output":
                    names.add(words[-1])
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.MULTILINE):
            names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
        outputs[match.group(1)] = names
    return outputs


def sequential(cell):
    return {"edge": "fall" if cell.startswith("SDFL") else "rise"} if cell.startswith("SDF") else None


def base_name(cell):
    return CELL_SUFFIX.sub("", cell)


# ==============================================================================
# Design
# ==============================================================================

class Broken(Exception):
    pass


class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.inputs = {}
        for module in modules.values():
            self.index(module)

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name for name in module.port_order if module.directions[name] == "output"}
        return self.cell_outputs.get(cell)

    def index(self, module):
        drivers = {}
        for instance in module.instances:
            outputs = self.outputs_of(instance.cell)
            if outputs is None:
                raise Broken(f"no model of cell {instance.cell} ({instance.name} in {module.name})")
            child = self.modules.get(instance.cell)
            for pin, bits in instance.connections:
                if child is not None:
                    pin_bits = child.bits_of(pin)
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
                if len(pin_bits) != len(bits):
                    raise Broken(f"{instance.name} pin {pin} of {len(pin_bits)} bits takes {len(bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    instance.pins[pin_bit] = net
                    if pin in outputs:
                        drivers[net] = (instance, pin_bit)
        self.drivers[module.name] = drivers
        self.inputs[module.name] = set(module.port_bits("input"))

    def driver(self, module, net):
        seen = set()
        while net in module.aliases:
            if net in seen:
                raise Broken(f"assign loop at {net}")
            seen.add(net)
            net = module.aliases[net]
        if net in self.inputs[module.name]:
            return net, None, None
        if net.startswith("1'b"):
            return net, "constant", None
        found = self.drivers[module.name].get(net)
        if found is None:
            return net, None, "undriven"
        return net, found[0], found[1]

    def clock_root(self, module, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        inverted = False
        for _ in range(256):
            net, instance, pin = self.driver(module, net)
            if instance is None and pin is None:
                return net, inverted
            if instance is None or instance == "constant":
                raise Broken(f"clock pin net {net} is {pin or 'constant'}")
            base = base_name(instance.cell)
            if base.startswith(("BUF", "HB")):
                net = instance.pins["A"]
            elif base.startswith("INV"):
                inverted = not inverted
                net = instance.pins["A"]
            elif base.startswith("ICG"):
                net = instance.pins["CLK"]
            else:
                raise Broken(f"clocked through {instance.cell} {instance.name}")
        raise Broken("clock path longer than 256 cells")

    @staticmethod
    def fault(elements, text):
        if elements:
            return f"broken {len(elements)} flops before the scan output, {text}"
        return f"missing, the scan output is {text}"

    def chain(self, module, index, memo):
        """Flops of one chain from scan input to scan output, with the chain's inversion."""
        key = (module.name, index)
        if key in memo:
            return memo[key]
        scan_in = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        if net not in module.port_bits("output") or scan_in not in self.inputs[module.name]:
            raise Broken(f"{module.name} has no port {net} or {scan_in}")
        elements = []
        inverted = False
        visited = set()
        while True:
            net, instance, pin = self.driver(module, net)
            if instance is None and pin is None:
                if net != scan_in:
                    raise Broken(self.fault(elements, f"driven by input {net} instead of {scan_in}"))
                break
            if instance is None or instance == "constant":
                raise Broken(self.fault(elements, f"net {net} is {pin or 'a constant'}"))
            if id(instance) in visited:
                raise Broken(f"loops back to {instance.name}")
            visited.add(id(instance))
            base = base_name(instance.cell)
            child = self.modules.get(instance.cell)
            if base.startswith(("BUF", "HB")):
                net = instance.pins["A"]
            elif base.startswith("INV"):
                inverted = not inverted
                net = instance.pins["A"]
            elif sequential(base) and pin == "QN":
                clock, clock_inverted = self.clock_root(module, instance.pins["CLK"])
                edge = sequential(base)["edge"]
                if clock_inverted:
                    edge = "fall" if edge == "rise" else "rise"
                elements.append({"name": instance.name, "clock": clock, "edge": edge})
                inverted = not inverted
                net = instance.pins["SI"]
            elif child is not None and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                flops, inner_inverted = self.chain(child, inner, memo)
                for flop in flops:
                    clock, clock_inverted = self.clock_root(module, instance.pins[flop["clock"]])
                    edge = flop["edge"]
                    if clock_inverted:
                        edge = "fall" if edge == "rise" else "rise"
                    elements.append({"name": f"{instance.name}/{flop['name']}", "clock": clock,
                                     "edge": edge, "block": (instance.name, inner)})
                inverted ^= inner_inverted
                net = instance.pins[f"scan_in[{inner}]"]
            else:
                raise Broken(self.fault(elements, f"driven by pin {pin} of {instance.cell} {instance.name}"))
        elements.reverse()
        memo[key] = (elements, inverted)
        return memo[key]

    def scan_flops(self, module, prefix=""):
        names = []
        for instance in module.instances:
            if sequential(base_name(instance.cell)):
                names.append(prefix + instance.name)
            elif instance.cell in self.modules:
                names += self.scan_flops(self.modules[instance.cell], f"{prefix}{instance.name}/")
        return names

    def other_state(self, module, counts=None, prefix=""):
        counts = {"spares": 0, "loose": [], "cells": {}} if counts is None else counts
        for instance in module.instances:
            base = base_name(instance.cell)
            if instance.cell in self.modules:
                self.other_state(self.modules[instance.cell], counts, f"{prefix}{instance.name}/")
            elif not re.match(r"(DFF|DHL|DLL)", base):
                continue
            elif instance.name.startswith(SPARE_PREFIX):
                counts["spares"] += 1
            elif SCAN_TWIN.match(base):
                counts["loose"].append(prefix + instance.name)
            else:
                counts["cells"][instance.cell] = counts["cells"].get(instance.cell, 0) + 1
        return counts


def latency(flops):
    """Shift cycles from scan input to scan output, in cycles of the bench."""
    time = DRIVE_AFTER_NS / PERIOD_NS
    for flop in flops:
        phase = 0.0 if flop["edge"] == "rise" else 0.5
        time = (int((time - phase) // 1) + 1) + phase
    sample = 1 - SAMPLE_BEFORE_NS / PERIOD_NS
    cycles = 0
    while cycles + sample <= time:
        cycles += 1
    return cycles


# ==============================================================================
# Bench
# ==============================================================================

def write_bench(path, top, cycles, width, clock_of_chain, pattern_file):
    clock_mask = "".join("1" if clock_of_chain[bit] == "clk" else "0" for bit in reversed(range(width)))
    pclk_mask = "".join("1" if clock_of_chain[bit] == "pclk" else "0" for bit in reversed(range(width)))
    connections = []
    for name in top.port_order:
        size = len(top.bits_of(name))
        if name in CLOCKS:
            connections.append(f"    .{name} ({name})")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif top.directions[name] == "output":
            connections.append(f"    .{name} ()")
        else:
            level = SHIFT_INPUTS.get(name, 0)
            connections.append(f"    .{name} ({size}'b{str(level) * size})")
    clocks = [name for name in CLOCKS if name in top.directions]

    lines = [
        "`timescale 1ns/10ps",
        "module scan_flush_tb;",
        "",
    ]
    lines += [f"  reg {name} = 1'b0;" for name in clocks]
    lines += [
        f"  reg  [{width - 1}:0] scan_in = {width}'b0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg  [{width - 1}:0] sample;",
        f"  reg  [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  localparam [{width - 1}:0] CLK_CHAINS  = {width}'b{clock_mask};",
        f"  localparam [{width - 1}:0] PCLK_CHAINS = {width}'b{pclk_mask};",
        "  integer cycle;",
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for name in clocks:
        lines += [
            "  initial begin",
            f"    #{RISE_NS[name] - PERIOD_NS // 2};",
            f"    forever begin",
            f"      #{PERIOD_NS // 2} {name} = 1'b1;",
            f"      #{PERIOD_NS // 2} {name} = 1'b0;",
            "    end",
            "  end",
            "",
        ]
    clk_drive = RISE_NS["clk"] + DRIVE_AFTER_NS
    pclk_drive = RISE_NS["pclk"] + DRIVE_AFTER_NS
    clk_sample = RISE_NS["clk"] + PERIOD_NS - SAMPLE_BEFORE_NS
    pclk_sample = RISE_NS["pclk"] + PERIOD_NS - SAMPLE_BEFORE_NS
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    #{clk_drive};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = (scan_in & ~CLK_CHAINS) | (pattern[cycle] & CLK_CHAINS);",
        f"      #{pclk_drive - clk_drive};",
        "      scan_in = (scan_in & ~PCLK_CHAINS) | (pattern[cycle] & PCLK_CHAINS);",
        f"      #{clk_sample - pclk_drive};",
        "      sample = scan_out;",
        f"      #{pclk_sample - clk_sample};",
        "      sample = (sample & ~PCLK_CHAINS) | (scan_out & PCLK_CHAINS);",
        "      $display(\"SCAN %0d %b\", cycle, sample);",
        "    end",
        "    $display(\"SCAN END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# ==============================================================================
# Main
# ==============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, choices=sorted(CHAINS))
parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, repeated for each level")
parser.add_argument("--out", default="build/scanflush/run", help="build folder of this run")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
parser.add_argument("--margin", type=int, default=64, help="random bits at the head of each pattern")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=SIM_TIMEOUT, help="seconds for the simulation")
args = parser.parse_args()

out = Path(args.out)
if not out.is_absolute():
    out = ROOT / out
out.mkdir(parents=True, exist_ok=True)
kit = Path(args.kit)

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        cannot_run(f"{tool} not found")

# ------------------------------------------------------------------------------
# Netlists and chains
# ------------------------------------------------------------------------------

modules = {}
netlists = [Path(path).resolve() for path in args.netlist]
for path in netlists:
    if not path.exists():
        cannot_run(f"netlist {path} missing")
    try:
        modules.update(read_netlist(path))
    except ValueError as error:
        cannot_run(str(error))
if args.top not in modules:
    cannot_run(f"no module {args.top} in {', '.join(map(str, netlists))}")
top = modules[args.top]

cell_files, cell_outputs = cell_library(kit, out)
used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
macros = sorted(cell for cell in used if cell not in cell_outputs)
macro_files = []
for macro in macros:
    path = kit / "verilog" / f"{macro}.sv"
    if not path.exists():
        cannot_run(f"no model of cell {macro}")
    macro_files.append(path)
    cell_outputs.update(model_outputs(path.read_text()))

try:
    design = Design(modules, cell_outputs)
except Broken as error:
    cannot_run(str(error))

expected = CHAINS[args.top]
scan_in_bits = top.bits_of("scan_in") if "scan_in" in top.directions else []
scan_out_bits = top.bits_of("scan_out") if "scan_out" in top.directions else []
if len(scan_in_bits) != len(expected) or len(scan_out_bits) != len(expected):
    cannot_run(f"{args.top} has {len(scan_in_bits)} scan inputs and {len(scan_out_bits)} scan outputs, "
               f"expected {len(expected)} of each")

memo = {}
chains = []
for index, (clock, block) in enumerate(expected):
    chain = {"index": index, "clock": clock, "flops": [], "inverted": False, "problems": [],
             "latency": None, "clock_text": "-"}
    try:
        chain["flops"], chain["inverted"] = design.chain(top, index, memo)
    except Broken as error:
        chain["problems"].append(str(error))
    flops = chain["flops"]
    clocks = sorted({flop["clock"] for flop in flops})
    edges = sorted({flop["edge"] for flop in flops})
    blocks = sorted({flop["block"] for flop in flops if "block" in flop})
    own = sum(1 for flop in flops if "block" not in flop)
    if flops:
        chain["clock_text"] = "+".join(clocks)
        chain["edges"] = "+".join(edges)
        if clocks != [clock]:
            chain["problems"].append(f"clocks {', '.join(clocks)}, expected {clock} alone")
        if block is None and blocks:
            chain["problems"].append(f"runs through {', '.join(f'{name} chain {inner}' for name, inner in blocks)}")
        if block is not None and (blocks != [block] or own):
            chain["problems"].append(f"holds {own} own flops and {len(blocks)} block chains, "
                                     f"expected {block[0]} chain {block[1]} alone")
        chain["latency"] = latency(flops)
    elif not chain["problems"]:
        chain["problems"].append("no flops")
    chain["blocks"] = ", ".join(f"{name}:{inner}" for name, inner in blocks) or "-"
    chains.append(chain)

# Every scan flop belongs to exactly one chain
on_chains = [flop["name"] for chain in chains for flop in chain["flops"]]
all_scan = design.scan_flops(top)
level_problems = []
off_chain = len(set(all_scan) - set(on_chains))
if off_chain:
    level_problems.append(f"{off_chain} of {len(all_scan)} scan flops are on no chain")
if len(on_chains) != len(set(on_chains)):
    level_problems.append(f"{len(on_chains) - len(set(on_chains))} scan flops are on two chains")
unscanned = design.other_state(top)
if unscanned["loose"]:
    level_problems.append(f"{len(unscanned['loose'])} flops with a scan twin are not scan flops, "
                          f"such as {unscanned['loose'][0]}")

# ------------------------------------------------------------------------------
# Pattern and bench
# ------------------------------------------------------------------------------

# Each chain takes its own random burst, then zeros. The zeros keep the logic
# behind the chains quiet, which makes the run about four times faster, and after
# the longest latency they fill every chain with known values that are then
# shifted out and checked.
width = len(expected)
longest = max([chain["latency"] or 0 for chain in chains] + [0])
cycles = 2 * longest + args.margin
generator = random.Random(args.seed)
pattern = [[generator.randint(0, 1) if cycle < args.margin else 0 for _ in range(width)] for cycle in range(cycles)]
pattern_file = out / "pattern.mem"
pattern_file.write_text("".join("".join(str(row[bit]) for bit in reversed(range(width))) + "\n" for row in pattern))

clock_of_chain = [clock for clock, _ in expected]
bench = out / "scan_flush_tb.v"
write_bench(bench, top, cycles, width, clock_of_chain, pattern_file)

sources = out / "sources.f"
sources.write_text("".join(f"{path}\n" for path in cell_files + macro_files + netlists + [bench]))

# ------------------------------------------------------------------------------
# Compile and simulate
# ------------------------------------------------------------------------------

image = out / "scan_flush.vvp"
compile_log = out / "compile.log"
result = subprocess.run(["iverilog", "-g2005", "-s", "scan_flush_tb", "-o", str(image), "-c", str(sources)],
                        capture_output=True, text=True)
compile_log.write_text(result.stdout + result.stderr)
messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
unexpected = [line for line in messages if not any(note.search(line) for note in COMPILE_NOTES)]
if result.returncode != 0 or unexpected:
    for line in unexpected[:20]:
        print(f"  {line}")
    cannot_run(f"iverilog exit {result.returncode}, {len(unexpected)} unexpected messages, see {compile_log}")

sim_log = out / "sim.log"
try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    cannot_run(f"vvp ran past {args.timeout} s")
sim_log.write_text(result.stdout + result.stderr)
if result.returncode != 0:
    cannot_run(f"vvp exit {result.returncode}, see {sim_log}")

samples = {}
finished = False
for line in result.stdout.splitlines():
    fields = line.split()
    if fields[:1] != ["SCAN"]:
        continue
    if fields[1:] == ["END"]:
        finished = True
    elif len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == width:
        samples[int(fields[1])] = fields[2].lower()
    else:
        cannot_run(f"unreadable bench line '{line}'")
if not finished or sorted(samples) != list(range(cycles)):
    cannot_run(f"the bench printed {len(samples)} of {cycles} cycles, see {sim_log}")

# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------

def observed(bit, cycle):
    return samples[cycle][width - 1 - bit]


def found_latency(bit):
    """Latency and inversion at which the pattern does appear, if any."""
    for delay in range(cycles - args.margin + 1):
        for invert in (0, 1):
            if all(observed(bit, cycle) == str(pattern[cycle - delay][bit] ^ invert) for cycle in range(delay, cycles)):
                return delay, invert
    return None


for chain in chains:
    bit = chain["index"]
    if chain["latency"] is None:
        continue
    start = chain["latency"]
    invert = int(chain["inverted"])
    unknown = [cycle for cycle in range(start, cycles) if observed(bit, cycle) not in "01"]
    wrong = [cycle for cycle in range(start, cycles)
             if observed(bit, cycle) in "01" and observed(bit, cycle) != str(pattern[cycle - start][bit] ^ invert)]
    if unknown:
        chain["problems"].append(f"scan_out unknown in {len(unknown)} of {cycles - start} checked cycles, "
                                 f"first at cycle {unknown[0]}")
    if wrong:
        chain["problems"].append(f"mismatch in {len(wrong)} of {cycles - start} checked cycles, first at cycle {wrong[0]}")
    if unknown or wrong:
        match = found_latency(bit)
        if match is None:
            chain["problems"].append("the pattern appears at no latency")
        else:
            chain["problems"].append(f"the pattern appears after {match[0]} cycles"
                                     f"{' inverted' if match[1] else ''}")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = [
    f"netlists      {', '.join(map(str, netlists))}",
    f"design        {args.top}, {len(all_scan)} scan flops, {width} chains",
    f"shift         scan_en = 1, test_mode = 1, resets inactive, clk and pclk at {1000 // PERIOD_NS} MHz",
    f"pattern       {args.margin} random bits (seed {args.seed}) and zeros, {cycles} cycles in all",
    "",
    f"{'Chain':>5}  {'Clock':<9}  {'Edge':<9}  {'Flops':>5}  {'Latency':>7}  {'Inverted':<8}  {'Block':<12}  Result",
]
failed = 0
for chain in chains:
    verdict = "pass" if not chain["problems"] else "FAIL"
    failed += bool(chain["problems"])
    latency_text = "-" if chain["latency"] is None else str(chain["latency"])
    inverted_text = "-" if not chain["flops"] else "yes" if chain["inverted"] else "no"
    lines.append(f"{chain['index']:>5}  {chain['clock_text']:<9}  {chain.get('edges', '-'):<9}  {len(chain['flops']):>5}  "
                 f"{latency_text:>7}  {inverted_text:<8}  {chain['blocks']:<12}  {verdict}")
lines.append("")
for chain in chains:
    for problem in chain["problems"]:
        lines.append(f"chain {chain['index']}: {problem}")
for problem in level_problems:
    lines.append(f"{args.top}: {problem}")
for cell, count in sorted(unscanned["cells"].items()):
    lines.append(f"not in chains: {count} {cell}, flops without a scan twin")
if unscanned["spares"]:
    lines.append(f"not in chains: {unscanned['spares']} spare flops ({SPARE_PREFIX}*)")
if failed or level_problems:
    lines.append(f"scan_flush: FAIL, {failed} of {width} chains failed"
                 f"{', ' + '; '.join(level_problems) if level_problems else ''}")
    status = EXIT_FAIL
else:
    lines.append(f"scan_flush: PASS, {width} chains of {len(on_chains)} scan flops shifted through")
    status = EXIT_PASS

report = "\n".join(lines) + "\n"
(out / "report.txt").write_text(report)
print(report, end="")
sys.exit(status)
