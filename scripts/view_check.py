#!/usr/bin/env python3
"""Compare a tile's timing view with the tile's own timing at its inputs.

view_check.tcl writes each data input's worst setup and hold constraint, with
the SDC's derates and at nominal delays. The view must give the nominal figure
of every input, clock, check and edge within the tolerance, and hold an arc
for each and no other. The gap between the derated figure and the view is how
far the view reads the tile optimistically when it is timed at the top, where
the top derates the view's delay arcs but not its constraints; it is printed
for each check, and fails only where it passes the bound given for that check.

Prints one PASS or FAIL line for each item and exits 1 on any FAIL.
"""

import argparse
import csv
import re
import sys

TYPES = {"hold_rising": "hold", "setup_rising": "setup"}


def read_view(path):
    """Constraint arcs of a view as {(pin, clock, check, edge): value in ps}."""
    text = open(path).read()
    arcs = {}
    pins = list(re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\n(?=\s*(timing|\}))", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if not kind or kind.group(1) not in TYPES:
                continue
            if not related:
                raise ValueError(f"{path}: pin {match.group(1)} has a constraint without related_pin")
            for edge in ("rise", "fall"):
                value = re.search(edge + r'_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)', group)
                if not value:
                    raise ValueError(f"{path}: pin {match.group(1)} {kind.group(1)} has no scalar {edge} constraint")
                key = (match.group(1), related.group(1), TYPES[kind.group(1)], edge)
                if key in arcs:
                    raise ValueError(f"{path}: arc {key} given twice")
                arcs[key] = float(value.group(1))
    return arcs


def read_timing(path):
    """{derating: {(port, clock, check, edge): worst value in ps}}."""
    figures = {"derated": {}, "nominal": {}}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no constraints")
    for row in rows:
        key = (row["port"], row["clock"], row["check"], row["edge"])
        table = figures[row["derating"]]
        value = float(row["constraint_ps"])
        table[key] = max(value, table.get(key, value))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="Liberty view of one corner")
    parser.add_argument("--timing", required=True, help="view_check.tcl output of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--hold-optimism-ps", type=float, required=True,
                        help="bound on the derated hold figure less the view's")
    parser.add_argument("--setup-optimism-ps", type=float, required=True,
                        help="bound on the derated setup figure less the view's")
    args = parser.parse_args()

    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {args.corner}/{name:<22} {detail}")

    try:
        view = read_view(args.view)
        timing = read_timing(args.timing)
    except (OSError, ValueError, KeyError) as error:
        item("read", False, str(error))
        return 1

    nominal = timing["nominal"]
    missing = sorted(set(nominal) - set(view))
    extra = sorted(set(view) - set(nominal))
    item("arcs", not missing and not extra,
         f"{len(view)} view arcs, {len(nominal)} timed; {len(missing)} without an arc"
         f"{' (first ' + ' '.join(missing[0]) + ')' if missing else ''}, {len(extra)} untimed"
         f"{' (first ' + ' '.join(extra[0]) + ')' if extra else ''}")

    for check in ("hold", "setup"):
        keys = [key for key in nominal if key[2] == check and key in view]
        if not keys:
            item(f"{check}_nominal", False, "no arc to compare")
            continue
        worst = max(keys, key=lambda key: abs(view[key] - nominal[key]))
        gap = view[worst] - nominal[worst]
        item(f"{check}_nominal", abs(gap) <= args.tolerance_ps,
             f"{len(keys)} arcs, largest gap {gap:+.2f} ps at {' '.join(worst)} "
             f"(view {view[worst]:.2f}, nominal {nominal[worst]:.2f}, at most {args.tolerance_ps} ps)")

        derated = timing["derated"]
        keys = [key for key in keys if key in derated]
        worst = max(keys, key=lambda key: derated[key] - view[key])
        optimism = derated[worst] - view[worst]
        bound = args.hold_optimism_ps if check == "hold" else args.setup_optimism_ps
        item(f"{check}_derate_gap", optimism <= bound,
             f"view under the derated figure by at most {optimism:.2f} ps at {' '.join(worst)} "
             f"(derated {derated[worst]:.2f}, view {view[worst]:.2f}, at most {bound} ps)")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
