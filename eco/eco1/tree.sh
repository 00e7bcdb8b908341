#!/usr/bin/env bash
# =============================================================================
# tree.sh : Patched copy of the project tree for ECO 1
# =============================================================================
set -euo pipefail

if (($# != 1)); then
  echo "usage: bash eco/eco1/tree.sh DEST" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd -P)
mkdir -p "$1"
dest=$(cd "$1" && pwd -P)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run a step quietly, and show its output only when it fails
quiet() {
  if ! "$@" >"$log" 2>&1; then
    cat "$log"
    echo "tree.sh: failed: $*" >&2
    exit 1
  fi
}

# The copy is emptied first, so it must not hold the project itself
case "$root/" in
  "$dest"/*)
    echo "tree.sh: $dest contains the project root $root" >&2
    exit 1
    ;;
esac

# Project files, build folder kept
# The owner of a fresh clone may differ from the user, and with an empty HOME
# only the command line can mark the clone as safe.
git_root=(git -c "safe.directory=$root" -C "$root")
files=$("${git_root[@]}" ls-files -z --cached --others --exclude-standard | tr -cd '\0' | wc -c)
echo "tree.sh: copy $files files to $dest"
find "$dest" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
"${git_root[@]}" ls-files -z --cached --others --exclude-standard \
  | tar -C "$root" --null -T - -cf - | tar -C "$dest" -xf -

# Patch, refusing fuzz and rejects
echo "tree.sh: apply eco/eco1/eco1.patch"
quiet patch -d "$dest" -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  -i "$root/eco/eco1/eco1.patch"

# Model unit tests
cd "$dest"
quiet /usr/bin/python3 -m pytest -q -p no:cacheprovider model/
echo "tree.sh: model unit tests, $(grep -E '[0-9]+ passed' "$log" | tail -n 1)"

# Vectors from the patched model
echo "tree.sh: regenerate tests/cases from the patched model"
quiet /usr/bin/python3 tests/cases/gen_vectors.py
echo "tree.sh: done"
