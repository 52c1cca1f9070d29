#!/usr/bin/env python3
"""Faults for the word check on a partition netlist whose words are gated by scan_en.

tx_word1[7] has its gate's scan_en input tied open, so it shows its register
in shift. The gate of tx_word0[3] takes tx_word0[4]'s register, so the word
leaves from the wrong register. The gates of tx_word0[100] to [131] take
scan_en through a register on tx_clk, so they close and open one cycle late,
which only the samples as scan_en rises and in capture can see.
Usage: IN.v OUT.v
"""

import re
import sys

UNGATED = "tx_word1[7]"
SWAPPED = ("tx_word0[3]", "tx_word0[4]")
LATE = [f"tx_word0[{index}]" for index in range(100, 132)]

# Value of the enable input that lets the data through, by gate master
OPEN_VALUE = {"NOR2": "1'b0", "OR2": "1'b0", "AND2": "1'b1", "NAND2": "1'b1"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = text.split(";")
instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Drivers of every net, and the gate in front of every word bit
drivers = {}
gates = {}
for index, statement in enumerate(statements):
    match = instance.match(statement)
    if not match:
        continue
    master, name = match.group(1), match.group(2).strip()
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(match.group(3))}
    for output in ("Y", "QN", "Q"):
        if output in pins:
            drivers[pins[output]] = (master, pins)
    if re.fullmatch(r"tx_word\d+\[\d+\]", pins.get("Y", "")):
        gates[pins["Y"]] = (index, master, name, pins)


def source_master(net):
    """Master of the cell that a net comes from, through buffers and inverters."""
    for _ in range(32):
        master, pins = drivers.get(net, ("none", {}))
        if not re.match(r"^(BUF|HB|INV|CKINV)", master):
            return master
        net = pins["A"]
    return "none"


# Each gate's register input is the one that comes from a scan flop, and its
# other input carries scan_en
def gate_inputs(bit):
    if bit not in gates:
        sys.exit(f"no gate drives {bit}")
    index, master, name, pins = gates[bit]
    kind = master.split("x")[0]
    if kind not in OPEN_VALUE or set(pins) != {"A", "B", "Y"}:
        sys.exit(f"{bit} is driven by {name} ({master}), not a two-input gate")
    data = [p for p in ("A", "B") if source_master(pins[p]).startswith("SDFH")]
    if len(data) != 1:
        sys.exit(f"{name} in front of {bit} has {len(data)} inputs from a scan flop")
    enable = "B" if data[0] == "A" else "A"
    return index, kind, data[0], enable, pins


def set_pin(index, pin_name, net):
    statements[index] = re.sub(rf"\.{pin_name}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin_name}({net})",
                               statements[index], count=1)


index, kind, data, enable, pins = gate_inputs(UNGATED)
set_pin(index, enable, OPEN_VALUE[kind])

index, kind, data, enable, pins = gate_inputs(SWAPPED[0])
set_pin(index, data, gate_inputs(SWAPPED[1])[4][gate_inputs(SWAPPED[1])[2]])

# A NOR or OR gate closes on scan_en itself, an AND or NAND gate on its inverse
late_nets = {"NOR2": "word_fault_enable_late", "OR2": "word_fault_enable_late",
             "AND2": "word_fault_enable_late_n", "NAND2": "word_fault_enable_late_n"}
for bit in LATE:
    index, kind, data, enable, pins = gate_inputs(bit)
    set_pin(index, enable, late_nets[kind])

text = ";".join(statements)
first_wire = text.index("\n wire ")
text = (text[:first_wire] + "\n wire word_fault_enable_late;\n wire word_fault_enable_late_n;"
        + text[first_wire:])
end = text.rindex("endmodule")
cells = (" DFFHQNx1_ASAP7_75t_L word_fault_late (.CLK(tx_clk), .D(scan_en), .QN(word_fault_enable_late_n));\n"
         " INVx2_ASAP7_75t_L word_fault_late_inverter (.A(word_fault_enable_late_n), .Y(word_fault_enable_late));\n")
open(target, "w").write(text[:end] + cells + text[end:])
print(f"word faults: {UNGATED} not gated, {SWAPPED[0]} from {SWAPPED[1]}'s register, "
      f"{LATE[0]} to [131] one cycle late")
