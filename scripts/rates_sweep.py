#!/usr/bin/env python3
"""Runs test=rates for a range of seeds and prints each multicast entry's
spread and the figure that the specification's rule gives it.

The figure is the slowest link's lowest fraction over the seeds, less that
lowest's distance below the seeds' mean, rounded down to the next 0.01, so
that a new draw may fall as far again below the lowest seen; it is 1 where
no seed had a link below line rate. Any ERROR line other than a rate below
its stated figure fails the sweep.
"""
import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENTRIES = [(n, f) for n in (1, 2, 4, 8) for f in (1, 2, 3, 4)]
PERIOD_NS = "%g" % json.load(open(os.path.join(ROOT, "designs", "els.json")))["clocks"][0]["period_ns"]

LINK_LINE = re.compile(r"^RATE link (\d): (\d+) data words in (\d+) tx cycles, (\d+) per mille, backlog at least (-?\d+) cells$")
STATED_ERROR = re.compile(r"\[multicast\] multicast to \d links of \d fragments ran at \d+ per mille on its slowest link, below the stated \d+$")
ENTRY_LINE = re.compile(r"^RATE multicast to (\d) links, (\d) fragments: lowest link (\d+) per mille, stated (\d+), bank bound (\d+)$")


def parse(path):
    """Returns {(n, f): (slowest, mean, smallest backlog)} from one run's log."""
    result = {}
    links = []
    backlogs = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("RATE "):
                continue
            match = LINK_LINE.match(line)
            if match:
                words, cycles = int(match.group(2)), int(match.group(3))
                if cycles <= 0:
                    raise ValueError("%s: no tx cycles in: %s" % (path, line))
                links.append(words / cycles)
                backlogs.append(int(match.group(5)))
                continue
            match = ENTRY_LINE.match(line)
            if match:
                if len(links) != 8:
                    raise ValueError("%s: %d link lines before: %s" % (path, len(links), line))
                key = (int(match.group(1)), int(match.group(2)))
                result[key] = (min(links), sum(links) / 8.0, min(backlogs))
                links = []
                backlogs = []
                continue
            if line.startswith(("RATE one-fragment", "RATE multicast, 1 to 4", "RATE multicast to")):
                if line.startswith("RATE multicast to"):
                    raise ValueError("%s: unparsed line: %s" % (path, line))
                links = []
                backlogs = []
                continue
            raise ValueError("%s: unparsed line: %s" % (path, line))
    missing = [entry for entry in ENTRIES if entry not in result]
    if missing:
        raise ValueError("%s: entries missing: %s" % (path, missing))
    return result


def run_seed(binary, folder, seed):
    log = os.path.join(folder, "seed_%d.log" % seed)
    with open(log, "w") as out:
        status = subprocess.run([binary, "+test=rates", "+seed=%d" % seed, "+period_ns=" + PERIOD_NS],
                                stdout=out, stderr=subprocess.STDOUT, timeout=900).returncode
    return seed, status, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1-256")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rates_sweep"))
    parser.add_argument("--logs")
    args = parser.parse_args()
    first, last = (int(value) for value in args.seeds.split("-"))
    seeds = list(range(first, last + 1))

    if args.logs:
        folder = args.logs
        logs = {seed: os.path.join(folder, "seed_%d.log" % seed) for seed in seeds}
    else:
        folder = args.out
        build = subprocess.run([os.path.join(ROOT, "scripts", "run_bench.sh"), "-o", folder, "rates", "+seed=1"],
                               cwd=ROOT)
        binary = os.path.join(folder, "obj", "bench")
        if not os.access(binary, os.X_OK):
            print("rates_sweep: the bench did not build", file=sys.stderr)
            return 1
        if build.returncode != 0:
            print("rates_sweep: note: seed 1 failed a stated figure (the sweep reads its figures all the same)")
        logs = {}
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for seed, status, log in pool.map(lambda s: run_seed(binary, folder, s), seeds):
                logs[seed] = log

    table = {entry: [] for entry in ENTRIES}
    other_errors = []
    for seed in seeds:
        log = logs[seed]
        if not os.path.exists(log):
            print("rates_sweep: missing log %s" % log, file=sys.stderr)
            return 1
        text = open(log).read()
        if "TEST rates" not in text or not re.search(r"^BENCH (PASS|FAIL)", text, re.M):
            print("rates_sweep: seed %d did not finish (%s)" % (seed, log), file=sys.stderr)
            return 1
        try:
            figures = parse(log)
        except ValueError as error:
            print("rates_sweep: %s" % error, file=sys.stderr)
            return 1
        for entry in ENTRIES:
            table[entry].append(figures[entry])
        for line in text.splitlines():
            if line.startswith("ERROR") and not STATED_ERROR.search(line):
                other_errors.append("seed %d: %s" % (seed, line))

    print("seeds %d to %d, %d runs; figure: slowest link's lowest less its distance below the mean, rounded down"
          % (first, last, len(seeds)))
    print("%-6s %-6s %8s %8s %8s %8s %8s %8s %8s" % ("dest", "frags", "slow_lo", "slow_avg", "slow_sd", "mean_lo",
                                                    "mean_hi", "backlog", "figure"))
    for entry in ENTRIES:
        slowest = [value[0] for value in table[entry]]
        means = [value[1] for value in table[entry]]
        average = sum(slowest) / len(slowest)
        spread = math.sqrt(sum((value - average) ** 2 for value in slowest) / max(1, len(slowest) - 1))
        backlog = min(value[2] for value in table[entry])
        if min(slowest) >= 1.0:
            figure = 1.0
        else:
            figure = math.floor((2 * min(slowest) - average) * 100 + 1e-9) / 100
        print("%-6d %-6d %8.3f %8.3f %8.4f %8.3f %8.3f %8d %8.2f" % (entry[0], entry[1], min(slowest), average, spread,
                                                                  min(means), max(means), backlog, figure))
    if other_errors:
        print("%d errors other than a stated rate:" % len(other_errors))
        for line in other_errors:
            print("  " + line)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
