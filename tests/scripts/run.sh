#!/usr/bin/env bash
# =============================================================================
# run.sh : Sign-off scripts on good and broken inputs
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

groups=${*:-scan slvt ir floorplan grid handoff_sdc}
out=${TESTS_OUT:-build/h2/tests}
mkdir -p "$out"
# Relative to the checkout, since the flow's runs are given "$PWD/$out"
out=$(realpath --relative-to="$PWD" "$out")
export TMPDIR=/tmp

tile_results=build/rqu_tile/flow/results/asap7/rqu_tile/base
top_results=build/rqu_top/flow/results/asap7/rqu_top/base
tile_odb=${TILE_ODB:-$tile_results/6_final.odb}
top_odb=${TOP_ODB:-$top_results/6_final.odb}
if [[ -z ${TILE_ODB:-} && ! -f $tile_odb ]]; then
  tile_odb=$tile_results/3_place.odb
fi
echo "tile database: $tile_odb"
echo "top database:  $top_odb"

passed=0
failed=0

result() {
  if [[ $1 == pass ]]; then
    passed=$((passed + 1))
    echo "PASS ${2}"
  else
    failed=$((failed + 1))
    echo "FAIL ${2}${3:+: $3}"
  fi
}

# Inputs that a check needs; a missing one fails the check
have() {
  local name=$1
  shift
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      result fail "$name" "not run, $file is missing"
      return 1
    fi
  done
}

expect_pass() {
  local name=$1
  shift
  if "$@" >"$out/$name.log" 2>&1; then
    result pass "$name"
  else
    result fail "$name" "exit $?, see $out/$name.log"
  fi
}

# One item of a run, whatever the others give
expect_item() {
  local name=$1 status=$2 item=$3
  shift 3
  "$@" >"$out/$name.log" 2>&1
  if grep -q "^$status  $item" "$out/$name.log"; then
    result pass "$name"
  else
    result fail "$name" "no $status of $item, see $out/$name.log"
  fi
}

# A broken input must fail, and on the item that it breaks
expect_fail() {
  local name=$1 item=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if ((status != 0)) && grep -q "^FAIL  $item" "$out/$name.log"; then
    result pass "$name"
  else
    result fail "$name" "exit $status, no FAIL of $item, see $out/$name.log"
  fi
}

openroad_run=(openroad -exit -no_init -no_splash -threads 1)

netlist() {
  local name=$1
  if ! NETLIST_ODB=$2 NETLIST_FILE=$3 "${openroad_run[@]}" tests/scripts/write_netlist.tcl >"$3.log" 2>&1; then
    result fail "$name" "not run, no netlist from $2, see $3.log"
    return 1
  fi
}

# =============================================================================
# Scan shift
# =============================================================================

if [[ " $groups " == *" scan "* ]]; then
  tile_scan=(--top rqu_tile --chains 0-2:clk 3:ring_clk --set scan_en=1)
  top_scan=(--top rqu_top --chains 0-35:scan_clk --set scan_en=1 test_mode=1)

  if have scan_tile "$tile_odb" && netlist scan_tile "$tile_odb" "$out/rqu_tile.v"; then
    expect_pass scan_tile \
      python3 scripts/scan_shift.py "${tile_scan[@]}" --netlist "$out/rqu_tile.v" --work "$out/scan_tile"

    sed -f tests/cases/scan_swap_input.sed "$out/rqu_tile.v" >"$out/rqu_tile_swap_input.v"
    expect_fail scan_tile_swap_input chain_1 \
      python3 scripts/scan_shift.py "${tile_scan[@]}" --netlist "$out/rqu_tile_swap_input.v" \
        --work "$out/scan_tile_swap_input"

    sed -f tests/cases/scan_cut_chain.sed "$out/rqu_tile.v" >"$out/rqu_tile_cut_chain.v"
    expect_fail scan_tile_cut_chain chained_flops \
      python3 scripts/scan_shift.py "${tile_scan[@]}" --netlist "$out/rqu_tile_cut_chain.v" \
        --work "$out/scan_tile_cut_chain"
  fi

  if have scan_top "$out/rqu_tile.v" "$top_odb" && netlist scan_top "$top_odb" "$out/rqu_top.v"; then
    expect_pass scan_top \
      python3 scripts/scan_shift.py "${top_scan[@]}" --netlist "$out/rqu_top.v" --netlist "$out/rqu_tile.v" \
        --work "$out/scan_top"

    sed -f tests/cases/scan_swap_input.sed "$out/rqu_top.v" >"$out/rqu_top_swap_input.v"
    expect_fail scan_top_swap_input chain_1 \
      python3 scripts/scan_shift.py "${top_scan[@]}" --netlist "$out/rqu_top_swap_input.v" \
        --netlist "$out/rqu_tile.v" --work "$out/scan_top_swap_input"
  fi
