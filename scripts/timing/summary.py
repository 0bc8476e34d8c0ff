#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# summary.py  Flat timing figures and verdict of every session
# ------------------------------------------------------------------------------

import os
import sys

COLUMNS = [
    ("mode",            "mode"),
    ("corner",          "corner"),
    ("setup WNS",       "setup_wns"),
    ("setup TNS",       "setup_tns"),
    ("setup fails",     "setup_violations"),
    ("hold WNS",        "hold_wns"),
    ("hold TNS",        "hold_tns"),
    ("hold fails",      "hold_violations"),
    ("unannotated",     "unannotated"),
    ("unconstrained",   "check_setup"),
    ("two clocks",      "multiple_clocks"),
]


def read_summary(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.rstrip("\n").partition("\t")
            figures[key] = value
    return figures


def faults(figures):
    found = []

    for side in ("setup", "hold"):
        worst = figures.get(f"{side}_wns", "none")
        if worst == "none":
            found.append(f"no {side} path timed")
        elif float(worst) < 0:
            found.append(f"{side} {float(worst):.1f} ps at {figures.get(side + '_end')}")

    if int(figures.get("unannotated", "1")) > 0:
        found.append(f"{figures.get('unannotated')} driven nets without parasitics")
    if int(figures.get("check_setup", "1")) > 0:
        found.append(f"{figures.get('check_setup')} unclocked or unconstrained items")

    return found


def cell(figures, key):
    value = figures.get(key, "-")
    if key.endswith(("_wns", "_tns")) and value not in ("-", "none"):
        return f"{float(value):.1f}"
    return value


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        sys.exit("usage: summary.py VIEW_DIR MODE... -- CORNER...")

    split = sys.argv.index("--")
    view_dir = sys.argv[1]
    modes = sys.argv[2:split]
    corners = sys.argv[split + 1:]

    rows = []
    problems = []

    for mode in modes:
        for corner in corners:
            path = os.path.join(view_dir, mode, corner, "summary.tsv")

            # A session that failed or never ran leaves no figures
            if not os.path.exists(path):
                rows.append({"mode": mode, "corner": corner})
                problems.append(f"{mode} {corner}: no figures, see {os.path.dirname(path)}/session.log")
                continue

            figures = read_summary(path)
            rows.append(figures)
            problems += [f"{mode} {corner}: {fault}" for fault in faults(figures)]

    widths = [max(len(title), *(len(cell(row, key)) for row in rows)) for title, key in COLUMNS]
    lines = ["  ".join(title.rjust(width) for (title, _), width in zip(COLUMNS, widths))]
    for row in rows:
        lines.append("  ".join(cell(row, key).rjust(width) for (_, key), width in zip(COLUMNS, widths)))

    verdict = "FLAT TIMING FAIL" if problems else "FLAT TIMING PASS"
    text = "\n".join(lines + [""] + problems + [verdict]) + "\n"

    os.makedirs(view_dir, exist_ok=True)
    with open(os.path.join(view_dir, "summary.txt"), "w") as out:
        out.write(text)
    print(text, end="")

    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
