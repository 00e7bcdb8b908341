#!/usr/bin/env python3
# =============================================================================
# stage_times.py : Wall time and peak memory of each flow stage of a build
# =============================================================================
"""Print each level's stages in the order they ended, with their wall time and
the peak memory of their ORFS steps.

A stage's wall time is the time from the end of the stage built before it
(or from --start, for the first one, or from the last --restart before its
end) to the date of its stamp
(build/LEVEL/stamps/STAGE.done). Only a build in which make ran the stages
one after another, with nothing else between them, gives true stage times:
the script cannot tell otherwise. The peak memory is the largest 'Peak
memory' line of the stage's ORFS step logs, or for the ECO's own script the
router's largest 'peak' figure; the views and the flat check print neither
and are not in it. Every listed log must exist and have its
line, or the script stops with an error.
"""

import argparse
import datetime
import pathlib
import re
import sys

# The ORFS logs that each stage writes, by level, from the rules of each level
STAGE_LOGS = {
    "synth": ["base/1_1_yosys_canonicalize.log", "base/1_2_yosys.log"],
    "floorplan": ["base/1_synth.log", "base/2_1_floorplan.log", "base/2_2_floorplan_macro.log",
                  "base/2_3_floorplan_tapcell.log", "base/2_4_floorplan_pdn.log"],
    "gplace": ["base/3_1_place_gp_skip_io.log", "base/3_2_place_iop.log", "base/3_3_place_gp.log"],
    "place": ["base/3_4_place_resized.log", "base/3_5_place_dp.log"],
    "cts": ["base/4_1_cts.log"],
    "grt": ["base/5_1_grt.log"],
    "route": ["base/5_2_route.log", "base/5_3_fillcell.log"],
    "final": ["base/6_1_fill.log", "base/6_1_merge.log", "base/6_report.log"],
    "eco": ["eco/6_eco_hold*.log", "eco/6_1_merge.log", "eco/6_report.log"],
}

PEAK = re.compile(r"Peak memory: (\d+)KB")
# Scripts run through the 'run' target have only the router's own lines
ROUTER_PEAK = re.compile(r"peak = ([0-9.]+) \(MB\)")


def peak_memory(logs: pathlib.Path, stage: str) -> str:
    """The largest peak memory of a stage's step logs, in GB."""
    peaks = []
    # The top's ECO loop writes one log a round
    paths = []
    for name in STAGE_LOGS.get(stage, []):
        found = sorted(logs.glob(name))
        if not found:
            sys.exit(f"stage_times: no log {logs / name}")
        paths += found
    for path in paths:
        text = path.read_text(errors="replace")
        found = PEAK.findall(text)
        routed = ROUTER_PEAK.findall(text)
        if found:
            peaks.append(int(found[-1]))
        elif routed:
            peaks.append(max(float(value) for value in routed) * 1024)
        elif "FLW-0965" not in text:
            # A round that found nothing to change ends before any peak line
            sys.exit(f"stage_times: no peak memory line in {path}")
    if not peaks:
        return "not logged"
    return f"{max(peaks) / 1024 / 1024:.1f} GB"


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--start", required=True,
                        help="start of the first stage, ISO 8601 in UTC (2026-12-23T06:23:42Z)")
    parser.add_argument("--restart", nargs="*", default=[],
                        help="times at which make was started again, ISO 8601 in UTC: a stage "
                             "that ended after one starts no earlier than it")
    parser.add_argument("--levels", nargs="+", default=["rqu_tile", "rqu_top"])
    args = parser.parse_args()

    def utc(text: str) -> datetime.datetime:
        return datetime.datetime.fromisoformat(text.replace("Z", "+00:00"))

    start = utc(args.start)
    restarts = sorted(utc(text) for text in args.restart)
    stages = []
    for level in args.levels:
        stamps = pathlib.Path(args.build) / level / "stamps"
        done = sorted(stamps.glob("*.done"))
        if not done:
            sys.exit(f"stage_times: no stamps in {stamps}")
        for path in done:
            end = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
            stages.append((end, level, path.stem))
    stages.sort()

    print(f"{'Level':10} {'Stage':10} {'Ended (UTC)':20} {'Wall time':>10}  Peak memory")
    total_stages = 0.0
    previous = start
    for end, level, stage in stages:
        if end < previous:
            sys.exit(f"stage_times: {level} {stage} ended before {previous.isoformat()}")
        begin = max([previous] + [time for time in restarts if time < end])
        minutes = (end - begin).total_seconds() / 60
        logs = pathlib.Path(args.build) / level / "flow" / "logs" / "asap7" / level
        print(f"{level:10} {stage:10} {end.strftime('%Y-%m-%dT%H:%M:%SZ'):20} {minutes:8.1f} min  "
              f"{peak_memory(logs, stage)}")
        total_stages += minutes
        previous = end
    total = (previous - start).total_seconds() / 60
    print(f"{'stages':10} {'':10} {'':20} {total_stages:8.1f} min")
    print(f"{'all':10} {'':10} {'':20} {total:8.1f} min from the start to the last stamp")


if __name__ == "__main__":
    main()