fi

# =============================================================================
# SLVT share
# =============================================================================

if [[ " $groups " == *" slvt "* ]]; then
  SLVT_CASE_OUT=$out/slvt_top_case.odb SLVT_CASE_CELLS=1000 SLVT_CASE_SLVT=300 \
    "${openroad_run[@]}" tests/cases/slvt_top_case.tcl >"$out/slvt_top_case.log" 2>&1

  if have slvt_tile "$tile_odb"; then
    expect_pass slvt_tile env SLVT_DBS="$tile_odb" "${openroad_run[@]}" scripts/slvt_share.tcl

    SLVT_CASE_IN=$tile_odb SLVT_CASE_OUT=$out/slvt_heavy.odb \
      "${openroad_run[@]}" tests/cases/slvt_make_heavy.tcl >"$out/slvt_make_heavy.log" 2>&1
    expect_fail slvt_tile_heavy level_rqu_tile env SLVT_DBS="$out/slvt_heavy.odb" "${openroad_run[@]}" scripts/slvt_share.tcl

    expect_pass slvt_unit_case env SLVT_DBS="$tile_odb $out/slvt_top_case.odb" "${openroad_run[@]}" scripts/slvt_share.tcl
    expect_fail slvt_unit_case_heavy unit_rqu_top \
      env SLVT_DBS="$out/slvt_heavy.odb $out/slvt_top_case.odb" "${openroad_run[@]}" scripts/slvt_share.tcl
  fi
  expect_fail slvt_unit_case_no_tile unit_rqu_top env SLVT_DBS="$out/slvt_top_case.odb" "${openroad_run[@]}" scripts/slvt_share.tcl

  if have slvt_unit "$tile_odb" "$top_odb"; then
    expect_pass slvt_unit env SLVT_DBS="$tile_odb $top_odb" "${openroad_run[@]}" scripts/slvt_share.tcl
  fi
fi

# =============================================================================
# IR sum
# =============================================================================

# The report cases are hand-written in the layout of signoff's report.json
if [[ " $groups " == *" ir "* ]]; then
  expect_pass ir_cases python3 scripts/ir_sum.py tests/cases/ir_tile_report.json tests/cases/ir_top_report.json
  expect_fail ir_cases_over sum_VDD \
    python3 scripts/ir_sum.py tests/cases/ir_tile_report.json tests/cases/ir_top_over_report.json
  expect_fail ir_cases_no_vss rqu_top_VSS \
    python3 scripts/ir_sum.py tests/cases/ir_tile_report.json tests/cases/ir_top_no_vss_report.json

  tile_report=${TILE_REPORT:-build/signoff/rqu_tile/report.json}
  top_report=${TOP_REPORT:-build/signoff/rqu_top/report.json}
  if have ir_levels "$tile_report" "$top_report"; then
    expect_pass ir_levels python3 scripts/ir_sum.py "$tile_report" "$top_report"
  fi
fi

