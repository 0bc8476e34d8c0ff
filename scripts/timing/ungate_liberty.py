#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ungate_liberty.py  Liberty copy with unconditional clock gate arcs
# ------------------------------------------------------------------------------

# The kit's integrated clock gates give their rising CLK to GCLK arc only as
# the default of two conditional arcs. With test_mode held at 1 by case
# analysis the condition on SE is true, the timer drops the default arc and
# every register behind a gate is left unclocked in shift and capture. This
# copy removes the conditions inside the ICG cells, so each arc always counts
# and the worst of them is timed.

import re
import sys

cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)")
condition  = re.compile(r"^\s*(when|sdf_cond)\s*:")


def ungate(source, target):
    in_gate = False
    dropped = 0

    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            match = cell_start.match(line)
            if match:
                in_gate = match.group(1).startswith("ICG")

            if in_gate and condition.match(line):
                dropped += 1
                continue

            out.write(line)

    return dropped


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ungate_liberty.py SOURCE.lib TARGET.lib")

    dropped = ungate(sys.argv[1], sys.argv[2])

    # A library without gates here means the wrong file was given
    if dropped == 0:
        sys.exit(f"ungate_liberty: no clock gate conditions in {sys.argv[1]}")

    print(f"ungate_liberty: {dropped} conditions dropped from {sys.argv[1]}")
