"""The layout tool's hold-repair messages, read from the flow's stage logs.

The project's hold-repair report (scripts/hold_repair.py) asks how many
cells the partition's lagged hold pass added in a stage. The pass follows
the flow's own 'context latency:' line, and the tool then says either how
many hold buffers it inserted or that no end missed hold, which adds none.
"""

import re
from pathlib import Path

LAG_LINE = "context latency:"
INSERTED = re.compile(r"Inserted (\d+) hold buffers")
NONE_FOUND = re.compile(r"No hold violations found")


def lagged_count(log_path):
    """Cells added by the last lagged pass in the log, or None where the log
    shows no repair message after the lag line."""
    count = None
    after_lag = False
    for line in Path(log_path).read_text().splitlines():
        if line.startswith(LAG_LINE):
            after_lag = True
            count = None
            continue
        if not after_lag or count is not None:
            continue
        match = INSERTED.search(line)
        if match:
            count = int(match.group(1))
        elif NONE_FOUND.search(line):
            count = 0
    return count