# =============================================================================
# Strap tracks
# =============================================================================

# The DEF case is written by hand; each sed file breaks it in one way
if [[ " $groups " == *" grid "* ]]; then
  lef_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lef
  strap_lefs="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef"
  strap_tracks() {
    STRAP_TRACKS_ARGS="$*" openroad -python -no_splash -exit scripts/strap_tracks.py
  }
  expect_pass strap_tracks_case strap_tracks --lef $strap_lefs --def tests/cases/strap_tracks_case.def
  sed -f tests/cases/strap_tracks_close.sed tests/cases/strap_tracks_case.def >"$out/strap_tracks_close.def"
  expect_fail strap_tracks_close clearance_M5 \
    strap_tracks --lef $strap_lefs --def "$out/strap_tracks_close.def"
  sed -f tests/cases/strap_tracks_no_strap.sed tests/cases/strap_tracks_case.def >"$out/strap_tracks_no_strap.def"
  expect_fail strap_tracks_no_strap tracks_M5 \
    strap_tracks --lef $strap_lefs --def "$out/strap_tracks_no_strap.def"

  if have strap_tracks_tile "$tile_odb"; then
    expect_pass strap_tracks_tile strap_tracks --odb "$tile_odb"
  fi
fi

# =============================================================================
# Floorplan
# =============================================================================

