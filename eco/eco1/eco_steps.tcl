# =============================================================================
# eco_steps.tcl : Placement and routing steps of a tile ECO
# =============================================================================

# =============================================================================
# Start state
# =============================================================================

# Name, master, location, orientation and status of every instance
proc eco_snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc eco_is_filler { inst } {
  expr { [[$inst getMaster] getName] in $::env(FILL_CELLS) }
}

# Worst setup and hold slack of the sixteen sign registers, in ps
proc sign_slack { } {
  set setup {}
  set hold {}
  for { set lane 0 } { $lane < 8 } { incr lane } {
    foreach bit [list [expr { 8 * $lane + 7 }] [expr { 8 * $lane + 3 }]] {
      set pin [get_pins "el_data\\\[$bit\\\]\$_DFF_P_/D"]
      lappend setup [get_property $pin slack_max]
      lappend hold [get_property $pin slack_min]
    }
  }
  list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]
}

# =============================================================================
# Placement
# =============================================================================

# The filler and decap cells are taken out, the start cells are locked, and
# only the new and resized cells are legalized, one site clear on each side
# so that they cover no access point of an old pin. The gaps are then filled
# again. The filler placer names each cell by its row and site, so a gap
# that nothing took gets back the cells that it had. A start cell that
# moves stops the step.
proc eco_place { block start fresh } {
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if { [eco_is_filler $inst] } {
      dict set fillers [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  remove_fillers

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst $fresh { get_cells [$inst getName] }] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $fillers $name]
         && [dict get $fillers $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      incr kept
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] && ![eco_is_filler $inst]
         && [lindex [dict get $start $name] 1] != [$inst getLocation] } {
      lappend moved $name
    }
  }
  if { $moved ne {} } {
    utl::error FLW 971 "[llength $moved] start cells moved in legalization, first [lindex $moved 0]."
  }
  check_placement -verbose
  utl::info FLW 972 "Placed [llength $fresh] cells; [expr { [dict size $fillers] - $kept }] of [dict size $fillers] filler and decap cells gave way or changed."
}

# Largest distance in um from a cell's wished place to its legal one
proc eco_displacement { block wished } {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  dict for {name location} $wished {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] lx ly
    set distance [expr { (abs($lx - $x) + abs($ly - $y)) / double($dbu) }]
    set worst [expr { max($worst, $distance) }]
  }
  return $worst
}

# =============================================================================
# Routing
# =============================================================================

# Only the nets whose pins changed lose their wires. Where the router stops
# on a pin without access (DRT-1231), the wires of that pin's net go as well
# and the route runs again. Every other wire stays, so the step fails rather
# than route the whole block again.
proc eco_route { block nets report } {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 973 "Rerouting $cleared nets whose pins changed."
  global_route -end_incremental

  set victims {}
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $pins eq {} } {
      utl::error FLW 974 "Detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr { $slash + 1 }] end]] }]
      if { $iterm == "NULL" } {
        utl::error FLW 975 "Pin $pin of DRT-1231 is not in the block."
      }
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend victims [$net getName]
      }
    }
    utl::warn FLW 976 "Route attempt $attempt stopped on [expr { [llength $pins] / 2 }] pins without access; their nets lose their wires ([llength $victims] so far)."
  }
  if { $failed } {
    utl::error FLW 977 "Detailed route still stops after $attempt attempts."
  }

  # Diodes would need sites that the restored fillers now hold
  set antennas [check_antennas]
  if { $antennas > 0 } {
    utl::error FLW 978 "$antennas nets break the antenna rule after the ECO route."
  }
  return $victims
}
