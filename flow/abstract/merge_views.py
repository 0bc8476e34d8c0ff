#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_views.py  Partition timing view of both ring clockings
# ------------------------------------------------------------------------------

# The partition's view of one corner is written twice: in the mission
# clocking, where the ring registers run on the ring_clk pin, and in the test
# clocking, where they run on the core_clk pin. This script adds to the
# mission view every timing arc of the test view whose related clock pin has
# no arc on that pin in the mission view, with the table templates that those
# arcs use, and writes the result as the corner's view. The mission view's
# own arcs are kept as they are.
#
# usage: merge_views.py MISSION.lib TEST.lib OUT.lib

import re
import sys
from collections import Counter

pin_start      = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
timing_start   = re.compile(r'\btiming\s*\(\s*\)\s*\{')
template_start = re.compile(r'\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{')
related        = re.compile(r'\brelated_pin\s*:\s*"?([^";\s]+)"?\s*;')
template_use   = re.compile(r'\(\s*(template_\w+)\s*\)')


def fail(message):
    print(f"merge_views: {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    i = start
    while depth:
        if i >= len(text):
            fail("unbalanced braces")
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
        i += 1
    return i


def groups(text, pattern):
    """Name, start, body start and end of each group that pattern opens."""
    found = []
    for match in pattern.finditer(text):
        name = match.group(1) if match.groups() else None
        found.append((name, match.start(), match.end(), group_end(text, match.end())))
    return found


def pin_arcs(text):
    """Per pin: its group's span and its timing groups' related pin and text."""
    pins = {}
    for name, start, body, end in groups(text, pin_start):
        arcs = []
        for _, t_start, t_body, t_end in groups(text[body:end], timing_start):
            arc = text[body + t_start:body + t_end]
            match = related.search(arc)
            arcs.append((match.group(1) if match else None, arc))
        if name in pins:
            fail(f"pin {name} appears twice")
        pins[name] = (start, end, arcs)
    return pins


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_views.py MISSION.lib TEST.lib OUT.lib")
    mission_path, test_path, out_path = sys.argv[1:]
    mission = open(mission_path).read()
    test    = open(test_path).read()

    mission_pins = pin_arcs(mission)
    test_pins    = pin_arcs(test)
    if not mission_pins or not test_pins:
        fail("no pins read")
    if set(mission_pins) != set(test_pins):
        fail("the two views have different pins")

    # Arcs of the test view from a clock pin that the mission view has no arc
    # from on the same pin
    added = {}
    counts = Counter()
    for name, (_, _, arcs) in test_pins.items():
        mission_related = {rel for rel, _ in mission_pins[name][2]}
        new = [(rel, arc) for rel, arc in arcs if rel is not None and rel not in mission_related]
        if new:
            added[name] = new
            for rel, _ in new:
                counts[(re.sub(r"\[\d+\]", "[*]", name), rel)] += 1
    if not added:
        fail("the test view adds no arc")

    # Templates of the added arcs, renamed apart from the mission view's
    templates = {name: test[start:end] for name, start, _, end in groups(test, template_start)}
    used = sorted({t for arcs in added.values() for _, arc in arcs for t in template_use.findall(arc)})
    renamed = {}
    for name in used:
        if name not in templates:
            fail(f"template {name} is not in the test view")
        renamed[name] = f"test_{name}"
    template_text = "".join(
        "  " + re.sub(r"\(\s*" + name + r"\s*\)", f"({renamed[name]})", templates[name], count=1) + "\n"
        for name in used)

    def rename(arc):
        return template_use.sub(lambda m: f"({renamed[m.group(1)]})", arc)

    # Insert the arcs before each pin group's closing brace, from the end of
    # the file so that earlier offsets hold
    out = mission
    for name in sorted(added, key=lambda n: mission_pins[n][1], reverse=True):
        end = mission_pins[name][1] - 1
        insert = "".join("      " + rename(arc) + "\n" for _, arc in added[name])
        out = out[:end] + insert + "    " + out[end:]

    # The templates go after the mission view's last one
    mission_templates = groups(out, template_start)
    if not mission_templates:
        fail("the mission view has no table template")
    last = mission_templates[-1][3]
    out = out[:last] + "\n" + template_text + out[last:]

    with open(out_path, "w") as target:
        target.write(out)

    for (pin, rel), count in sorted(counts.items()):
        print(f"merge_views: {pin} from {rel}: {count} arcs added")
    print(f"merge_views: {sum(counts.values())} arcs on {len(added)} pins added, {len(used)} templates")


if __name__ == "__main__":
    main()
