#!/usr/bin/env python3
"""Hold-repair report of one level, split by consumer.

Exit 1 when the share misses its limit, 2 when the report could not be made.
"""

import argparse
import re
import sys
from pathlib import Path

# The layout tool's messages in the stage logs are read in tools/
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import repair_log  # noqa: E402

SHARE_LIMIT = 8.0
# Release target (release notes of 1.1): no group of hold cells whose median
# slack at its sizing corner is above this, since such cells pad more than
# any path through them needs
MEDIAN_TARGET_PS = 60.0
MODE_ORDER = ["func", "shift", "shift_lag"]
MODE_NAMES = {"func": "func", "shift": "shift", "shift_lag": "shift+lag"}
TIE_PS = 0.5


class ReportError(Exception):
    pass


def read_cells(path):
    cells = {}
    cell_area = None
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, master, area = line.split("\t")
        if name == "standard_cells":
            cell_area = float(area)
        else:
            cells[name] = (master, float(area))
    if cell_area is None or not cells:
        raise ReportError(f"{path} holds no standard-cell area or no hold cell")
    return cell_area, cells


def read_session(path):
    paths = {}
    lag = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# lag "):
            lag = line[6:]
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            raise ReportError(f"{path} line {number} not understood: {line}")
        cell, slack, start, start_kind, start_domain, end, end_kind, end_domain = fields
        if slack == "none":
            paths[cell] = None
            continue
        paths[cell] = {
            "slack": float(slack), "start": start, "start_kind": start_kind,
            "start_domain": start_domain, "end": end, "end_kind": end_kind,
            "end_domain": end_domain,
        }
    return paths, lag


# Provenance
# Hold repair names its cells hold<N> with N rising through a session. A
# stage's new cells are those its layout has and the previous stage's lacks,
# and the lagged pass is the last in the stage, so its cells are the last
# ones by N. How many it added is taken from the stage log, the count that
# follows the flow's "context latency" line (none where the pass found no end
# missing hold).
def hold_names(def_path):
    names = set()
    pattern = re.compile(r"^\s*-\s+(hold\d+)\s")
    with open(def_path) as layout:
        for line in layout:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


def lagged_count(log_path):
    count = repair_log.lagged_count(log_path)
    if count is None:
        raise ReportError(f"{log_path} shows no hold repair after a context latency line")
    return count


def lagged_cells(stage_dir, stages, final_cells):
    stage_dir = Path(stage_dir)
    before = hold_names(stage_dir / f"{stages[0]}.def")
    lagged = {}
    for stage in stages[1:]:
        after = hold_names(stage_dir / f"{stage}.def")
        new = sorted(after - before, key=lambda name: int(name[4:]))
        count = lagged_count(stage_dir / f"{stage}.log")
        if count > len(new):
            raise ReportError(f"{stage}: the log counts {count} lagged cells, the layout has {len(new)} new ones")
        for name in new[len(new) - count:]:
            lagged[name] = stage
        before = after
    if before != set(final_cells):
        raise ReportError(f"the hold cells of {stage_dir}/{stages[-1]}.def are not those of the signed layout")
    return lagged


# Consumers, in order of precedence
CONSUMERS = [
    ("sram", "SRAM inputs"),
    ("lag", "shift, clock lag"),
    ("scan", "scan shift"),
    ("port", "input ports"),
]


def lag_port(lag):
    """The clock pin that the lag line makes later, as in 'shift_clk at core_clk 40 ps'."""
    match = re.fullmatch(r"\S+ at (\S+) -?[0-9.]+ ps", lag)
    if not match:
        raise ReportError(f"lag line not understood: {lag}")
    return match.group(1)


def consumer(path, lag_path, lagged, later=None):
    """later: the clock pin that the lag delays. Paths from a register of
    another clock into a register of that one lose hold with the lag."""
    if path is None:
        return "untimed"
    if path["end_kind"] == "sram":
        return "sram"
    if lagged:
        return "lag"
    lag_check = lag_path if lag_path is not None else path
    if (later is not None and lag_check["start_kind"] == "register"
            and lag_check["start_domain"] not in ("-", later) and not lag_check["start_domain"].startswith(later)
            and lag_check["end_domain"].startswith(later)):
        return "lag"
    if path["end_kind"] == "scan" or path["start"].startswith("scan_in"):
        return "scan"
    if path["start_kind"] == "port":
        return "port"
    domain = path["end_domain"] if path["end_domain"] != "-" else path["start_domain"]
    return f"clock:{domain}" if domain != "-" else "other"


