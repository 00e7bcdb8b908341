#!/usr/bin/env bash
# =============================================================================
# ci.sh : Test command of every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Run one step, log it and leave its verdict in build/ci/NAME.status
step() {
  local name=$1
  shift
  local log=build/ci/${name}.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS ${name} ($((SECONDS - start)) s)" | tee build/ci/${name}.status
  else
    echo "FAIL ${name} ($((SECONDS - start)) s)" | tee build/ci/${name}.status
    tail -n 30 "$log" | sed "s/^/${name}: /"
  fi
}

rm -rf build/ci
mkdir -p build/ci

# -----------------------------------------------------------------------------
# Flow lane: eight threads
# -----------------------------------------------------------------------------

# Tile flow through global placement with its stop checks, the strap track
# count on the placed tile, then the top through global placement against
# early tile views with its early checks
flow_lane() {
  step tile_flow make tile-ci
  step strap_tracks env TILE_ODB=build/rqu_tile/flow/results/asap7/rqu_tile/base/3_3_place_gp.odb \
    TESTS_OUT=build/ci/strap_tracks bash tests/scripts/run.sh grid
  step top_flow make top-ci
}

# -----------------------------------------------------------------------------
# Function lane: four jobs
# -----------------------------------------------------------------------------

function_lane() {
  step model /usr/bin/python3 -m pytest -q -p no:cacheprovider model/
  step sequencer_wrap bash tests/unit/run.sh
  step fourstate bash tests/fourstate/run.sh
  step bench_tile signoff run signoff/rqu_tile.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_bench_tile
  step bench_top signoff run signoff/rqu_top.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_bench_top
  step handoff_sdc env TESTS_OUT=build/ci/handoff_sdc bash tests/scripts/run.sh handoff_sdc handoff
}

flow_lane &
flow_job=$!
function_lane
wait $flow_job

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

echo
cat build/ci/*.status
passed=$(grep -c '^PASS' build/ci/*.status | awk -F: '{ sum += $2 } END { print sum }')
failed=$(grep -l '^FAIL' build/ci/*.status | wc -l)
echo "ci: ${passed} passed, ${failed} failed"
if ((failed > 0 || passed != 9)); then
  echo "failed steps: $(grep -h '^FAIL' build/ci/*.status | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
