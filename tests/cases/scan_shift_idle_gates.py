#!/usr/bin/env python3
# Release 1.2's check of the ECO stand-in, run at that release's commit
"""Stand-in for the release 1.2 ECO on a partition netlist: an AND2 behind each word's driver.

Each gate's other input comes from scan_en, inverted and buffered, so that the
word check's passing path can run before the ECO's layout exists.
Usage: IN.v OUT.v
"""

import re
import sys

GATES_PER_BUFFER = 16
WORD_DRIVER = re.compile(r"\.Y\(\s*(tx_word(\d+)\[(\d+)\])\s*\)")


def gate_words(text, ungated=(), swapped=None, late=()):
    """The netlist with the words gated, less the faults named.

    ungated: word bits left as they are. swapped: word bit to the bit whose
    driver its gate takes. late: word bits whose gates take scan_en through a
    register on tx_clk, one cycle late.
    """
    swapped = swapped or {}
    words = []

    def reroute(match):
        bit, word, index = match.groups()
        if bit in ungated:
            return match.group(0)
        words.append((bit, word, index))
        return f".Y(scan_idle_word{word}_{index})"

    text = WORD_DRIVER.sub(reroute, text)
    if not words:
        sys.exit("no driver of a tx_word port found")

    wires = ["scan_idle_enable_n"]
    cells = [" INVx2_ASAP7_75t_L scan_idle_inverter (.A(scan_en), .Y(scan_idle_enable_n));"]
    if late:
        wires.append("scan_idle_enable_late_n")
        cells.append(" DFFHQNx1_ASAP7_75t_L scan_idle_late (.CLK(tx_clk), .D(scan_en), .QN(scan_idle_enable_late_n));")
    for number, (bit, word, index) in enumerate(words):
        buffer = number // GATES_PER_BUFFER
        if number % GATES_PER_BUFFER == 0:
            wires.append(f"scan_idle_enable_n_{buffer}")
            cells.append(f" BUFx4_ASAP7_75t_L scan_idle_buffer_{buffer} (.A(scan_idle_enable_n), "
                         f".Y(scan_idle_enable_n_{buffer}));")
        wires.append(f"scan_idle_word{word}_{index}")
        source = swapped.get(bit, bit)
        data = "scan_idle_word{}_{}".format(*re.match(r"tx_word(\d+)\[(\d+)\]", source).groups())
        enable = "scan_idle_enable_late_n" if bit in late else f"scan_idle_enable_n_{buffer}"
        cells.append(f" AND2x2_ASAP7_75t_L scan_idle_gate{word}_{index} (.A({data}), .B({enable}), .Y({bit}));")

    # Declarations go ahead of the first wire, cells ahead of endmodule
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "".join(f"\n wire {wire};" for wire in wires) + text[first_wire:]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(cells) + "\n" + text[end:], len(words)


if __name__ == "__main__":
    source, target = sys.argv[1], sys.argv[2]
    text, count = gate_words(open(source).read())
    open(target, "w").write(text)
    print(f"stand-in ECO: {count} word bits gated by scan_en")
