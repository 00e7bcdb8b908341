# =============================================================================
# slvt_share.tcl : SLVT share of each level and the unit
# =============================================================================

# Run in openroad with SLVT_DBS set to one database per level, for example
# the tile's and the top's. Each level, and the unit built from them, prints
# PASS or FAIL, and any FAIL ends the run with exit status 1.

set limit_pct 32.0
if { [info exists ::env(SLVT_LIMIT_PCT)] } {
  set limit_pct $::env(SLVT_LIMIT_PCT)
}

set failures 0
proc ::item { name pass detail } {
  global failures
  if { !$pass } {
    incr failures
  }
  puts [format "%-4s  %-18s %s" [expr { $pass ? "PASS" : "FAIL" }] $name $detail]
}

proc ::share { slvt cells } {
  return [expr { $cells > 0 ? 100.0 * $slvt / $cells : 0.0 }]
}

if { ![info exists ::env(SLVT_DBS)] || [llength $::env(SLVT_DBS)] == 0 } {
  item databases 0 "SLVT_DBS names no database"
  exit 1
}

# =============================================================================
# Count each level
# =============================================================================

# Fill and decap (LEF class CORE SPACER) and taps (CORE WELLTAP) are no
# logic and are left out. A hard block is counted from its own database.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set levels {}
foreach path $::env(SLVT_DBS) {
  if { ![file isfile $path] } {
    item databases 0 "$path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if { [$db getChip] == "NULL" || [[$db getChip] getBlock] == "NULL" } {
    item databases 0 "$path holds no block"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set name [$block getName]
  if { [dict exists $levels $name] } {
    item databases 0 "$path holds $name, which [dict get $levels $name path] holds too"
    exit 1
  }

  set cells 0
  set slvt 0
  set left_out [dict create]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] } {
      dict incr blocks [$master getName]
    } elseif { $type in $physical_types } {
      dict incr left_out [string map {CORE_SPACER "fill and decap" CORE_WELLTAP tap} $type]
    } else {
      incr cells
      if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
        incr slvt
      }
    }
  }
  dict set levels $name [dict create path $path cells $cells slvt $slvt blocks $blocks]

  set skipped {}
  dict for {kind count} $left_out {
    lappend skipped "$count $kind"
  }
  set pct [share $slvt $cells]
  item "level_$name" [expr { $cells > 0 && $pct <= $limit_pct }] \
    [format "%d SLVT of %d cells, %.2f%% (at most %.1f%%), left out: %s" \
      $slvt $cells $pct $limit_pct [expr { [llength $skipped] ? [join $skipped ", "] : "none" }]]
}

# =============================================================================
# Unit
# =============================================================================

# The unit is every level that no other level places, with each placed
# block counted once a copy
proc ::unit_counts { levels name } {
  set level [dict get $levels $name]
  set cells [dict get $level cells]
  set slvt  [dict get $level slvt]
  dict for {block copies} [dict get $level blocks] {
    if { ![dict exists $levels $block] } {
      error "$name places $copies copies of $block, whose database is not given"
    }
    lassign [unit_counts $levels $block] block_cells block_slvt
    set cells [expr { $cells + $copies * $block_cells }]
    set slvt  [expr { $slvt + $copies * $block_slvt }]
  }
  return [list $cells $slvt]
}

set placed {}
dict for {name level} $levels {
  lappend placed {*}[dict keys [dict get $level blocks]]
}
dict for {name level} $levels {
  if { $name in $placed } {
    continue
  }
  if { [catch { unit_counts $levels $name } counts] } {
    item "unit_$name" 0 $counts
    continue
  }
  lassign $counts cells slvt
  set parts [list "$name [dict get $level cells]"]
  dict for {block copies} [dict get $level blocks] {
    lappend parts "$copies x $block [dict get [dict get $levels $block] cells]"
  }
  set pct [share $slvt $cells]
  item "unit_$name" [expr { $cells > 0 && $pct <= $limit_pct }] \
    [format "%d SLVT of %d cells (%s), %.2f%% (at most %.1f%%)" \
      $slvt $cells [join $parts " + "] $pct $limit_pct]
}

if { $failures > 0 } {
  puts "slvt_share: $failures items failed"
  exit 1
}
puts "slvt_share: every level within $limit_pct% SLVT"
