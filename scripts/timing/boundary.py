#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# boundary.py  Partition boundary slack, views against flat
# ------------------------------------------------------------------------------

import os
import sys

LIMIT = 10.0


def read_boundary(path):
    figures = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["group", "side", "slack", "start", "end"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line {line.rstrip()}")
            group, side, slack, start, end = fields
            figures[(group, side)] = (slack, start, end)
    return figures


def number(slack):
    return None if slack == "none" else float(slack)


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        sys.exit("usage: boundary.py VIEWS_DIR STRIP_DIR MODE... -- CORNER...")

    split = sys.argv.index("--")
    views_dir, strip_dir = sys.argv[1:3]
    modes = sys.argv[3:split]
    corners = sys.argv[split + 1:]

    lines = [f"{'mode':8} {'corner':6} {'group':12} {'side':5} {'views':>8} {'flat':>8} {'diff':>7}"]
    problems = []

    for mode in modes:
        for corner in corners:
            tables = []
            for folder in (views_dir, strip_dir):
                path = os.path.join(folder, mode, corner, "boundary.tsv")
                if not os.path.exists(path):
                    problems.append(f"{mode} {corner}: no boundary figures in {os.path.dirname(path)}")
                    break
                tables.append(read_boundary(path))
            if len(tables) < 2:
                continue

            views, strip = tables
            if set(views) != set(strip):
                problems.append(f"{mode} {corner}: the two sessions report different groups")

            # Setup binds at the slow corner and hold at the fast one
            side = "setup" if corner == "SS" else "hold"
            for group, kind in sorted(key for key in views if key[1] == side):
                view_slack = number(views[(group, kind)][0])
                flat_slack = number(strip.get((group, kind), ("none",))[0])
                if view_slack is None and flat_slack is None:
                    lines.append(f"{mode:8} {corner:6} {group:12} {kind:5} {'none':>8} {'none':>8} {'-':>7}")
                    continue
                if view_slack is None or flat_slack is None:
                    problems.append(f"{mode} {corner} {group} {kind}: timed on one side only")
                    continue
                difference = view_slack - flat_slack
                lines.append(f"{mode:8} {corner:6} {group:12} {kind:5} {view_slack:8.1f} {flat_slack:8.1f} {difference:7.1f}")
                if abs(difference) > LIMIT:
                    problems.append(f"{mode} {corner} {group} {kind}: views {view_slack:.1f} ps, "
                                    f"flat {flat_slack:.1f} ps")

    verdict = "BOUNDARY FAIL" if problems else f"BOUNDARY PASS: views within {LIMIT:.0f} ps of flat"
    text = "\n".join(lines + [""] + problems + [verdict]) + "\n"
    with open(os.path.join(views_dir, "boundary.txt"), "w") as out:
        out.write(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
