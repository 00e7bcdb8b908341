#!/usr/bin/env python3
# =============================================================================
# handoff_sdc_compare.py : Hand-off SDC against the project's, by port slack
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
FIGURES = ["input_setup", "input_hold", "output_setup", "output_hold", "setup", "hold"]

# Sign-off's items and figures that time the same paths, in ns
SIGNOFF_ITEMS = {"output_setup": "output_setup/{mode}/{corner}", "output_hold": "output_hold/{mode}/{corner}"}
SIGNOFF_FIGURES = {"setup": "setup_slack_{mode}_{corner}_ns", "hold": "hold_slack_{mode}_{corner}_ns"}

# An object that the constraints name and the netlist lacks
UNMATCHED = re.compile(r"^Warning \d+: .* '[^']*' not found\.", re.M)

failures = 0


def item(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")


def slack_text(value):
    return "none" if value is None else f"{value:.3f} ps"


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def run_session(args, corner, sdc, out):
    """One sta session; returns its figures and ports, or the reason it gave none."""
    environment = {"SLACKS_LIBS": " ".join(args.libs[corner]), "SLACKS_NETLIST": args.netlist,
                   "SLACKS_DESIGN": args.design, "SLACKS_SPEF": args.spef[corner],
                   "SLACKS_SDC": str(sdc), "SLACKS_OUT": str(out)}
    log = out.with_suffix(".log")
    out.unlink(missing_ok=True)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(Path(__file__).parent / "port_slacks.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env={**os.environ, **environment}).returncode
    except subprocess.TimeoutExpired:
        return None, f"timed out after {args.timeout} s, see {log}"
    text = log.read_text(errors="replace")
    if status != 0 or not out.is_file():
        return None, f"sta exit {status}, see {log}"
    if unmatched := UNMATCHED.search(text):
        return None, f"{unmatched.group(0)} ({log})"

    figures, ports, chosen, annotation = {}, {}, {}, None
    for line in out.read_text().splitlines():
        words = line.split()
        if words[0] == "reference":
            chosen.setdefault(words[1], []).append(words[2])
        elif words[0] == "parasitics":
            annotation = (int(words[1]), int(words[2]), " ".join(words[3:]))
        elif words[0] == "figure":
            figures[words[1]] = None if words[2] == "none" else float(words[2])
        elif words[0] == "port":
            ports[words[1]] = (words[2], words[3])
    if annotation is None:
        return None, f"no parasitics line in {out}"
    return {"figures": figures, "ports": ports, "annotation": annotation,
            "chosen": {clock: " ".join(sorted(set(pins))) for clock, pins in chosen.items()}}, ""


def port_difference(first, second):
    """Largest difference of two slack texts in ps; INF on both sides is equal."""
    if first == second:
        return 0.0
    if "INF" in (first, second) or "-INF" in (first, second):
        return float("inf")
    return abs(float(first) - float(second))


# -----------------------------------------------------------------------------
# Sign-off's figures
# -----------------------------------------------------------------------------

ITEM_VALUE = re.compile(r"^([-+0-9.eE]+) ns\b")


def signoff_values(path):
    """{name: ns} of every item and figure in a report.json, or None."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        item(False, "signoff_report", f"{path}: {error}")
        return None
    values = {}
    for name, value in report.get("figures", {}).items():
        values[name] = value.get("value") if isinstance(value, dict) else value
    for check in report.get("checks", {}).values():
        for name, value in check.get("figures", {}).items():
            values[name] = value.get("value") if isinstance(value, dict) else value
        for entry in check.get("items", []):
            if match := ITEM_VALUE.match(entry.get("text", "")):
                values[entry["name"]] = float(match.group(1))
    return values


# Each clock's reference pins in an SDC as write_sdc gives them
REFERENCE = re.compile(r"^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]*)\}\]", re.M)


def reference_pins(path):
    pins = {}
    for clock, pin in REFERENCE.findall(Path(path).read_text(errors="replace")):
        pins.setdefault(clock, set()).add(pin)
    return {clock: " ".join(sorted(found)) for clock, found in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off SDC and the project's SDC alike and compare.")
    parser.add_argument("--design", required=True, help="level, the netlist's top module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--handoff", required=True, help="folder of DESIGN_MODE_CORNER.sdc")
    parser.add_argument("--constraints", required=True, help="folder of the project's DESIGN_MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's name and its Liberty files, once for each corner")
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "SPEF"))
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same database")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    args.libs = {words[0]: words[1:] for words in args.libs}
    args.spef = dict(args.spef)
    corners = list(args.libs)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    inputs = [args.netlist] + [args.spef.get(corner, f"(no --spef for {corner})") for corner in corners]
    inputs += [library for libraries in args.libs.values() for library in libraries]
    sessions = {}
    for mode in args.modes:
        project = Path(args.constraints) / f"{args.design}_{mode}.sdc"
        inputs.append(project)
        for corner in corners:
            handoff = Path(args.handoff) / f"{args.design}_{mode}_{corner}.sdc"
            inputs.append(handoff)
            sessions[(mode, corner, "handoff")] = handoff
            sessions[(mode, corner, "project")] = project
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    item(not missing, "inputs", f"{len(missing)} missing, first {missing[0]}" if missing else f"{len(inputs)} files")
    if missing:
        sys.exit(1)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, key[1], sdc, work / f"{args.design}_{'_'.join(key)}.txt")
                   for key, sdc in sessions.items()}
        results = {key: future.result() for key, future in futures.items()}

    signoff = signoff_values(args.signoff_report) if args.signoff_report else None
    compared = 0

    # -------------------------------------------------------------------------
    # Pairs
    # -------------------------------------------------------------------------

    for mode in args.modes:
        for corner in corners:
            label = f"{mode}/{corner}"
            pair = [results[(mode, corner, which)] for which in ("handoff", "project")]
            for (timed, reason), which in zip(pair, ("handoff", "project")):
                if timed is None:
                    item(False, f"session/{label}/{which}", reason)
            if pair[0][0] is None or pair[1][0] is None:
                continue
            handoff, project = pair[0][0], pair[1][0]

            # Both sessions read the same netlist and SPEF
            bare, partial, first = handoff["annotation"]
            item(bare == 0 and partial == 0, f"parasitics/{label}",
                 f"{bare} drivers of loaded nets without parasitics, {partial} partly annotated"
                 + (f", first {first}" if bare else ""))

            # In plain sta the sign-off helper counts a hard block's clock pin
            # among the registers whose mean it takes, so at the top the project
            # session can pick another reference pin than sign-off did. Its figures then measure that
            # choice, and the hand-off file is held to sign-off's figures alone.
            named = reference_pins(sessions[(mode, corner, "handoff")])
            moved = {clock: pins for clock, pins in sorted(project["chosen"].items()) if named.get(clock) != pins}
            for clock, pins in moved.items():
                print(f"NOTE  {f'reference/{label}':<28} {clock}: hand-off {named.get(clock)}, "
                      f"project session {pins}")
            if moved:
                item(signoff is not None, f"project/{label}",
                     "the project session picks other reference pins, so the hand-off file is compared "
                     "with sign-off's figures and reference pins only" + ("" if signoff is not None else
                     ", and no sign-off report was given"))

            for name in FIGURES if not moved else []:
                first, second = handoff["figures"].get(name), project["figures"].get(name)
                if first is None or second is None:
                    item(False, f"{name}/{label}", f"hand-off {slack_text(first)}, project {slack_text(second)}")
                    continue
                difference = first - second
                item(abs(difference) <= TOLERANCE_PS, f"{name}/{label}",
                     f"hand-off {first:.3f} ps, project {second:.3f} ps, difference {difference:+.3f} ps")

            names = sorted(set(handoff["ports"]) | set(project["ports"]))
            apart = []
            for name in names:
                first, second = handoff["ports"].get(name), project["ports"].get(name)
                if first is None or second is None:
                    apart.append((float("inf"), name))
                    continue
                apart.append((max(port_difference(a, b) for a, b in zip(first, second)), name))
            over = sorted((value, name) for value, name in apart if value > TOLERANCE_PS)
            detail = f"{len(names)} ports, {len(over)} differ by more than {TOLERANCE_PS:g} ps"
            if over:
                detail += f", worst {over[-1][1]} ({over[-1][0]:.3f} ps)"
            else:
                detail += f", largest difference {max(value for value, _ in apart):.3f} ps" if apart else ""
            if moved:
                print(f"NOTE  {f'ports/{label}':<28} not compared with the project session: {detail}")
            else:
                item(bool(names) and not over, f"ports/{label}", detail)

            # Sign-off's own figures of the same session, where its report gives them
            if signoff is None:
                continue
            for name, pattern in {**SIGNOFF_ITEMS, **SIGNOFF_FIGURES}.items():
                key = pattern.format(mode=mode, corner=corner)
                if key not in signoff:
                    print(f"NOTE  {f'signoff_{name}/{label}':<28} the report gives no {key}")
                    continue
                compared += 1
                value, ours = signoff[key], handoff["figures"].get(name)
                if ours is None:
                    item(False, f"signoff_{name}/{label}", f"sign-off {1000 * value:.3f} ps ({key}), hand-off none")
                    continue
                difference = ours - 1000 * value
                item(abs(difference) <= TOLERANCE_PS, f"signoff_{name}/{label}",
                     f"hand-off {ours:.3f} ps, sign-off {1000 * value:.3f} ps ({key}), difference {difference:+.3f} ps")

            # The constraints as sign-off's session of this mode and corner read them
            effective = Path(args.signoff_report).parent / "timing" / mode / corner / "effective.sdc"
            if not effective.is_file():
                print(f"NOTE  {f'signoff_reference/{label}':<28} no {effective}")
                continue
            compared += 1
            ours, theirs = reference_pins(sessions[(mode, corner, "handoff")]), reference_pins(effective)
            item(ours == theirs, f"signoff_reference/{label}",
                 "; ".join(f"{clock} hand-off {ours.get(clock)}, sign-off {theirs.get(clock)}"
                           for clock in sorted(set(ours) | set(theirs))))

    if signoff is not None:
        item(compared > 0, "signoff_report", f"{compared} figures of {args.signoff_report} compared")

    print(f"handoff_sdc_compare: {args.design}, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
