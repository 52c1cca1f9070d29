#!/usr/bin/env python3
"""Compare the timer correlation probe's reports of the layout tool and sta.

Reads the files that scripts/timer_correlation.tcl wrote, one for each timer
and corner, and prints: the budgets' mean clock arrival and reference
register, the reference's early and late arrival, the clock arrival that
each timer takes for the SerDes words' output hold and setup and for the
pause masks' input hold, the slacks, and the probe register's clock path
stage by stage. Figures only: it judges nothing. Exit 2 when a file is
missing or a report can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL = re.compile(r"\((\S+) \^\) r ([-\d.]+):([-\d.]+)")


class ProbeError(Exception):
    pass


def read_probe(path):
    text = Path(path).read_text()
    head, *parts = re.split(r"^=== (.*)$", text, flags=re.MULTILINE)
    fields = {}
    arrivals = {}
    for line in head.splitlines():
        key, _, value = line.partition(" ")
        if key == "arrival":
            pin, _, report = value.partition(" ")
            match = ARRIVAL.search(report)
            if not match:
                raise ProbeError(f"{path}: no rising arrival at {pin}")
            arrivals[pin] = (float(match.group(2)), float(match.group(3)))
        elif key:
            fields[key] = value
    for key in ("tool", "corner", "mode", "mean", "reference", "probe"):
        if key not in fields:
            raise ProbeError(f"{path}: no {key} line")
    sections = dict(zip(parts[0::2], parts[1::2]))
    for name in ("clock path of the probe register", "min path to tx_word0", "max path to tx_word0",
                 "min path from pause_mask", "max path from pause_mask"):
        if name not in sections:
            raise ProbeError(f"{path}: no section '{name}'")
    return fields, arrivals, sections


def clock_stages(section, probe):
    rows = []
    body = section[section.index("Fanout"):] if "Fanout" in section else ""
    for line in body.splitlines():
        match = STAGE.match(line)
        if match:
            rows.append((match.group(7), match.group(2) or "", float(match.group(3)), float(match.group(4)),
                         float(match.group(5))))
            if match.group(7) == probe:
                return rows
    raise ProbeError(f"the clock path does not reach {probe}")


def path_figures(section):
    """Slack, and the clock arrival at the register on the other side of the port."""
    slack = None
    for line in section.splitlines():
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        raise ProbeError("a path report without a slack")
    required = section[section.index("data arrival time"):]
    clock = None
    for line in required.splitlines():
        match = STAGE.match(line)
        if match and match.group(7).endswith("/CLK"):
            clock = float(match.group(5))
        if "data required time" in line:
            break
    return slack, clock


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("probes", nargs="+", help="files of the probe, any order")
    args = parser.parse_args()
    try:
        probes = {}
        for path in args.probes:
            fields, arrivals, sections = read_probe(path)
            probes[(fields["corner"], fields["tool"])] = (fields, arrivals, sections)
        corners = sorted({corner for corner, _ in probes}, key=["SS", "TT", "FF"].index)
        tools = [tool for tool in ("layout", "layout-aligned", "sta") if any(key[1] == tool for key in probes)]
        if "sta" not in tools or "layout" not in tools:
            raise ProbeError("need the probe of both the layout tool and sta")
        print(f"Budgets' reference, SerDes words and pause masks in {probes[(corners[0], 'sta')][0]['mode']} mode (ps)")
        print(f"{'corner':<7}{'timer':<16}{'mean':>9}  {'reference early:late':>22}  {'out hold clk':>12}"
              f"{'out hold':>10}{'out setup':>11}{'in hold':>9}  reference register")
        for corner in corners:
            for tool in tools:
                if (corner, tool) not in probes:
                    raise ProbeError(f"no probe of {tool} at {corner}")
                fields, arrivals, sections = probes[(corner, tool)]
                early, late = arrivals[fields["reference"]]
                hold, hold_clock = path_figures(sections["min path to tx_word0"])
                setup, _ = path_figures(sections["max path to tx_word0"])
                input_hold, _ = path_figures(sections["min path from pause_mask"])
                print(f"{corner:<7}{tool:<16}{float(fields['mean']):>9.1f}  {early:>10.1f}:{late:<11.1f}"
                      f"{hold_clock if hold_clock is not None else float('nan'):>12.1f}{hold:>10.1f}{setup:>11.1f}"
                      f"{input_hold:>9.1f}  {fields['reference']}")
        print()
        for corner in corners:
            layout = probes[(corner, "layout")]
            sta = probes[(corner, "sta")]
            probe = sta[0]["probe"]
            if layout[0]["probe"] != probe:
                raise ProbeError(f"{corner}: the two timers probed different registers; set REFERENCE")
            first = clock_stages(layout[2]["clock path of the probe register"], probe)
            second = clock_stages(sta[2]["clock path of the probe register"], probe)
            if [row[0] for row in first] != [row[0] for row in second]:
                raise ProbeError(f"{corner}: the two clock paths pass different pins")
            print(f"Clock path of {probe} at {corner}, launch (late) side: layout tool / sta")
            print(f"  {'pin':<44}{'load fF':>16}{'slew ps':>18}{'delay ps':>18}{'arrival ps':>20}")
            for a, b in zip(first, second):
                load = f"{a[1] or '-'}/{b[1] or '-'}"
                print(f"  {a[0]:<44}{load:>16}{a[2]:>9.3f}/{b[2]:<8.3f}{a[3]:>9.3f}/{b[3]:<8.3f}{a[4]:>10.3f}/{b[4]:<9.3f}")
            worst = max(abs(a[3] - b[3]) for a, b in zip(first[2:], second[2:]))
            print(f"  largest stage delay difference after the port's first stage: {worst:.3f} ps;"
                  f" arrival {first[-1][4]:.3f} / {second[-1][4]:.3f} ps")
            print()
    except (ProbeError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR timer correlation could not be read: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