if [[ " $groups " == *" floorplan "* ]]; then
  for gap in 9.024 12.0; do
    FLOORPLAN_CASE_OUT=$out/floorplan_top_gap_$gap.odb FLOORPLAN_CASE_GAP=$gap \
      "${openroad_run[@]}" tests/cases/floorplan_top_case.tcl >"$out/floorplan_top_case_$gap.log" 2>&1
  done
  expect_pass floorplan_top_case env FLOORPLAN_ODB="$out/floorplan_top_gap_9.024.odb" "${openroad_run[@]}" scripts/floorplan_check.tcl
  expect_fail floorplan_top_case_wide channel \
    env FLOORPLAN_ODB="$out/floorplan_top_gap_12.0.odb" "${openroad_run[@]}" scripts/floorplan_check.tcl

  if have floorplan_tile "$tile_results/6_final.odb"; then
    expect_pass floorplan_tile env FLOORPLAN_ODB="$tile_results/6_final.odb" "${openroad_run[@]}" scripts/floorplan_check.tcl
  fi

  if have floorplan_tile_outline "$tile_odb"; then
    expect_item floorplan_tile_outline PASS outline \
      env FLOORPLAN_ODB="$tile_odb" "${openroad_run[@]}" scripts/floorplan_check.tcl

    FLOORPLAN_CASE_IN=$tile_odb FLOORPLAN_CASE_OUT=$out/floorplan_tile_stretched.odb \
      "${openroad_run[@]}" tests/cases/floorplan_tile_stretch.tcl >"$out/floorplan_tile_stretch.log" 2>&1
    expect_fail floorplan_tile_stretched outline \
      env FLOORPLAN_ODB="$out/floorplan_tile_stretched.odb" "${openroad_run[@]}" scripts/floorplan_check.tcl
  fi

  if have floorplan_top "$top_odb"; then
    expect_pass floorplan_top env FLOORPLAN_ODB="$top_odb" "${openroad_run[@]}" scripts/floorplan_check.tcl
  fi

  # Placed databases against their targets, run as top-check and tile-check
  # run them, so that the settings come from each level's config.mk
  targets_check() {
    local level=$1 odb=$2
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
      WORK_HOME="$(realpath -m "$out/orfs_$level")" NUM_CORES=1 "${@:3}" run \
      RUN_SCRIPT="$PWD/flow/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan \
      CHECK_ODB="$(realpath "$odb")" CHECK_TARGETS="$PWD/flow/$level/targets.tcl"
  }

  if have floorplan_tile_targets "$tile_odb"; then
    expect_pass floorplan_tile_targets targets_check rqu_tile "$tile_odb"
    expect_fail floorplan_tile_targets_stretched outline targets_check rqu_tile "$out/floorplan_tile_stretched.odb"
  fi

  top_placed=${TOP_PLACED_ODB:-$top_results/3_place.odb}
  if have floorplan_top_targets "$top_placed"; then
    expect_pass floorplan_top_targets targets_check rqu_top "$top_placed"

    # Each fault on a copy whose stage-1 registers sit beside their pins
    for fault in near:none far_register:stage_one moved_tile:tile_origins mirrored_tile:macro_orient \
                 wide_channel:channels mixed_chain:scan_chains south_write:pin_edge; do
      name=floorplan_top_targets_${fault%%:*}
      item=${fault#*:}
      case_odb=$out/$name.odb
      if ! FLOORPLAN_CASE_IN=$top_placed FLOORPLAN_CASE_OUT=$case_odb FLOORPLAN_CASE_FAULT=${fault%%:*} \
           "${openroad_run[@]}" tests/cases/floorplan_top_fault.tcl >"$out/${name}_case.log" 2>&1; then
        result fail "$name" "not run, no case database, see $out/${name}_case.log"
      elif [[ $item == none ]]; then
        expect_pass "$name" targets_check rqu_top "$case_odb"
      else
        expect_fail "$name" "$item" targets_check rqu_top "$case_odb"
      fi
    done

    # A setting off the targets: signal routing up to M8
    if have floorplan_top_targets_route_m8 "$out/floorplan_top_targets_near.odb"; then
      expect_fail floorplan_top_targets_route_m8 routing_layers \
        targets_check rqu_top "$out/floorplan_top_targets_near.odb" MAX_ROUTING_LAYER=M8
    fi
  fi
fi

# =============================================================================
# Flat timing
# =============================================================================

# The tile's SPEF is swapped for one without nets, which must fail the
# annotation items. A top without a routed database is estimated from its
# placement, which is a trial figure only.
if [[ " $groups " == *" flat "* ]]; then
  flat=$out/flat
  flat_bad=$out/flat_empty_tile
  mkdir -p "$flat" "$flat_bad"
  flat_top_odb=$top_odb
  flat_estimate=0
  if [[ -z ${TOP_ODB:-} && ! -f $flat_top_odb ]]; then
    flat_top_odb=$top_results/4_cts.odb
    flat_estimate=1
  fi
  echo "flat timing top: $flat_top_odb (estimated parasitics: $flat_estimate)"
  orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/rqu_top/config.mk"
        WORK_HOME="$PWD/$out/orfs" NUM_CORES=1 run RUN_SCRIPT="$PWD/flow/scripts/flat_extract.tcl")
  flat_libs() {
    for group in AO INVBUF OA SEQ SIMPLE; do
      for vt in LVT SLVT; do
        ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_$1_nldm_*
      done
    done | tr '\n' ' '
  }
  flat_run=(env FLAT_MODE=func FLAT_SDC=constraints/rqu_top_func.sdc FLAT_TILE_HOLD_PS=${FLAT_TILE_HOLD_PS:-0}
            FLAT_SLOW_LIBS="$(flat_libs SS)" FLAT_FAST_LIBS="$(flat_libs FF)"
            sta -no_splash -threads 1 -exit flow/rqu_top/flat_timing.tcl)

  rm -f "$flat"/rqu_t*.v "$flat"/rqu_t*.spef
  if have flat "$tile_results/6_final.odb" "$flat_top_odb" &&
     "${orfs[@]}" RUN_LOG_NAME_STEM=flat_tile FLAT_ODB="$PWD/$tile_results/6_final.odb" \
       FLAT_NETLIST="$PWD/$flat/rqu_tile.v" FLAT_SPEF="$PWD/$flat/rqu_tile.spef" >"$out/flat_extract_tile.log" 2>&1 &&
     "${orfs[@]}" RUN_LOG_NAME_STEM=flat_top FLAT_ODB="$PWD/$flat_top_odb" FLAT_ESTIMATE=$flat_estimate \
       FLAT_NETLIST="$PWD/$flat/rqu_top.v" FLAT_SPEF="$PWD/$flat/rqu_top.spef" >"$out/flat_extract_top.log" 2>&1 &&
     have flat "$flat/rqu_tile.v" "$flat/rqu_tile.spef" "$flat/rqu_top.v" "$flat/rqu_top.spef"; then
    expect_pass flat_func env FLAT_DIR="$flat" FLAT_REPORT="$flat/func.txt" "${flat_run[@]}"

    cp "$flat/rqu_tile.v" "$flat/rqu_top.v" "$flat/rqu_top.spef" "$flat_bad/"
    cp tests/cases/flat_empty_tile.spef "$flat_bad/rqu_tile.spef"
    expect_fail flat_func_empty_tile_spef parasitics_slow \
      env FLAT_DIR="$flat_bad" FLAT_REPORT="$flat_bad/func.txt" "${flat_run[@]}"
  elif [[ -f $tile_results/6_final.odb && -f $flat_top_odb ]]; then
    result fail flat "extraction failed, see $out/flat_extract_*.log"
  fi
