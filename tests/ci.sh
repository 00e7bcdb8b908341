#!/usr/bin/env bash
# =============================================================================
# ci.sh : Test command of every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log=build/ci/${name}.log
  local start=$SECONDS
  echo "---- ${name}"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 30 "$log"
  fi
}

# Expect a command to fail, for checks seen failing on bad input
step_fails() {
  local name=$1
  shift
  step "$name" bash -c '! "$@"' _ "$@"
}

mkdir -p build/ci

# Reference model
step model /usr/bin/python3 -m pytest -q -p no:cacheprovider model/

# Sequencer across the tile count wrap
step sequencer_wrap bash tests/unit/run.sh

# Control outputs known after reset, four-state
step fourstate bash tests/fourstate/run.sh

# Function at both levels
step bench_tile signoff run signoff/rqu_tile.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_bench_tile
step bench_top  signoff run signoff/rqu_top.toml  --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_bench_top

# Tile flow through global placement, with its stop checks
step tile_flow make tile-ci

# Strap track count on its hand-written cases and the placed tile
step strap_tracks env TILE_ODB=build/rqu_tile/flow/results/asap7/rqu_tile/base/3_3_place_gp.odb \
  TESTS_OUT=build/ci/strap_tracks bash tests/scripts/run.sh grid

# Stand-alone hand-off SDC and the hand-off folder on their hand-written cases
step handoff_sdc env TESTS_OUT=build/ci/handoff_sdc bash tests/scripts/run.sh handoff_sdc handoff

# Top through global placement against early tile views, with its early checks
step top_flow make top-ci

echo
echo "ci: ${passed} passed, ${failed} failed"
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
