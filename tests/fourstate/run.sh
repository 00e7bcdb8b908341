#!/usr/bin/env bash
# =============================================================================
# run.sh : Four-state reset simulations of tile and top
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

out=${1:-build/fourstate}
mkdir -p "$out"
failures=()

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FOURSTATE FAIL: $tool not found"
    exit 1
  fi
done

# Compile and run one level, extra iverilog options after the run name
simulate() {
  local level=$1
  local run=$2
  shift 2
  local files
  rm -f "$out/$run.vvp" "$out/$run.log" "$out/$run.compile.log"
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
          "designs/rqu_${level}.json") || return 1

  # shellcheck disable=SC2086
  iverilog -g2012 -o "$out/$run.vvp" -s "fourstate_${level}_tb" "$@" $files \
    tests/unit/icg_model.sv tests/fourstate/kit_cells.sv "tests/fourstate/${level}_tb.sv" \
    >"$out/$run.compile.log" 2>&1 || return 1

  timeout 300 vvp -n "$out/$run.vvp" >"$out/$run.log" 2>&1
}

report() {
  local result=$1
  local run=$2
  local detail=$3
  echo "$result $run: $detail"
  grep -h "^samples:" "$out/$run.log" 2>/dev/null | sed 's/^/  /'
  if [[ $result == FAIL ]]; then
    failures+=("$run")
    if [[ -s $out/$run.log ]]; then
      tail -n 12 "$out/$run.log" | sed 's/^/  /'
    else
      grep -v "sorry: constant selects" "$out/$run.compile.log" 2>/dev/null | tail -n 12 | sed 's/^/  /'
    fi
  fi
}

# Clean RTL: no control output unknown after reset
expect_known() {
  local level=$1
  if simulate "$level" "$level" &&
     grep -qx "FOURSTATE PASS $level" "$out/$level.log" &&
     ! grep -q "ERROR" "$out/$level.log"; then
    report PASS "$level" "no control output unknown"
  else
    report FAIL "$level" "see $out/$level.log"
  fi
}

# Planted fault: the run must fail on the named output
expect_unknown() {
  local level=$1
  local output=$2
  local run=${level}_fault
  if simulate "$level" "$run" -DFAULT &&
     grep -qx "FOURSTATE FAIL $level" "$out/$run.log" &&
     grep -q "^UNKNOWN $output " "$out/$run.log"; then
    report PASS "$run" "unknown $output found, as planted"
  else
    report FAIL "$run" "planted fault on $output not found, see $out/$run.log"
  fi
}

expect_known tile
expect_known top

expect_unknown tile el_valid
expect_unknown top drn_credit

if ((${#failures[@]} > 0)); then
  echo "FOURSTATE FAIL: ${failures[*]}"
  exit 1
fi
echo "FOURSTATE PASS: tile and top clean, both planted faults found"