fi

# =============================================================================
# Timing views
# =============================================================================

# The tile's fast view against its own timing, then the same view with the
# pin of scan_in[0] renamed (arcs without timing), with its hold
# constraints 1,000 ps higher (arcs that give another figure) and with them
# negated (a view more optimistic than the derated figure by their double)
if [[ " $groups " == *" views "* ]]; then
  views=build/rqu_tile/views
  tile_final=build/rqu_tile/flow/results/asap7/rqu_tile/eco/6_final.odb
  if have views_fast "$tile_final" "$views/rqu_tile_fast.lib" "$views/rqu_tile_fast.spef"; then
    orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/rqu_tile/config.mk"
          WORK_HOME="$PWD/$out/orfs_views" NUM_CORES=2 run RUN_SCRIPT="$PWD/scripts/view_check.tcl")
    if "${orfs[@]}" RUN_LOG_NAME_STEM=view_check_fast VIEW_CORNER=fast TIMING_MODEL_VIEW=1 \
         VIEW_SDC="$PWD/constraints/rqu_tile_flow.sdc" VIEW_ODB="$PWD/$tile_final" \
         VIEW_SPEF="$PWD/$views/rqu_tile_fast.spef" VIEW_CHECK_OUT="$PWD/$out/views_fast.tsv" \
         >"$out/views_timing.log" 2>&1; then
      view_run=(python3 scripts/view_check.py --timing "$out/views_fast.tsv" --corner FF
                --hold-optimism-ps 20 --setup-optimism-ps 30)
      expect_pass views_fast "${view_run[@]}" --view "$views/rqu_tile_fast.lib"

      sed -f tests/cases/view_rename_pin.sed "$views/rqu_tile_fast.lib" >"$out/view_rename_pin.lib"
      expect_fail views_rename_pin FF/arcs "${view_run[@]}" --view "$out/view_rename_pin.lib"

      sed -f tests/cases/view_raise_constraint.sed "$views/rqu_tile_fast.lib" >"$out/view_raise_constraint.lib"
      expect_fail views_raise_constraint FF/hold_nominal "${view_run[@]}" --view "$out/view_raise_constraint.lib"

      sed -f tests/cases/view_negate_constraint.sed "$views/rqu_tile_fast.lib" >"$out/view_negate_constraint.lib"
      expect_fail views_negate_constraint FF/hold_derate_gap "${view_run[@]}" --view "$out/view_negate_constraint.lib"
    else
      result fail views_fast "no timing, see $out/views_timing.log"
    fi
  fi
fi

