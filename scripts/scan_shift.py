#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist at 100 MHz."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Kit cells that the chain trace knows
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# SerDes words and their registers by RTL name, inside the partition copy
# whose pin the word leaves by
WORD_PORT = re.compile(r"^tx_word(\d+)$")
WORD_REGISTER = "g_link[{link}].u_fifo.tx_word[{bit}]"
WORD_CONE_LIMIT = 64

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBERTY_GROUPS = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]

SHIFT_PERIOD_NS = 10
LEAD_CYCLES, TAIL_CYCLES = 2, 4
PASS_EXIT, FAIL_EXIT, ERROR_EXIT = 0, 1, 2


class CheckError(Exception):
    """The check could not run."""


def run(command, log, timeout):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declarations = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        kind, msb, lsb = self.declarations.get(name, ("wire", None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def direction(self, name):
        return self.declarations.get(name, ("wire",))[0]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise CheckError(f"netlist syntax near token {self.position}: expected {value or kind}, got {token[1]}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("sym", value):
            self.position += 1
            return True
        return False

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek() == ("id", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        if self.accept("("):
            while not self.accept(")"):
                token = self.take()
                if token not in (",",):
                    module.ports.append(token)
        self.take("sym", ";")
        while True:
            word = self.take("id")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("sym", "=")
                right = self.expression(module)
                self.take("sym", ";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.accept("["):
            msb = self.take("num")
            self.take("sym", ":")
            lsb = self.take("num")
            self.take("sym", "]")
        while True:
            name = self.take("id")
            if kind != "wire" or name not in module.declarations:
                module.declarations[name] = (kind, msb, lsb)
            if self.accept(";"):
                return
            self.take("sym", ",")

    def instance(self, module, master):
        name = self.take("id")
        self.take("sym", "(")
        connections = {}
        while not self.accept(")"):
            if self.accept(","):
                continue
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            connections[pin] = [] if self.peek() == ("sym", ")") else self.expression(module)
            self.take("sym", ")")
        self.take("sym", ";")
        module.instances.append((master, name, connections))

    # An expression becomes its list of bit names, MSB first
    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.take("sym", ",")
        kind, value = self.peek()
        if kind == "const":
            self.position += 1
            digits = value.split("'")[1][1:].replace("_", "")
            width = int(value.split("'")[0])
            return [f"1'b{digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]
        name = self.take("id")
        if self.accept("["):
            high = self.take("num")
            low = high
            if self.accept(":"):
                low = self.take("num")
            self.take("sym", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)


def read_netlist(path):
    return Parser(Path(path).read_text()).modules()


# Cell models

def lef_macros(paths, wanted):
    """Pins of the wanted macros, as {macro: {pin: direction}}, signal pins only."""
    found = {}
    for path in paths:
        macro = pin = None
        pins = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pins = words[1], {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[pin] = "input"
            elif pin and words[0] == "DIRECTION":
                pins[pin] = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], "inout")
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins.pop(pin, None)
            elif pin and words == ["END", pin]:
                pin = None
            elif macro and words == ["END", macro]:
                if macro in wanted:
                    found[macro] = pins
                macro = None
    return found


def bus_ports(pins):
    """LEF pin names grouped into ports, as {port: (direction, width or None)}."""
    ports = {}
    for pin, direction in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            base, index = match.group(1), int(match.group(2))
            width = max(ports.get(base, (direction, 0))[1], index + 1)
            ports[base] = (direction, width)
        else:
            ports[pin] = (direction, None)
    return ports


def stub_module(name, pins):
    """A macro or physical cell that takes no part in shift, with unknown outputs."""
    lines = [f"module {name} ("]
    ports = bus_ports(pins)
    declarations = []
    for port, (direction, width) in sorted(ports.items()):
        span = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} wire {span}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port, (direction, width) in sorted(ports.items()):
        if direction == "output":
            lines.append(f"  assign {port} = {{{width or 1}{{1'bx}}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


CLOCK_GATE_MODEL = """\
module {name} (
  input wire CLK,
  input wire ENA,
  input wire SE,
  output wire GCLK
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


# The models of Liberty cells come from yosys, whose flops update with
# non-blocking assignments. A clock that passes through zero-delay buffers then
# reaches every flop before any flop output changes. Flops that update at once
# would race such a clock and drop bits. yosys leaves out the clock gate, whose
# function is a state table, so it gets the model above.
def cell_models(masters, lef_paths, work, timeout):
    """Writes cells.v for every leaf master and returns {master: {pin: direction}}."""
    standard = {m for m in masters if STANDARD_CELL.search(m) and not CLOCK_GATE.match(m)}
    vts = sorted({STANDARD_CELL.search(m).group(1) for m in standard})
    libraries = []
    for vt in vts:
        for group, date, suffix in LIBERTY_GROUPS:
            path = KIT / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_SS_nldm_{date}.lib{suffix}"
            if not path.exists():
                raise CheckError(f"missing Liberty file {path}")
            libraries.append(path)
    library_models = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {library_models}"
    status = run(["yosys", "-q", "-p", script], work / "yosys.log", timeout)
    if status != 0:
        raise CheckError(f"yosys could not read the Liberty files (log {work / 'yosys.log'})")

    # Keep only the modules that the netlist uses
    text = library_models.read_text() if standard else ""
    models = {}
    directions = {}
    for match in re.finditer(r"^module (\S+)\((.*?)^endmodule", text, flags=re.S | re.M):
        name = match.group(1)
        if name in standard:
            models[name] = match.group(0) + "\n"
            directions[name] = {pin: kind for kind, pin in
                                re.findall(r"^\s*(input|output)\s+(\w+);", match.group(2), flags=re.M)}

    for master in sorted(m for m in masters if CLOCK_GATE.match(m)):
        models[master] = CLOCK_GATE_MODEL.format(name=master)
        directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

    rest = set(masters) - set(models)
    for master, pins in lef_macros(lef_paths, rest).items():
        models[master] = stub_module(master, pins)
        directions[master] = {re.sub(r"\[\d+\]$", "", pin): kind for pin, kind in pins.items()}
        if STANDARD_CELL.search(master) and pins:
            raise CheckError(f"cell {master} has signal pins but no Liberty function")
    missing = set(masters) - set(models)
    if missing:
        raise CheckError(f"no model for {', '.join(sorted(missing))}")

    header = "// Generated by scripts/scan_shift.py from the kit's Liberty and LEF files\n"
    (work / "cells.v").write_text(header + "".join(models[m] for m in sorted(models)))
    return directions


def lef_files(masters):
    paths = [KIT / "lef" / "asap7_tech_1x_201209.lef"]
    vts = sorted({STANDARD_CELL.search(m).group(1) for m in masters if STANDARD_CELL.search(m)})
    paths += [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    for master in sorted(masters):
        if STANDARD_CELL.search(master):
            continue
        for candidate in (KIT / "lef" / f"{master}.lef", ROOT / "build" / master / f"{master}.lef"):
            if candidate.exists():
                paths.append(candidate)
                break
    return paths


# DEF to Verilog

def def_contents(path):
    """Design name and component masters of a DEF."""
    design = None
    masters = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    if not design or not masters:
        raise CheckError(f"{path} has no design name or no components")
    return design, masters


def def_to_verilog(path, work, threads, timeout):
    design, masters = def_contents(path)
    netlist = work / f"{design}.v"
    script = work / f"{design}_netlist.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lef_files(masters))
                      + f"read_def {Path(path).resolve()}\nwrite_verilog {netlist}\n")
    status = run(["openroad", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                 work / f"{design}_netlist.log", timeout)
    if status != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {path}")
    return netlist


# Flat connectivity

class Design:
    def __init__(self, modules, top, directions):
        self.parent = []
        self.ids = {}
        self.cells = []
        self.port_labels = {}
        self.word_labels = {}
        self.directions = directions
        self.modules = modules
        self.top = modules[top]
        self.top_ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.top_ports[bit] = (self.top.direction(port), self.net(("", bit)))
        self.expand(self.top, "", {})
        self.index()

    def net(self, key):
        if key[1].startswith("1'b"):
            key = ("", key[1])
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.ids[key]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def expand(self, module, prefix, port_nets):
        def net(bit):
            return port_nets[bit] if bit in port_nets else self.net((prefix, bit))

        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths in {module.name}")
            for first, second in zip(left, right):
                self.union(net(first), net(second))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_nets = {}
                for pin, bits in connections.items():
                    inner = child.bits(pin)
                    if bits and len(bits) != len(inner):
                        raise CheckError(f"{path}.{pin}: {len(bits)} bits for a port of {len(inner)}")
                    for inner_bit, bit in zip(inner, bits):
                        child_nets[inner_bit] = net(bit)
                        if pin in ("scan_in", "scan_out"):
                            self.port_labels.setdefault(net(bit), f"{path}.{inner_bit}")
                        elif WORD_PORT.match(pin):
                            self.word_labels.setdefault(net(bit), (path, inner_bit))
                self.expand(child, path + "/", child_nets)
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
                self.cells.append((path, master, pins))

    def index(self):
        self.drivers = defaultdict(int)
        self.driver_pins = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        self.input_ports = defaultdict(list)
        for cell, (path, master, pins) in enumerate(self.cells):
            kinds = self.directions.get(master, {})
            for pin, net in pins.items():
                root = self.find(net)
                kind = kinds.get(re.sub(r"\[\d+\]$", "", pin), "inout")
                if kind in ("output", "inout"):
                    self.drivers[root] += 1
                    self.driver_pins[root].append((cell, pin))
                if kind in ("input", "inout"):
                    self.loads[root].append((cell, pin))
        for bit, (kind, net) in self.top_ports.items():
            root = self.find(net)
            if kind == "input":
                self.drivers[root] += 1
                self.input_ports[root].append(bit)
            else:
                self.output_ports[root].append(bit)
        for key, net in self.ids.items():
            if key[1].startswith("1'b"):
                self.drivers[self.find(net)] += 1
        self.port_labels = {self.find(net): label for net, label in self.port_labels.items()}
        self.word_labels = {self.find(net): label for net, label in self.word_labels.items()}

    def port_net(self, bit):
        if bit not in self.top_ports:
            raise CheckError(f"port {bit} is missing from {self.top.name}")
        return self.find(self.top_ports[bit][1])


# Chain trace

def next_stages(design, net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, 0, ())]
    seen = set()
    while pending:
        net, inversions, labels = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.drivers[net] != 1:
            raise CheckError(f"a chain net has {design.drivers[net]} drivers")
        if net in design.port_labels:
            labels += (design.port_labels[net],)
        for bit in design.output_ports.get(net, []):
            if bit.startswith("scan_out["):
                reached.append(("port", bit, inversions, labels))
        for cell, pin in design.loads.get(net, []):
            path, master, pins = design.cells[cell]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", cell, inversions, labels))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                pending.append((design.find(pins["Y"]), inversions + bool(INVERTER.match(master)), labels))
    return reached


def trace_chain(design, chain, scan_out_name):
    net = design.port_net(f"scan_in[{chain}]")
    flops = []
    scan_parities = []
    inversions = 0
    labels = []
    on_chain = set()
    while True:
        try:
            reached = next_stages(design, net)
        except CheckError as error:
            return None, f"{error} after {len(flops)} flops"
        if len(reached) != 1:
            where = design.cells[flops[-1]][0] if flops else f"scan_in[{chain}]"
            targets = ", ".join(design.cells[r[1]][0] if r[0] == "flop" else r[1] for r in reached[:4])
            return None, f"{len(reached)} successors after {where} ({targets or 'none'})"
        kind, target, hop_inversions, hop_labels = reached[0]
        inversions += hop_inversions
        labels += hop_labels
        if kind == "port":
            expected = f"{scan_out_name}[{chain}]"
            if target != expected:
                return None, f"ends on {target}, not {expected}"
            if not flops:
                return None, "no flop between the scan ports"
            return {"flops": flops, "parity": inversions % 2, "labels": labels,
                    "scan_parities": scan_parities}, None
        if target in on_chain:
            return None, f"loops back to {design.cells[target][0]}"
        on_chain.add(target)
        flops.append(target)
        scan_parities.append(inversions % 2)
        # The scan flop stores its scan input and drives QN
        inversions += 1
        path, master, pins = design.cells[target]
        if "QN" not in pins:
            return None, f"{path} has no QN connection"
        net = design.find(pins["QN"])


# Word trace

def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def some(names, shown=4):
    text = ", ".join(names[:shown])
    return text + (f" and {len(names) - shown} more" if len(names) > shown else "")


def word_bits(design):
    """Bits of the top's word ports, port by port and LSB first."""
    ports = []
    for port in design.top.ports:
        match = WORD_PORT.match(port)
        if match and design.top.direction(port) == "output":
            ports.append((int(match.group(1)), port))
    bits = [bit for _, port in sorted(ports) for bit in reversed(design.top.bits(port))]
    return [port for _, port in sorted(ports)], bits


def word_register(design, bit, labels):
    """RTL name of a word bit's register, from the deepest partition pin it passes."""
    if labels:
        path, pin_bit = max(labels, key=lambda label: label[0].count("/"))
        prefix = path + "/"
    else:
        prefix, pin_bit = "", bit
    match = re.match(r"^tx_word(\d+)\[(\d+)\]$", pin_bit)
    if not match:
        raise CheckError(f"word bit {pin_bit} not understood")
    return prefix + WORD_REGISTER.format(link=int(match.group(1)) % 2, bit=int(match.group(2)))


def trace_word(design, bit):
    """The fan-in cone of a word port bit, back to registers and input ports."""
    pending = [design.port_net(bit)]
    seen = set()
    cone = {"flops": [], "others": [], "cells": [], "inputs": set()}
    labels = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.word_labels:
            labels.append(design.word_labels[net])
        cone["inputs"].update(design.input_ports.get(net, []))
        for cell, pin in design.driver_pins.get(net, []):
            path, master, pins = design.cells[cell]
            if SCAN_FLOP.match(master):
                cone["flops"].append(cell)
                continue
            if SEQUENTIAL.match(master) or not STANDARD_CELL.search(master):
                cone["others"].append(cell)
                continue
            cone["cells"].append(cell)
            if len(cone["cells"]) > WORD_CONE_LIMIT:
                return cone
            for input_pin, kind in design.directions.get(master, {}).items():
                if kind == "input" and input_pin in pins:
                    pending.append(design.find(pins[input_pin]))
    cone["register"] = word_register(design, bit, labels)
    return cone


def trace_words(design):
    """Each word bit's register cell, found by name, or None, with a line per problem found."""
    ports, bits = word_bits(design)
    if not bits:
        raise CheckError(f"{design.top.name} has no tx_word output ports")
    by_name = {path.split("$")[0]: cell for cell, (path, master, _) in enumerate(design.cells)
               if SCAN_FLOP.match(master)}
    registers = {}
    problems = []
    extra = []
    gated = 0
    for bit in bits:
        cone = trace_word(design, bit)
        gated += "scan_en" in cone["inputs"]
        sources = cone["flops"] + cone["others"]
        names = [design.cells[cell][0] for cell in sources]
        register = by_name.get(cone.get("register"))
        registers[bit] = register
        if len(cone["cells"]) > WORD_CONE_LIMIT:
            problems.append(f"{bit}: more than {WORD_CONE_LIMIT} cells in its fan-in")
        elif register is None:
            problems.append(f"{bit}: no scan flop named {cone['register']}")
        elif register not in sources:
            problems.append(f"{bit}: driven from {some(names, 2) or 'no register'}, not from {cone['register']}")
        elif len(sources) > 1:
            extra.append(f"{bit} ({some([name for name in names if name.split('$')[0] != cone['register']], 2)})")
        if bit == bits[0]:
            masters = ", ".join(sorted({design.cells[cell][1] for cell in cone["cells"]}))
            sample = (f"words: {bit} has {count(cone['cells'], 'cell')} in its fan-in ({masters}), "
                      f"inputs {', '.join(sorted(cone['inputs'])) or 'none'}, registers {', '.join(names) or 'none'}")
    print(f"words: {len(bits)} bits on {', '.join(ports)}, {len(bits) - len(problems)} driven from their own "
          f"registers, {gated} with scan_en in their fan-in")
    print(sample)
    if extra:
        print(f"words: {len(extra)} bits with other registers in their fan-in: {some(extra, 2)}")
    for problem in problems[:8]:
        print(f"  FAIL {problem}")
    if len(problems) > 8:
        print(f"  and {len(problems) - 8} more")
    return ports, bits, registers, problems


# Testbench

IDLE_WORDS_TESTBENCH = """\
// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module idle_words_tb;

  `include "scan_shift_config.svh"

  logic shift_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [WORD_BITS-1:0] words;
  logic [CHAINS-1:0] pattern [CYCLES];
  int samples;
  int word_samples;

  scan_shift_dut dut (
    .shift_clk(shift_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .words(words)
  );

  always #(HALF_PERIOD) shift_clk = ~shift_clk;

  // Functional cycles first, so that scan_en rises as it does on a tester.
  // The words are sampled SETTLE after each change of scan_en and after
  // every shift edge.
  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("scan_out.txt", "w");
    word_samples = $fopen("words.txt", "w");
    repeat (LEAD_CYCLES) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
    end

    // Shift
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      if (cycle == 0) begin
        #(SETTLE);
        $fdisplay(word_samples, "rise %b", words);
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      $fdisplay(samples, "%b", scan_out);
      $fdisplay(word_samples, "shift %b", words);
    end

    // Capture, then shift again
    scan_en = 1'b0;
    scan_in = '0;
    #(SETTLE);
    $fdisplay(word_samples, "capture %b", words);
    @(posedge shift_clk);
    @(negedge shift_clk);
    scan_en = 1'b1;
    #(SETTLE);
    $fdisplay(word_samples, "rise %b", words);
    repeat (TAIL_CYCLES) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      $fdisplay(word_samples, "shift %b", words);
    end

    $fclose(samples);
    $fclose(word_samples);
    $display("SCAN SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
"""


def write_testbench(work, design, level, chains, cycles, seed, word_ports=()):
    config = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    clocks = [clock["port"] for clock in config["clocks"]]
    resets = [config["reset"]] + config.get("more_resets", [])
    fixed = {port: "shift_clk" for port in clocks}
    for reset in resets:
        fixed[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    fixed["scan_en"] = "scan_en" if word_ports else "1'b1"
    fixed["scan_in"] = "scan_in"
    fixed["scan_out"] = "scan_out"
    word_bits = 0
    for port in word_ports:
        width = len(design.top.bits(port))
        fixed[port] = f"words[{word_bits + width - 1}:{word_bits}]"
        word_bits += width

    top = design.top
    for port in fixed:
        if port not in top.declarations or top.direction(port) not in ("input", "output"):
            raise CheckError(f"port {port} is missing from {top.name}")
    connections = []
    for port in top.ports:
        width = len(top.bits(port))
        if port in fixed:
            value = fixed[port]
        elif top.direction(port) == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")

    header = "// Generated by scripts/scan_shift.py\n"
    word_lines = ""
    if word_ports:
        word_lines = f"  input wire scan_en,\n  output wire [{word_bits - 1}:0] words,\n"
    (work / "scan_shift_dut.sv").write_text(
        header
        + "module scan_shift_dut (\n"
        + "  input wire shift_clk,\n"
        + word_lines
        + f"  input wire [{chains - 1}:0] scan_in,\n"
        + f"  output wire [{chains - 1}:0] scan_out\n"
        + ");\n"
        + f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n"
        + "endmodule\n")
    settings = (header
                + f"localparam int CHAINS = {chains};\n"
                + f"localparam int CYCLES = {cycles};\n"
                + f"localparam realtime HALF_PERIOD = {SHIFT_PERIOD_NS / 2}ns;\n")
    if word_ports:
        settings += (f"localparam int WORD_BITS = {word_bits};\n"
                     + f"localparam int LEAD_CYCLES = {LEAD_CYCLES};\n"
                     + f"localparam int TAIL_CYCLES = {TAIL_CYCLES};\n"
                     + "localparam realtime SETTLE = 1ns;\n")
        (work / "idle_words_tb.sv").write_text(IDLE_WORDS_TESTBENCH)
    (work / "scan_shift_config.svh").write_text(settings)

    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(work / "pattern.mem", "w") as stream:
        stream.write(f"// Generated by scripts/scan_shift.py, seed {seed}\n")
        for bits in pattern:
            stream.write("".join(str(bits[chain]) for chain in reversed(range(chains))) + "\n")
    return pattern


def read_samples(work, chains, cycles):
    path = work / "scan_out.txt"
    if not path.exists():
        raise CheckError(f"the testbench wrote no {path.name}")
    samples = []
    for number, line in enumerate(path.read_text().split("\n")):
        line = line.strip()
        if not line:
            continue
        if len(line) != chains or not re.fullmatch(r"[01xXzZ]+", line):
            raise CheckError(f"unparsed line {number + 1} of {path.name}: {line[:40]}")
        samples.append(line[::-1])
    if len(samples) != cycles:
        raise CheckError(f"{path.name} has {len(samples)} samples, not {cycles}")
    return samples


def judge(chain, trace, pattern, samples):
    """Sample k is scan_out after k + 1 shift edges, so bit b leaves after length edges."""
    length = len(trace["flops"])
    parity = trace["parity"]
    errors = 0
    first = None
    compared = 0
    for sample in range(length - 1, len(samples)):
        expected = str(pattern[sample + 1 - length][chain] ^ parity)
        compared += 1
        if samples[sample][chain] != expected:
            errors += 1
            if first is None:
                first = sample + 1 - length
    return compared, errors, first


def read_word_samples(work, width):
    path = work / "words.txt"
    if not path.exists():
        raise CheckError(f"the testbench wrote no {path.name}")
    samples = []
    for number, line in enumerate(path.read_text().splitlines()):
        fields = line.split()
        if not fields:
            continue
        if (len(fields) != 2 or fields[0] not in ("rise", "shift", "capture") or len(fields[1]) != width
                or not re.fullmatch(r"[01xXzZ]+", fields[1])):
            raise CheckError(f"unparsed line {number + 1} of {path.name}: {line[:40]}")
        samples.append((fields[0], fields[1][::-1]))
    counts = {tag: sum(sample[0] == tag for sample in samples) for tag in ("rise", "shift", "capture")}
    if counts != {"rise": 2, "shift": len(samples) - 3, "capture": 1}:
        raise CheckError(f"{path.name} holds {counts['rise']} rise, {counts['capture']} capture samples, not 2 and 1")
    return samples


def judge_words(bits, expected, samples):
    """Idle words with scan_en high, and each word as its register in capture. True when all pass."""
    passed = True
    for tag, title in (("rise", "words as scan_en rises"), ("shift", "words in shift")):
        taken = [value for sample_tag, value in samples if sample_tag == tag]
        wrong = [number for number, value in enumerate(taken) if value.strip("0")]
        if not wrong:
            print(f"{title}: {len(taken)} samples, PASS")
            continue
        passed = False
        names = [bits[index] for index in range(len(bits)) if any(taken[n][index] != "0" for n in wrong)]
        first = taken[wrong[0]]
        index = next(index for index, value in enumerate(first) if value != "0")
        print(f"{title}: {len(taken)} samples, FAIL, {len(wrong)} with a bit not 0, on {count(names, 'bit')} "
              f"({some(names)}), first {bits[index]} = {first[index]} in sample {wrong[0] + 1}")

    captured = next(value for tag, value in samples if tag == "capture")
    unknown = [bit for bit in bits if expected[bit] is None]
    differ = [f"{bit} = {captured[index]} for {expected[bit]}" for index, bit in enumerate(bits)
              if expected[bit] is not None and captured[index] != str(expected[bit])]
    if not unknown and not differ:
        print(f"words in capture: {len(bits)} bits against their registers, PASS")
        return passed
    faults = []
    if differ:
        faults.append(f"{count(differ, 'bit')} not as their registers ({some(differ)})")
    if unknown:
        faults.append(f"{count(unknown, 'bit')} without a register on a traced chain ({some(unknown)})")
    print(f"words in capture: {len(bits)} bits against their registers, FAIL, {', '.join(faults)}")
    return False


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="design name under designs/ (link_pair, els)")
    parser.add_argument("netlist", help="Verilog netlist or DEF of the level")
    parser.add_argument("--link", action="append", default=[],
                        help="netlist or DEF of a hardened block instantiated in the level")
    parser.add_argument("--edit", help="script that edits a copy of the level's netlist (IN OUT)")
    parser.add_argument("--out", help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run in seconds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--idle-words", action="store_true",
                        help="also check that every tx_word bit is 0 while scan_en is high and follows "
                             "its register in the capture cycle")
    args = parser.parse_args()

    work = Path(args.out) if args.out else ROOT / "build" / "scan_shift" / args.level
    work = work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()

    try:
        status = check(args, work)
    except CheckError as error:
        print(f"error: {error}")
        status = ERROR_EXIT
    result = {PASS_EXIT: "PASS", FAIL_EXIT: "FAIL"}.get(status, "FAIL (could not run)")
    print(f"SCAN SHIFT {result} {args.level} ({time.time() - start:.0f} s)")
    return status


def check(args, work):
    # Netlists
    netlists = []
    for source in [args.netlist] + args.link:
        if not Path(source).exists():
            raise CheckError(f"missing netlist {source}")
        if source.endswith(".def"):
            netlists.append(def_to_verilog(source, work, args.threads, args.timeout))
        else:
            netlists.append(Path(source).resolve())
    if args.edit:
        edited = work / (netlists[0].stem + "_edited.v")
        status = run([sys.executable, args.edit, str(netlists[0]), str(edited)], work / "edit.log", 600)
        if status != 0:
            raise CheckError(f"the edit script failed (log {work / 'edit.log'})")
        if (work / "edit.log").read_text().strip():
            print((work / "edit.log").read_text().strip())
        netlists[0] = edited

    modules = {}
    top = None
    for netlist in netlists:
        found = read_netlist(netlist)
        if not found:
            raise CheckError(f"no module in {netlist}")
        if top is None:
            top = args.level if args.level in found else next(iter(found))
        modules.update(found)

    # Cell models and connectivity
    defined = set(modules)
    masters = {master for module in modules.values() for master, _, _ in module.instances} - defined
    directions = cell_models(masters, lef_files(masters), work, args.timeout)
    for master in sorted(masters):
        if (ROOT / "build" / master / f"{master}.lef").exists():
            print(f"block {master} has no netlist here, so no chain through it can be traced (see --link)")
    design = Design(modules, top, directions)
    chain_count = len(design.top.bits("scan_in")) if "scan_in" in design.top.declarations else 0
    if chain_count == 0 or len(design.top.bits("scan_out")) != chain_count:
        raise CheckError(f"{top} has no matching scan_in and scan_out buses")

    traces = {}
    failed = False
    for chain in range(chain_count):
        trace, problem = trace_chain(design, chain, "scan_out")
        if trace is None:
            print(f"chain {chain}: trace FAIL, {problem}")
            failed = True
        else:
            traces[chain] = trace
    scan_flops = sum(1 for _, master, _ in design.cells if SCAN_FLOP.match(master))
    on_chains = sum(len(trace["flops"]) for trace in traces.values())
    print(f"scan flops {scan_flops}, on traced chains {on_chains}")
    if on_chains != scan_flops and len(traces) == chain_count:
        print(f"FAIL: {scan_flops - on_chains} scan flops are on no chain")
        failed = True
    word_ports = ()
    if args.idle_words:
        word_ports, bits, registers, problems = trace_words(design)
        failed |= bool(problems)
    if not traces:
        return FAIL_EXIT

    # Simulation
    longest = max(len(trace["flops"]) for trace in traces.values())
    cycles = 2 * longest + 64
    pattern = write_testbench(work, design, args.level, chain_count, cycles, args.seed, word_ports)
    bench = "idle_words_tb" if word_ports else "scan_shift_tb"
    bench_file = work / f"{bench}.sv" if word_ports else ROOT / "tb" / f"{bench}.sv"
    files = [bench_file, work / "scan_shift_dut.sv", work / "cells.v"] + netlists
    (work / "files.f").write_text(f"+incdir+{work}\n" + "".join(f"{path}\n" for path in files))
    simulation_start = time.time()
    status = subprocess.run([str(ROOT / "tools" / "scan_shift.sh"), str(work), "files.f", bench,
                             str(args.threads), str(args.timeout)]).returncode
    log = work / "sim.log"
    print(f"simulation {time.time() - simulation_start:.0f} s, {cycles} cycles at "
          f"{1000 // SHIFT_PERIOD_NS} MHz, log {log}")
    if status != 0:
        raise CheckError(f"the simulator exited with {status}")
    if not log.exists() or f"SCAN SHIFT DONE {cycles}" not in log.read_text():
        raise CheckError("the testbench did not finish")
    samples = read_samples(work, chain_count, cycles)

    # Judgement
    for chain in sorted(traces):
        trace = traces[chain]
        compared, errors, first = judge(chain, trace, pattern, samples)
        where = f" ({', '.join(trace['labels'])})" if trace["labels"] else ""
        verdict = "PASS" if errors == 0 else f"FAIL, {errors} wrong bits, first at pattern bit {first}"
        print(f"chain {chain}{where}: length {len(trace['flops'])}, parity {trace['parity']}, "
              f"{compared} bits, {verdict}")
        failed |= errors > 0

    # A register holds the bit shifted into it CYCLES - 1 - index edges ago
    if word_ports:
        held = {}
        for chain, trace in traces.items():
            for index, (cell, parity) in enumerate(zip(trace["flops"], trace["scan_parities"])):
                held[cell] = pattern[cycles - 1 - index][chain] ^ parity
        expected = {bit: held.get(cell) for bit, cell in registers.items()}
        failed |= not judge_words(bits, expected, read_word_samples(work, len(bits)))
    return FAIL_EXIT if failed else PASS_EXIT


if __name__ == "__main__":
    sys.exit(main())
