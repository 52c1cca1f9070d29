#!/usr/bin/env python3
# Release 1.2's check of the ECO stand-in, run at that release's commit
"""Faults for the word check, on the stand-in ECO of scan_shift_idle_gates.py.

tx_word1[7] keeps no gate, so it shows its register in shift. The gate of
tx_word0[3] takes tx_word0[4]'s driver, so the word leaves from the wrong
register. The gates of tx_word0[100] to [131] take scan_en through a register
on tx_clk, so they open and close one cycle late.
Usage: IN.v OUT.v
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_idle_gates import gate_words  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
late = [f"tx_word0[{index}]" for index in range(100, 132)]
text, count = gate_words(open(source).read(), ungated=["tx_word1[7]"], swapped={"tx_word0[3]": "tx_word0[4]"},
                         late=late)
open(target, "w").write(text)
print(f"stand-in ECO with faults: {count} word bits gated, tx_word1[7] not, tx_word0[3] from tx_word0[4], "
      f"tx_word0[100] to [131] one cycle late")
