#!/usr/bin/env python3
"""Writes the rates sweep's fault case: two made-up runs of test=rates in the
bench's RATE line format, into the folder given as the only argument.

seed_1.log is complete. Link L of the entry of N destinations and F
fragments sends 2000 + 100 N + 10 F + L words in 5000 tx cycles, so the
slowest link of the entry (2, 2) runs at 0.444. seed_2.log is the same run
without link 5's line of that entry, and seed_3.log the same run with a
round-robin error of the bench: the sweep must refuse both.
"""
import os
import sys


def lines(skip=None, error=False):
    out = ["TEST rates, seed 1, core_clk 1.1760 ns, tx_clk 1.20458/1.20479/1.20465/1.20482 ns"]
    if error:
        out.append("ERROR t=100.000 ns cycle 85 [round robin] link 5 picked class 5 (sure 110000, possible 110000), "
                   "which no round-robin state allows")
    for n in (1, 2, 4, 8):
        for f in (1, 2, 3, 4):
            lowest = None
            for link in range(8):
                words = 2000 + 100 * n + 10 * f + link
                permille = 1000 * words // 5000
                lowest = permille if lowest is None else min(lowest, permille)
                if (n, f, link) != skip:
                    out.append("RATE link %d: %d data words in 5000 tx cycles, %d per mille, backlog at least 47 cells"
                               % (link, words, permille))
            out.append("RATE multicast to %d links, %d fragments: lowest link %d per mille, stated 400, bank bound 500"
                       % (n, f, lowest))
    out.append("BENCH PASS")
    return "\n".join(out) + "\n"


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "seed_1.log"), "w") as handle:
    handle.write(lines())
with open(os.path.join(folder, "seed_2.log"), "w") as handle:
    handle.write(lines(skip=(2, 2, 5)))
with open(os.path.join(folder, "seed_3.log"), "w") as handle:
    handle.write(lines(error=True))
