#!/usr/bin/env python3
# =============================================================================
# handoff.py : Hand-off folder of both levels with its manifest
# =============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "fast", "typical"]
SPEF_CORNERS = ["SS", "FF", "TT"]
REQUIRED_MODES = ["func", "shift"]
GDS_HEADER = b"\x00\x06\x00\x02"

failures = 0


def item(status, name, detail):
    global failures
    if status == "FAIL":
        failures += 1
    print(f"{status:<4}  {name:<20} {detail}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, count=4096):
    with open(path, "rb") as stream:
        return stream.read(count)


def contains(path, text):
    needle = text.encode()
    with open(path, "rb") as stream:
        tail = b""
        for block in iter(lambda: stream.read(1 << 20), b""):
            if needle in tail + block:
                return True
            tail = block[-len(needle):]
    return False


# A file of the wrong kind or of another cell fails as a broken input
def signature_error(path, kind, cell):
    if kind == "gds":
        return None if head(path, 4) == GDS_HEADER else "no GDSII header record"
    if kind == "lef":
        return None if contains(path, f"MACRO {cell}") else f"no MACRO {cell}"
    if kind.startswith("lib_"):
        library = f"{cell}_{kind[4:]}"
        return None if contains(path, f"library ({library})") else f"no library ({library})"
    if kind == "netlist":
        return None if contains(path, f"module {cell}") else f"no module {cell}"
    if kind == "spef":
        return None if head(path, 5) == b"*SPEF" else "no *SPEF header"
    if kind == "sdc":
        text = Path(path).read_text(errors="replace")
        if not re.search(rf"^current_design {cell}$", text, re.M):
            return f"no current_design {cell}"
        if re.search(r"^\s*(source|proc)\b", text, re.M):
            return "sources a file or defines a proc, which integration cannot follow"
    return None


class Collection:
    def __init__(self, staging):
        self.staging = staging
        self.entries = []
        self.notes = []

    def add(self, name, source, target, kind=None, cell=None):
        source = Path(source)
        if not source.is_file():
            item("FAIL", name, f"missing input {source}")
            return False
        if source.stat().st_size == 0:
            item("FAIL", name, f"empty input {source}")
            return False
        if kind:
            error = signature_error(source, kind, cell)
            if error:
                item("FAIL", name, f"{source}: {error}")
                return False
        destination = self.staging / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        entry = {"file": str(target), "role": name, "source": str(source),
                 "bytes": destination.stat().st_size, "sha256": sha256(destination)}
        self.entries.append(entry)
        item("PASS", name, f"{source} -> {target}")
        return True


# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A sign-off parasitics folder counts only if the report.json beside it
# names the same database, since signoff empties and rewrites it per run.
def signoff_database_matches(folder, database_sha):
    report = folder.parent / "report.json"
    if not report.is_file():
        return None, f"{report} is missing"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except ValueError as error:
        return None, f"{report}: {error}"
    databases = {path: sha for path, sha in inputs.items() if path.endswith(".odb")}
    if not databases:
        return None, f"{report} names no database"
    return database_sha in databases.values(), ", ".join(databases)


def collect_spef(collection, level, sources, results):
    name = f"{level}_spef"
    database = Path(results) / "6_final.odb"
    if not database.is_file():
        item("FAIL", name, f"missing input {database}")
        return
    database_sha = sha256(database)

    for source in map(Path, sources):
        if source.is_dir():
            matches, detail = signoff_database_matches(source, database_sha)
            if matches is None:
                item("FAIL", name, detail)
                return
            if not matches:
                note = f"{source} is from another database ({detail}), next source taken"
                item("NOTE", name, note)
                collection.notes.append(f"{name}: {note}")
                continue
            for corner in SPEF_CORNERS:
                collection.add(f"{level}_spef_{corner}", source / f"{corner}.spef",
                               Path(level) / f"{level}_{corner}.spef", "spef", level)
            return
        if source.is_file():
            if source.resolve().parent != database.resolve().parent:
                item("FAIL", name, f"{source} does not lie beside {database}")
                return
            collection.add(name, source, Path(level) / f"{level}.spef", "spef", level)
            return
        item("FAIL", name, f"missing input {source}")
        return
    item("FAIL", name, f"no parasitics of {database} among {' '.join(map(str, sources))}")


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The stand-alone SDC of each mode and corner (scripts/handoff_sdc.tcl). Its
# reference pins are registers of one database, so it must be newer than that.
def collect_sdc(collection, level, folder, results):
    database = Path(results) / "6_final.odb"
    for mode in REQUIRED_MODES:
        for corner in SPEF_CORNERS:
            name = f"{level}_sdc_{mode}_{corner}"
            source = Path(folder) / f"{level}_{mode}_{corner}.sdc"
            if source.is_file() and database.is_file() and source.stat().st_mtime < database.stat().st_mtime:
                item("FAIL", name, f"{source} is older than {database}; write it again (make handoff-sdc)")
                continue
            collection.add(name, source, Path(level) / "constraints" / source.name, "sdc", level)


# -----------------------------------------------------------------------------
# Tile views
# -----------------------------------------------------------------------------

# Views written before the hold ECO do not describe the GDS that is handed
# off. A run may still take them, but only with a reason in the manifest.
def check_view_age(collection, views, database, reason):
    if not database.is_file():
        return
    older = [path for path in views if path.is_file() and path.stat().st_mtime < database.stat().st_mtime]
    if not older:
        return
    names = " ".join(path.name for path in older)
    if reason:
        note = f"{names} older than {database}, taken because: {reason}"
        item("NOTE", "tile_views", note)
        collection.notes.append(f"tile_views: {note}")
    else:
        item("FAIL", "tile_views", f"{names} older than {database}; rebuild the views or give --stale-views")


def git_state(root):
    def git(*arguments):
        return subprocess.run(["git", "--no-optional-locks", "-C", str(root), *arguments],
                              capture_output=True, text=True, check=True).stdout
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    except (OSError, subprocess.CalledProcessError) as error:
        item("FAIL", "git", f"cannot read the commit of {root}: {error}")
        return None, None, []
    return commit, bool(changed), changed


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off folder of the tile and the top.")
    parser.add_argument("--run", required=True, help="run name recorded in the manifest")
    parser.add_argument("--out", required=True, help="hand-off folder, replaced when every input is found")
    parser.add_argument("--tile-results", required=True, help="tile results after its hold ECO")
    parser.add_argument("--tile-views", required=True, help="tile LEF and Liberty views")
    parser.add_argument("--tile-spef", nargs="+", required=True,
                        help="sign-off parasitics folder or 6_final.spef, first match wins")
    parser.add_argument("--top-results", required=True, help="top results after its last ECO round")
    parser.add_argument("--top-spef", nargs="+", required=True,
                        help="sign-off parasitics folder or 6_final.spef, first match wins")
    parser.add_argument("--sdc", required=True, help="folder of the hand-off SDC files by mode and corner")
    parser.add_argument("--grid", nargs="+", required=True, help="grid scripts and the bump feed points")
    parser.add_argument("--stale-views", default="", help="reason to take tile views older than its database")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    if not args.run.strip():
        item("FAIL", "run", "the run name is empty")
    out = Path(args.out)
    staging = out.with_name(out.name + ".partial")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)
    collection = Collection(staging)

    # Tile
    tile_results = Path(args.tile_results)
    tile_views = Path(args.tile_views)
    collection.add("tile_gds", tile_results / "6_final.gds", "rqu_tile/rqu_tile.gds", "gds")
    collection.add("tile_lef", tile_views / "rqu_tile.lef", "rqu_tile/rqu_tile.lef", "lef", "rqu_tile")
    for corner in CORNERS:
        collection.add(f"tile_lib_{corner}", tile_views / f"rqu_tile_{corner}.lib",
                       f"rqu_tile/rqu_tile_{corner}.lib", f"lib_{corner}", "rqu_tile")
    check_view_age(collection, [tile_views / "rqu_tile.lef"] +
                   [tile_views / f"rqu_tile_{corner}.lib" for corner in CORNERS],
                   tile_results / "6_final.odb", args.stale_views)
    collection.add("tile_netlist", tile_results / "6_final.v", "rqu_tile/rqu_tile.v", "netlist", "rqu_tile")
    collect_spef(collection, "rqu_tile", args.tile_spef, tile_results)
    collect_sdc(collection, "rqu_tile", args.sdc, tile_results)

    # Top
    top_results = Path(args.top_results)
    collection.add("top_gds", top_results / "6_final.gds", "rqu_top/rqu_top.gds", "gds")
    collection.add("top_netlist", top_results / "6_final.v", "rqu_top/rqu_top.v", "netlist", "rqu_top")
    collect_spef(collection, "rqu_top", args.top_spef, top_results)
    collect_sdc(collection, "rqu_top", args.sdc, top_results)

    # Grid scripts keep their paths, so that their own source lines resolve
    for path in map(Path, args.grid):
        target = path.resolve().relative_to(root) if path.resolve().is_relative_to(root) else Path(path.name)
        collection.add("grid", path, Path("grid") / target)

    commit, dirty, changed = git_state(root)

    if failures:
        shutil.rmtree(staging)
        print(f"handoff: {failures} inputs failed, {out} left as it was")
        sys.exit(1)

    manifest = {
        "run": args.run,
        "commit": commit,
        "dirty": dirty,
        "changed_files": changed,
        "collected_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "notes": collection.notes,
        "files": collection.entries,
    }
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

    if out.exists():
        shutil.rmtree(out)
    os.replace(staging, out)
    state = "dirty" if dirty else "clean"
    print(f"handoff: {len(collection.entries)} files in {out}, run {args.run}, commit {commit} ({state})")


if __name__ == "__main__":
    main()