# =============================================================================
# Hand-off
# =============================================================================

# Small stand-ins with the headers that the script looks for
if [[ " $groups " == *" handoff "* ]]; then
  cases=$out/handoff_cases
  rm -rf "$cases"
  mkdir -p "$cases/tile" "$cases/views" "$cases/top" "$cases/signoff/parasitics" "$cases/sdc"

  for level in tile top; do
    printf '\x00\x06\x00\x02\x02\x58' >"$cases/$level/6_final.gds"
    printf 'rqu_%s database\n' "$level" >"$cases/$level/6_final.odb"
    printf 'module rqu_%s (clk);\nendmodule\n' "$level" >"$cases/$level/6_final.v"
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "rqu_%s"\n' "$level" >"$cases/$level/6_final.spef"
  done
  printf 'VERSION 5.8 ;\nMACRO rqu_tile\nEND rqu_tile\n' >"$cases/views/rqu_tile.lef"
  for corner in slow fast typical; do
    printf 'library (rqu_tile_%s) {\n}\n' "$corner" >"$cases/views/rqu_tile_$corner.lib"
  done
  for corner in SS FF TT; do
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "rqu_top"\n' >"$cases/signoff/parasitics/$corner.spef"
  done
  printf '{"inputs": {"build/old/6_final.odb": "%s"}}\n' "$(printf 'older database' | sha256sum | cut -d' ' -f1)" \
    >"$cases/signoff/report.json"
  for level in tile top; do
    for mode in func shift; do
      for corner in SS FF TT; do
        printf 'current_design rqu_%s\ncreate_clock -name clk -period 943 [get_ports {clk}]\n' "$level" \
          >"$cases/sdc/rqu_${level}_${mode}_$corner.sdc"
      done
    done
  done

  handoff_run=(python3 scripts/handoff.py --run case --out "$cases/handoff"
               --tile-results "$cases/tile" --tile-views "$cases/views"
               --tile-spef "$cases/tile/6_final.spef"
               --top-results "$cases/top" --sdc "$cases/sdc"
               --grid flow/scripts/grid_plan.tcl flow/rqu_tile/grid.tcl flow/rqu_top/grid.tcl)

  expect_pass handoff_case "${handoff_run[@]}" --top-spef "$cases/signoff/parasitics" "$cases/top/6_final.spef"

  expect_fail handoff_case_parasitics_of_other_database rqu_top_spef \
    "${handoff_run[@]}" --top-spef "$cases/signoff/parasitics"

  touch -d '2000-01-01' "$cases/views/rqu_tile_fast.lib"
  expect_fail handoff_case_stale_views tile_views "${handoff_run[@]}" --top-spef "$cases/top/6_final.spef"
  touch "$cases/views/rqu_tile_fast.lib"

  cp "$cases/sdc/rqu_tile_func_SS.sdc" "$cases/rqu_tile_func_SS.sdc"
  printf 'source /opt/signoff/sdc.tcl\n' >>"$cases/sdc/rqu_tile_func_SS.sdc"
  expect_fail handoff_case_sourced_sdc rqu_tile_sdc_func_SS "${handoff_run[@]}" --top-spef "$cases/top/6_final.spef"
  cp "$cases/rqu_tile_func_SS.sdc" "$cases/sdc/rqu_tile_func_SS.sdc"

  rm "$cases/views/rqu_tile.lef"
  expect_fail handoff_case_missing_lef tile_lef "${handoff_run[@]}" --top-spef "$cases/top/6_final.spef"
fi

# =============================================================================
# Hand-off SDC
# =============================================================================

