#!/usr/bin/env python3
"""Flat timing against the top's own timing at every tile pin.

The top's flow and sign-off time the tiles through their views, flat timing
through their cells. For each tile pin, both sessions write the worst setup
and hold slack of the paths through it in the functional mode at one corner
(scripts/flat_timing.tcl and scripts/boundary_views.tcl):

    reference CLOCK PIN              the register the port budgets count from
    PIN DIRECTION SETUP HOLD         slacks in ps, or 'none' where untimed

A pin fails where the views read its slack better than flat timing does by
more than the top's repair margin for that check (flow/fei_top/eco_margins.tcl):
the top's repair keeps that margin over what the views show, so a larger
optimism can leave a miss that only flat timing sees. The two sessions must
also have chosen the same reference register for each clock, cover the same
pins, and time the same pins.

usage: boundary_agreement.py FLAT_FILE VIEWS_FILE MARGINS_TCL
Prints a table by port and exits 1 on any failure, or on a file it cannot read.
"""
import collections
import re
import sys


class Unreadable(Exception):
    pass


def read_slacks(path):
    references = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "reference" and len(words) == 3:
                references[words[1]] = words[2]
                continue
            if len(words) != 4 or words[1] not in ("input", "output"):
                raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'")
            values = []
            for word in words[2:]:
                if word == "none":
                    values.append(None)
                else:
                    try:
                        values.append(float(word))
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: '{word}' is not a slack") from None
            if words[0] in pins:
                raise Unreadable(f"{path}:{number}: {words[0]} appears twice")
            pins[words[0]] = (words[1], values[0], values[1])
    if not pins:
        raise Unreadable(f"{path}: no pins")
    if not references:
        raise Unreadable(f"{path}: no reference register")
    return references, pins


def read_margins(path):
    margins = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+eco_(setup|hold)_margin\s+([0-9.]+)\s*$", line)
            if found:
                margins[found.group(1)] = float(found.group(2))
    for check in ("setup", "hold"):
        if check not in margins:
            raise Unreadable(f"{path}: no eco_{check}_margin")
    return margins


def group_of(pin):
    name = pin.split("/", 1)[-1]
    return re.sub(r"\[\d+\]", "", name)


def compare(flat_path, views_path, margins_path):
    flat_refs, flat = read_slacks(flat_path)
    view_refs, views = read_slacks(views_path)
    margins = read_margins(margins_path)
    faults = []
    for clock in sorted(set(flat_refs) | set(view_refs)):
        if flat_refs.get(clock) != view_refs.get(clock):
            faults.append(f"{clock}: flat timing counts budgets from {flat_refs.get(clock)}, "
                          f"the views' timing from {view_refs.get(clock)}")
    only_flat = sorted(set(flat) - set(views))
    only_views = sorted(set(views) - set(flat))
    for name, where in ((only_flat, "flat timing"), (only_views, "the views' timing")):
        if name:
            faults.append(f"{len(name)} pins only in {where}: {', '.join(name[:5])}")
    rows = collections.defaultdict(lambda: {"setup": [], "hold": []})
    compared = 0
    for pin in sorted(set(flat) & set(views)):
        direction, *flat_slacks = flat[pin]
        view_direction, *view_slacks = views[pin]
        if direction != view_direction:
            faults.append(f"{pin} is an {direction} in flat timing and an {view_direction} in the views'")
            continue
        for check, flat_slack, view_slack in zip(("setup", "hold"), flat_slacks, view_slacks):
            if flat_slack is None and view_slack is None:
                continue
            if flat_slack is None or view_slack is None:
                faults.append(f"{pin} {check}: timed only in "
                              f"{'the views' if flat_slack is None else 'flat timing'}")
                continue
            compared += 1
            gap = view_slack - flat_slack
            rows[f"{group_of(pin)} {direction}"][check].append((gap, flat_slack, view_slack, pin))
            if gap > margins[check]:
                faults.append(f"{pin} {check}: the views read {view_slack:.1f} ps, flat timing "
                              f"{flat_slack:.1f} ps, {gap:.1f} ps better (margin {margins[check]:.0f} ps)")
    if not compared:
        faults.append("no pin is timed in both")
    lines = [f"{'port':28s} {'check':5s} {'pins':>5s} {'views - flat (ps)':>18s} {'worst flat (views)':>19s}  at"]
    for name in sorted(rows):
        for check in ("setup", "hold"):
            entries = rows[name][check]
            if not entries:
                continue
            gaps = [entry[0] for entry in entries]
            worst = min(entries, key=lambda entry: entry[1])
            lines.append(f"{name:28s} {check:5s} {len(entries):5d} {min(gaps):8.1f} to {max(gaps):6.1f} "
                         f"{worst[1]:9.1f} ({worst[2]:.1f})  {worst[3]}")
    return lines, faults, compared, flat_refs


def main(argv):
    if len(argv) != 4:
        print("usage: boundary_agreement.py FLAT_FILE VIEWS_FILE MARGINS_TCL", file=sys.stderr)
        return 2
    try:
        lines, faults, compared, references = compare(*argv[1:])
    except (OSError, Unreadable) as error:
        print(f"boundary agreement: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    for clock, pin in sorted(references.items()):
        print(f"boundary agreement: {clock} budgets count from {pin} in both")
    for fault in faults[:40]:
        print(f"boundary agreement: FAIL {fault}")
    if len(faults) > 40:
        print(f"boundary agreement: FAIL ... and {len(faults) - 40} more")
    print(f"boundary agreement: {compared} pin checks compared, {len(faults)} failures")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
