#!/usr/bin/env python3
# =============================================================================
# ir_sum.py : Static IR drop of the levels added per rail
# =============================================================================

import argparse
import json
import re
import sys

# The levels' drops add. The limit is 3% at 1.25 times the workload's
# power, and signoff's ir check runs at the workload's own power.
LIMIT_PCT = 3.0
POWER_SCALE = 1.25

DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most (?P<bar>[-+0-9.eE]+)\), "
                       r"(?P<mv>[-+0-9.eE]+) mV at (?P<where>.+) \((?P<x>[-+0-9.eE]+), (?P<y>[-+0-9.eE]+)\)$")

failures = 0


def item(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")


def read_level(path, rails):
    """Worst drop of each rail from one level's report.json, or None where it cannot be read."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        item("report", False, f"{path}: {error}")
        return None, {}
    name = report.get("name", path)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "ir" in report.get("not_run", []):
        item(f"{name}_ir", False, f"{path} has no ir check")
        return name, {}

    items = {entry.get("name"): entry for entry in check.get("items", [])}
    drops = {}
    for rail in rails:
        entry = items.get(f"drop/{rail}")
        if entry is None:
            item(f"{name}_{rail}", False, f"{path} has no item drop/{rail}")
            continue
        match = DROP_TEXT.match(entry.get("text", ""))
        if entry.get("status") == "error" or not match:
            item(f"{name}_{rail}", False, f"drop/{rail} gives no figure: {entry.get('text', '')!r}")
            continue
        drops[rail] = {key: match.group(key) for key in ("where", "x", "y")}
        for key in ("pct", "bar", "mv"):
            drops[rail][key] = float(match.group(key))
        print(f"      {name:<10} {rail:<4} {drops[rail]['pct']:8.4f} % {drops[rail]['mv']:8.3f} mV"
              f"  (level share {drops[rail]['bar']:g} %)  at {drops[rail]['where']}"
              f" ({drops[rail]['x']}, {drops[rail]['y']}) um")
    return name, drops


def main():
    parser = argparse.ArgumentParser(description="Add the worst static IR drop of each level per rail.")
    parser.add_argument("reports", nargs="+", help="report.json of each level's signoff run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--scale", type=float, default=POWER_SCALE)
    args = parser.parse_args()

    levels = [read_level(path, args.rails) for path in args.reports]
    names = [name for name, _ in levels]
    limit_own = args.limit_pct / args.scale

    # Static drop is linear in the load current, so it scales with power
    for rail in args.rails:
        found = [drops[rail] for _, drops in levels if rail in drops]
        if len(found) != len(levels):
            item(f"sum_{rail}", False, f"{len(levels) - len(found)} of {len(levels)} levels give no drop on {rail}")
            continue
        total_pct = sum(drop["pct"] for drop in found)
        total_mv = sum(drop["mv"] for drop in found)
        item(f"sum_{rail}", total_pct <= limit_own,
             f"{' + '.join(names)}: {total_pct:.4f} % ({total_mv:.3f} mV) at 1.0x power, at most {limit_own:.2f} %; "
             f"{total_pct * args.scale:.4f} % at {args.scale:g}x, at most {args.limit_pct:g} %")

    if failures:
        print(f"ir_sum: {failures} items failed")
        sys.exit(1)
    print("ir_sum: every rail within the limit")


if __name__ == "__main__":
    main()