def binding(sessions, cell):
    """The worst path through the cell, with the modes that bind within the
    tie margin and the corner of the least slack."""
    found = []
    for mode in MODE_ORDER:
        for corner in ("SS", "FF"):
            path = sessions.get((mode, corner), {}).get(cell)
            if path is not None:
                found.append((path["slack"], MODE_ORDER.index(mode), mode, corner, path))
    if not found:
        return None
    found.sort(key=lambda item: (item[0], item[1]))
    least = found[0][0]
    modes = []
    for slack, _, mode, _, _ in found:
        if slack <= least + TIE_PS and mode not in modes:
            modes.append(mode)
    modes.sort(key=MODE_ORDER.index)
    _, _, _, corner, path = found[0]
    return "/".join(MODE_NAMES[mode] for mode in modes), corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run the layout comes from")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--session", action="append", default=[], metavar="MODE_CORNER=FILE")
    parser.add_argument("--stage-dir")
    parser.add_argument("--stages", default="place,cts,route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        cell_area, cells = read_cells(args.cells)
        sessions = {}
        lags = set()
        for item in args.session:
            name, _, path = item.partition("=")
            mode, _, corner = name.rpartition("_")
            if mode not in MODE_ORDER or corner not in ("SS", "FF"):
                raise ReportError(f"session {name} is not MODE_CORNER")
            sessions[(mode, corner)], lag = read_session(path)
            if (mode == "shift_lag") != (lag is not None):
                raise ReportError(f"session {name} does not match its lag line")
            if lag:
                lags.add(lag)
            missing = set(cells) - set(sessions[(mode, corner)])
            if missing:
                raise ReportError(f"session {name} lacks {len(missing)} hold cells, {sorted(missing)[0]} first")
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                if (mode, corner) not in sessions:
                    raise ReportError(f"no session for {mode} {corner}")
        has_lag = bool(lags)
        if has_lag and (len(lags) > 1 or not all(("shift_lag", corner) in sessions for corner in ("SS", "FF"))):
            raise ReportError("the lagged sessions need both corners and one lag")

        lagged = {}
        later = lag_port(next(iter(lags))) if has_lag else None
        if has_lag:
            if not args.stage_dir:
                raise ReportError("a level with a lag needs --stage-dir for the provenance of its cells")
            lagged = lagged_cells(args.stage_dir, args.stages.split(","), cells)

        rows = {}
        details = []
        lag_reasons = {}
        for cell in sorted(cells, key=lambda name: (len(name), name)):
            master, area = cells[cell]
            bound = binding(sessions, cell)
            path = bound[2] if bound else None
            lag_path = None
            if has_lag:
                lag_path = min((sessions[("shift_lag", corner)][cell] for corner in ("SS", "FF")
                                if sessions[("shift_lag", corner)][cell] is not None),
                               key=lambda found: found["slack"], default=None)
            kind = consumer(path, lag_path, cell in lagged, later)
            if kind == "lag":
                by_path = lag_path is not None and consumer(lag_path, None, False, later) == "lag"
                lag_reasons[(cell in lagged, by_path)] = lag_reasons.get((cell in lagged, by_path), 0) + 1
            row = rows.setdefault(kind, {"cells": 0, "area": 0.0, "SS": 0.0, "FF": 0.0, "modes": {}, "slacks": []})
            row["cells"] += 1
            row["area"] += area
            if bound:
                mode, corner, _ = bound
                row[corner] += area
                row["modes"][mode] = row["modes"].get(mode, 0.0) + area
                row["slacks"].append(path["slack"])
                details.append([cell, master, f"{area:.4f}", kind, mode, corner,
                                f"{path['slack']:.1f}", lagged.get(cell, "-"), path["start"], path["end"]])
            else:
                details.append([cell, master, f"{area:.4f}", kind, "-", "-", "-", lagged.get(cell, "-"), "-", "-"])
    except (ReportError, OSError, ValueError) as error:
        print(f"ERROR hold-repair report could not be made: {error}")
        return 2

    hold_area = sum(area for _, area in cells.values())
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share <= SHARE_LIMIT else "FAIL"

    labels = dict(CONSUMERS)
    if later is not None:
        labels["lag"] = f"shift, {later} lag"
    clocks = sorted(kind for kind in rows if kind.startswith("clock:"))
    order = [kind for kind, _ in CONSUMERS] + clocks + ["other", "untimed"]
    labels.update({kind: f"{kind[6:]} functional" for kind in clocks})
    labels.update({"other": "other", "untimed": "no hold path"})

    lines.append(f"# Hold-repair report of {args.level}, generated by scripts/hold_repair.py; do not edit")
    lines.append(f"run         {args.run}")
    lines.append(f"layout      {args.layout}")
    lines.append("sessions    " + ", ".join(f"{MODE_NAMES[mode]} {corner}" for mode, corner in sorted(
        sessions, key=lambda key: (MODE_ORDER.index(key[0]), key[1]))))
    if has_lag:
        lines.append(f"lag         {lags.pop()} in shift (shift+lag sessions)")
    lines.append(f"cells       {len(cells)} hold cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells")
    lines.append("")
    lines.append(f"{'consumer':<22} {'cells':>6} {'um2':>8} {'share':>7}  {'SS um2':>7} {'FF um2':>7}"
                 f"  {'slack ps':>8}  binding modes (um2)")
    medians = []
    for kind in order:
        if kind not in rows and kind in ("other", "untimed"):
            continue
        row = rows.get(kind, {"cells": 0, "area": 0.0, "SS": 0.0, "FF": 0.0, "modes": {}, "slacks": []})
        modes = ", ".join(f"{mode} {area:.1f}" for mode, area in sorted(row["modes"].items())) or "-"
        slacks = sorted(row["slacks"])
        median = f"{slacks[len(slacks) // 2]:.1f}" if slacks else "-"
        if slacks:
            medians.append((slacks[len(slacks) // 2], labels[kind]))
        lines.append(f"{labels[kind]:<22} {row['cells']:>6} {row['area']:>8.1f} {100 * row['area'] / cell_area:>6.2f}%"
                     f"  {row['SS']:>7.1f} {row['FF']:>7.1f}  {median:>8}  {modes}")
    lines.append(f"{'total':<22} {len(cells):>6} {hold_area:>8.1f} {share:>6.2f}%")
    lines.append("")
    lines.append("SS um2 and FF um2: the cells' area by the corner with the least hold slack through")
    lines.append("them; slack ps: the median of that slack; binding modes: those within 0.5 ps of it.")
    lines.append("Each cell is counted once, by the worst hold path through it.")
    lines.append("Consumers in order of precedence: the path ends at an SRAM pin; the lagged repair")
    lines.append("added the cell, or with the lag its worst path runs from a register of another clock")
    lines.append("into one of the clock that the lag delays; the path ends at a scan input or scan")
    lines.append("output, or starts at a scan input port; it starts at an input port; else the clock")
    lines.append("of its end register (of its start register for an output port).")
    if has_lag:
        by_stage = {}
        for stage in lagged.values():
            by_stage[stage] = by_stage.get(stage, 0) + 1
        lines.append("Cells added by the lagged repair, by stage: " + ", ".join(
            f"{stage} {count}" for stage, count in by_stage.items()))
        lines.append("Lag line by reason: added by the lagged repair only {}, path into the lagged clock only {},"
                     " both {}".format(lag_reasons.get((True, False), 0), lag_reasons.get((False, True), 0),
                                       lag_reasons.get((True, True), 0)))
    lines.append("")
    lines.append(f"{verdict} hold-repair share {args.level}: {share:.2f}%, limit {SHARE_LIMIT:.0f}%")
    worst_median, worst_group = max(medians) if medians else (None, None)
    median_verdict = "PASS" if worst_median is not None and worst_median <= MEDIAN_TARGET_PS else "FAIL"
    lines.append(f"{median_verdict} hold-repair medians {args.level}: " + (
        f"largest median slack {worst_median:.1f} ps ({worst_group})" if worst_median is not None else "no timed group")
        + f", target {MEDIAN_TARGET_PS:.0f} ps")
    lines.append("")
    lines.append("# cell\tmaster\tum2\tconsumer\tmode\tcorner\tslack_ps\tlagged_pass\tstart\tend")
    lines.extend("\t".join(detail) for detail in details)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("# cell"):
            break
        print(line)
    return 1 if "FAIL" in (verdict, median_verdict) else 0


if __name__ == "__main__":
    sys.exit(main())
