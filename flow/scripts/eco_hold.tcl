# =============================================================================
# eco_hold.tcl : Hold ECO on a routed block from sign-off parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# A level whose SDC sets port budgets against the layout's mean clock
# arrival (ECO_SDC) reads that SDC only once sign-off's parasitics are in,
# so that each budget takes the reference register that sign-off takes. The
# SDC that the flow writes keeps the register chosen on the estimated wires
# of the route stage: in release run R11 the ECO timed scan_out[6] 6.2 ps
# better than sign-off, against another register of the drain port.
set late_sdc [info exists ::env(ECO_SDC)]
if { $late_sdc } {
  close [open $::env(RESULTS_DIR)/6_eco_none.sdc w]
  load_design 6_eco_in.odb 6_eco_none.sdc
} else {
  load_design 6_eco_in.odb 6_eco_in.sdc
  set_propagated_clock [all_clocks]
}

# Sign-off's own extraction, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
if { [info exists ::env(ECO_SPEF_TYPICAL)] } {
  read_spef -corner typical $::env(ECO_SPEF_TYPICAL)
}
if { $late_sdc } {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# A level's own allowance on the timing that hold repair and the settling
# test read (ECO_ALLOWANCE), applied once: in the first round after the
# level's edits, which are made on the plain timing, and in a later round
# ahead of the settling test. It is taken off before the SDC is written.
proc ::eco_apply_allowance { } {
  if { [info exists ::env(ECO_ALLOWANCE)] && ![info exists ::eco_allowance_applied] } {
    source $::env(ECO_ALLOWANCE)
    set ::eco_allowance_applied 1
  }
}
proc ::eco_write_sdc { file } {
  if { [info exists ::eco_allowance_applied] } {
    eco_allowance_remove
  }
  orfs_write_sdc $file
}
utl::info FLW 960 "Before the ECO: hold [worst_slack -min -corner fast] ps at FF, setup [worst_slack -max -corner slow] ps at SS."

# A later round on a fresh extraction of the last one ends the loop once
# hold meets the flow's margin at every corner, no pin breaks a slew or
# capacitance limit and, where the ECO repairs setup, setup is met, and
# writes the input back.
set repair_setup [expr { [info exists ::env(ECO_REPAIR_SETUP)] && $::env(ECO_REPAIR_SETUP) }]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if { [info exists ::env(ECO_SETTLED_PS)] } {
  eco_apply_allowance
}
set setup_met   [expr { !$repair_setup || [worst_slack -max] >= 0 }]
utl::info FLW 966 "Before the ECO: $slew_misses slew and $cap_misses capacitance misses."
if { [info exists ::env(ECO_SETTLED_PS)] && [worst_slack -min] >= $::env(ECO_SETTLED_PS)
     && $slew_misses == 0 && $cap_misses == 0 && $setup_met } {
  utl::info FLW 965 "Hold [worst_slack -min] ps at every corner meets $::env(ECO_SETTLED_PS) ps with no slew or capacitance miss and setup [worst_slack -max] ps, so this round changes nothing."
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  eco_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  close [open $::env(RESULTS_DIR)/6_eco_settled w]
  exit
}

# =============================================================================
# Repair
# =============================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Edits of the level's own, ahead of repair
if { [info exists ::env(ECO_EDITS)] } {
  foreach edits $::env(ECO_EDITS) {
    source $edits
  }
}

eco_apply_allowance

# The margins cover the gap between the estimate of new wires and
# sign-off's extraction.
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
}

# Each slew or capacitance miss on sign-off's extraction gets a driver of
# at least twice the drive, in place, so that its wire stays as routed.
# repair_design found the miss of R3 but, timing the routed wire on its own
# estimate, left it as it was.
proc ::miss_drivers { check } {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  return [dict keys $drivers]
}

if { [info exists ::env(ECO_UPSIZE_MISSES)] && $::env(ECO_UPSIZE_MISSES) && $slew_misses + $cap_misses > 0 } {
  foreach cell [lsort -unique [concat [miss_drivers -max_slew] [miss_drivers -max_capacitance]]] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if { ![regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_(L|SL)$} $master -> kind drive vt] } {
      utl::warn FLW 968 "ECO: $name is a $master, which has no larger drive here."
      continue
    }
    set choice {}
    foreach lib_cell [get_lib_cells ${kind}x*_ASAP7_75t_$vt] {
      set cell_name [get_name $lib_cell]
      if { [regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $cell_name -> size] && $size >= 2 * $drive } {
        lappend choice [list $size $cell_name]
      }
    }
    if { $choice eq {} } {
      utl::warn FLW 968 "ECO: $name is a $master, which has no larger drive here."
      continue
    }
    set stronger [lindex [lsort -integer -index 0 $choice] 0 1]
    replace_cell $cell $stronger
    utl::info FLW 969 "ECO: $name from $master to $stronger for a slew or capacitance miss."
  }
  utl::info FLW 967 "After resizing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses."
}
if { $repair_setup } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
# The HB delay cells are barred by the platform's list and freed for hold
# alone, after slew and setup repair: freed before them, repair_design took
# HB1xp67 as a repeater on long wires and left 0.477 ns of slew at SS.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells of the routed layout that kept their master are locked, so that
# legalization moves only new and resized cells. ECO_KEEP_PLACED 0 gives
# the plain legalization that the tile's ECO was built with.
set keep [expr { ![info exists ::env(ECO_KEEP_PLACED)] || $::env(ECO_KEEP_PLACED) }]
set locked {}
set fresh {}
foreach inst [expr { $keep ? [$block getInsts] : {} }] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend fresh [get_cells [$inst getName]]
  }
}