# The case is a netlist and SPEF written by hand, with every register behind
# a clock gate as in the tile. Its SDC is written and compared as a level's,
# then broken by one budget and by one reference pin, and held to a sign-off
# report whose figure is far off. In shift, the kit's own clock gate arcs
# leave every register unclocked, so no reference pin can be found. A clock
# net without parasitics must stop the writer and the comparison.
if [[ " $groups " == *" handoff_sdc "* ]]; then
  sdc_case=$out/sdc_case
  rm -rf "$sdc_case"
  mkdir -p "$sdc_case/good" "$sdc_case/delay" "$sdc_case/no_reference" "$sdc_case/kit"
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

  make --no-print-directory -f scripts/handoff_sdc.mk HANDOFF_SDC_DIR="$sdc_case" handoff-sdc-liberty \
    >"$sdc_case/liberty.log" 2>&1
  SDC_CASE_OUT=$sdc_case/sdc_case.odb "${openroad_run[@]}" tests/cases/sdc_case_db.tcl >"$sdc_case/db.log" 2>&1

  case_libs() {
    echo $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_$1_nldm_* "${2:-$sdc_case/liberty}"/asap7sc7p5t_SEQ_LVT_$1_nldm_*
  }
  write_case() {
    HANDOFF_ODB=$sdc_case/sdc_case.odb HANDOFF_LIBS="$3" HANDOFF_SPEF=${5:-tests/cases/sdc_case.spef} \
      HANDOFF_SDC=tests/cases/sdc_case_$1.sdc HANDOFF_OUT=$4/sdc_case_$1_$2.sdc \
      "${openroad_run[@]}" scripts/handoff_sdc.tcl
  }
  write_cases() {
    for mode in func shift; do
      for corner in SS FF TT; do
        write_case $mode $corner "$(case_libs $corner)" "$sdc_case/good" || return 1
      done
    done
  }
  case_spef=tests/cases/sdc_case.spef
  compare_case() {
    local corners=()
    for corner in SS FF TT; do
      corners+=(--libs $corner $(case_libs $corner) --spef $corner "$case_spef")
    done
    python3 scripts/handoff_sdc_compare.py --design sdc_case --netlist tests/cases/sdc_case.v --handoff "$1" \
      --constraints tests/cases "${corners[@]}" --work "$1/work" "${@:2}"
  }

  if have sdc_case "$sdc_case/sdc_case.odb" $(case_libs SS) $(case_libs FF) $(case_libs TT); then
    expect_pass sdc_case_write write_cases
    expect_pass sdc_case compare_case "$sdc_case/good"

    cp "$sdc_case"/good/*.sdc "$sdc_case/delay/"
    sed -i -f tests/cases/sdc_case_delay.sed "$sdc_case/delay/sdc_case_func_SS.sdc"
    expect_fail sdc_case_delay ports/func/SS compare_case "$sdc_case/delay"

    cp "$sdc_case"/good/*.sdc "$sdc_case/no_reference/"
    sed -i -f tests/cases/sdc_case_no_reference.sed "$sdc_case/no_reference/sdc_case_shift_FF.sdc"
    expect_fail sdc_case_no_reference ports/shift/FF compare_case "$sdc_case/no_reference"

    expect_fail sdc_case_signoff signoff_output_setup/func/SS \
      compare_case "$sdc_case/good" --signoff-report tests/cases/sdc_case_report.json

    expect_fail sdc_case_kit_clock_gates reference_pins \
      write_case shift SS "$(case_libs SS "$lib_dir")" "$sdc_case/kit"

    sed -f tests/cases/sdc_case_no_clock_net.sed tests/cases/sdc_case.spef >"$sdc_case/no_clock_net.spef"
    expect_fail sdc_case_no_clock_net clock_parasitics \
      write_case func SS "$(case_libs SS)" "$sdc_case/kit" "$sdc_case/no_clock_net.spef"
    case_spef=$sdc_case/no_clock_net.spef
    expect_fail sdc_case_compare_no_clock_net parasitics/func/SS compare_case "$sdc_case/good"
    case_spef=tests/cases/sdc_case.spef
  fi
fi

echo
echo "${passed} passed, ${failed} failed"
((failed == 0))