# A new cell that abuts an old one can cover the only access point of its
# pin, and the router then stops on that pin (DRT-1231), so new and resized
# cells keep one site clear on each side
if { $fresh ne {} } {
  set_placement_padding -instances $fresh -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Reroute the touched nets
# =============================================================================

# Every net of a new or moved cell loses its wires and is routed again.
# Unless ECO_KEEP_PLACED is 0, a resized cell counts as moved, and every
# net of a cell beside one is routed again as well, since the new cell may
# have changed the access to its pins.
set touched [dict create]
set changed {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] location master
    if { $location == [$inst getLocation] && (!$keep || $master eq [[$inst getMaster] getName]) } {
      continue
    }
  }
  if { [dict exists $before $name] } {
    incr moved
  } else {
    incr added
  }
  lappend changed $inst
}

# Cells binned by location, 1 um a bin. A neighbour lies within 0.3 um of
# a changed cell in its own row or the rows above and below.
set dbu  [$block getDbUnitsPerMicron]
set bin  $dbu
set reach_x [expr { round(0.3 * $dbu) }]
set reach_y [expr { round(0.27 * $dbu) }]
set bins [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]" $inst
}
# A net that loses its wires needs new access at every one of its pins,
# and the old wires of the nets beside those pins can hold the only access
# points (DRT-1231 in T3, at the scan-enable pins of a re-buffered net). The
# neighbours are therefore sought around every cell on a net of a changed
# cell, not only around the changed cells.
set centres $changed
if { $keep } {
  set seen [dict create]
  foreach inst $changed {
    dict set seen [$inst getName] 1
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { ![dict exists $seen [$cell getName]] && [[$cell getMaster] isCore] } {
          dict set seen [$cell getName] 1
          lappend centres $cell
        }
      }
    }
  }
}
set neighbours 0
foreach inst [expr { $keep ? $centres : {} }] {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $reach_x }]
  set x1 [expr { [$box xMax] + $reach_x }]
  set y0 [expr { [$box yMin] - $reach_y }]
  set y1 [expr { [$box yMax] + $reach_y }]
  set nearby [list $inst]
  for { set i [expr { $x0 / $bin - 1 }] } { $i <= $x1 / $bin } { incr i } {
    for { set j [expr { $y0 / $bin - 1 }] } { $j <= $y1 / $bin } { incr j } {
      if { ![dict exists $bins "$i,$j"] } {
        continue
      }
      foreach cell [dict get $bins "$i,$j"] {
        set other [$cell getBBox]
        if { $cell ne $inst && [$other xMax] > $x0 && [$other xMin] < $x1
             && [$other yMax] > $y0 && [$other yMin] < $y1 } {
          lappend nearby $cell
          incr neighbours
        }
      }
    }
  }
  foreach cell $nearby {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
if { !$keep } {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 961 "ECO added $added cells and moved or resized $moved, rerouting [dict size $touched] nets of these, the [expr { [llength $centres] - [llength $changed] }] cells on their nets and $neighbours neighbouring cells."
# An incremental route can still stop on an old pin whose only access a
# neighbour's wire now takes (DRT-1231). With ECO_REROUTE_ALL every signal
# net is routed again along its guides, as in the first detailed route.
if { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) && [llength $changed] > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      dict set touched [$net getName] $net
    }
  }
  utl::info FLW 963 "Every signal net is routed again, [dict size $touched] in all."
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
# The routing layers were set in the floorplan and stay in the database.
# Should the incremental route still stop on a pin without access
# (DRT-1231), every remaining signal wire is removed and the whole block is
# routed again along its guides, as ECO_REROUTE_ALL does from the start.
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 } message] } {
  utl::warn FLW 964 "The incremental route stopped ($message); every signal net is routed again."
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 963 "Every signal net is routed again, $rerouted more."
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

set allowance [expr { [info exists ::eco_allowance_applied] ? ", with the level's allowance" : "" }]
utl::info FLW 962 "After the ECO: hold [worst_slack -min -corner fast] ps at FF$allowance, setup [worst_slack -max -corner slow] ps at SS."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
