# =============================================================================
# flat_timing.tcl : Flat timing of both levels in one mode
# =============================================================================

# OpenSTA script, run once for each mode. FLAT_DIR holds rqu_tile.v,
# rqu_top.v, rqu_tile.spef and rqu_top.spef (flat_extract.tcl). Every item
# prints one PASS or FAIL line, and any FAIL ends the run with an error.

set mode    $::env(FLAT_MODE)
set sdc     $::env(FLAT_SDC)
set dir     $::env(FLAT_DIR)
set results {}
set worst_paths {}
set failures 0

proc ::item { name pass detail } {
  global failures results
  if { !$pass } {
    incr failures
  }
  set line [format "%-4s  %-34s %s" [expr { $pass ? "PASS" : "FAIL" }] $name $detail]
  puts $line
  lappend results $line
}

proc ::path_text { path } {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Worst path of one check, or a FAIL when nothing is constrained. Path
# objects do not outlive the next search, so the report repeats the search.
# A stand-alone figure, where given, is printed beside the flat one.
proc ::check_paths { title name check scene alone_ps args } {
  global worst_paths
  set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 \
               -endpoint_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    item $name 0 "no constrained path"
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set compare ""
  if { $alone_ps != "" } {
    set compare [format "alone %.1f ps, change %+.1f ps  " $alone_ps [expr { $slack - $alone_ps }]]
  }
  item $name [expr { $slack >= 0 }] [format "%8.1f ps  %s%s" $slack $compare [path_text $path]]
  lappend worst_paths $title [list -path_delay $check -scenes $scene {*}$args]
  return $slack
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(FLAT_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLAT_FAST_LIBS) {
  read_liberty -corner fast $library
}

read_verilog [file join $dir rqu_tile.v]
read_verilog [file join $dir rqu_top.v]
link_design rqu_top

set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
  set tile [get_cells -quiet u_tile$index]
  set cells [llength [get_cells -quiet u_tile$index/*]]
  set linked [expr { [llength $tile] == 1 && [get_property $tile ref_name] == "rqu_tile" && $cells > 0 }]
  item link_u_tile$index $linked "$cells cells"
  if { $linked } {
    lappend tiles u_tile$index
  }
}
set tile_count [llength [get_cells -quiet -filter "ref_name == rqu_tile" *]]
item link_tile_count [expr { $tile_count == 8 }] "$tile_count tile instances, 8 expected"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The mode files propagate the clocks only once the tree is built
set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and
# every gated register would go untimed in shift. The constant is therefore
# moved from the scan_en port to the SE pins of the flip-flops, and the
# clock gates' SE pins are left free.
if { [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] == "1" } {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered]] {
    if { [get_property $pin lib_pin_name] == "SE" } {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  puts "flat_timing: scan_en held at 1 on [llength $scan_enables] flip-flop pins, clock gates free"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The first read of a corner makes its parasitics, and each copy of the
# tile is then added to them by name. A later unnamed read would replace
# them, and a read under another name would not reach the corner at all.
foreach corner {slow fast} {
  if { [catch { read_spef -corner $corner [file join $dir rqu_top.spef] } message] } {
    item spef_top_$corner 0 $message
  }
  foreach tile $tiles {
    if { [catch { read_spef -name $corner -corner $corner -path $tile [file join $dir rqu_tile.spef] } message] } {
      item spef_${tile}_$corner 0 $message
    }
  }
}

# Every driver of a loaded net must have parasitics at both corners
source [file join [file dirname [info script]] .. scripts parasitics_check.tcl]
foreach corner {slow fast} {
  lassign [unannotated_drivers -name $corner] missing partial first
  item parasitics_$corner [expr { $missing == 0 && $partial == 0 }] \
    "$missing unannotated and $partial partly annotated drivers on nets[expr { $first == "" ? "" : ", first $first" }]"
}

# -----------------------------------------------------------------------------
# Paths between spine and tiles
# -----------------------------------------------------------------------------

# Each group is named by the tile pins that its paths pass through
set groups {
  exponent_to_spine {xp_max_valid xp_max[*]}
  exponent_to_tile  {xp_shared_valid xp_shared[*]}
  drain_to_tile     {drn_valid drn_data[*] cfg_load}
  element_to_spine  {el_valid el_data[*]}
}

foreach {group pins} $groups {
  set through {}
  foreach tile $tiles {
    foreach pin $pins {
      lappend through {*}[get_pins -quiet $tile/$pin]
    }
  }
  if { [llength $through] == 0 } {
    item ${group}_pins 0 "no tile pin matches $pins"
    continue
  }
  foreach {check scene label} {max slow setup_slow min fast hold_fast} {
    check_paths "$group, $label" ${group}_$label $check $scene "" -through $through
  }
}

# -----------------------------------------------------------------------------
# Hold inside the tiles
# -----------------------------------------------------------------------------

# The stand-alone figure is the tile's own worst hold slack at the fast
# corner, for comparison only
set alone_ps $::env(FLAT_TILE_HOLD_PS)
# In capture scan_en is 0 and every SI input is ignored, so only D and the
# clock-gate enables are endpoints there
foreach tile $tiles {
  if { $::env(FLAT_MODE) == "capture" } {
    set endpoints [concat [get_pins -quiet $tile/*/D] [get_pins -quiet $tile/*/ENA]]
  } else {
    set endpoints [get_cells $tile/*]
  }
  check_paths "$tile, hold inside" tile_hold_$tile min fast $alone_ps -to $endpoints
}

# -----------------------------------------------------------------------------
# Scan clock on both trees
# -----------------------------------------------------------------------------

# The tile's hold repair assumed at most this skew between its clk and
# ring_clk pins in test. Arrivals are read at the first cell behind each
# pin, late at the slow corner and early at the fast one, because a pin's
# arrival property is the worst over both corners.
set skew_limit_ps 60.0

if { [llength [get_clocks -quiet scan_clk]] == 1 } {
  foreach tile $tiles {
    set core_load [get_pins -of_objects [get_nets $tile/clk]]
    set ring_load [get_pins -of_objects [get_nets $tile/ring_clk]]
    if { [llength $core_load] != 1 || [llength $ring_load] != 1 } {
      item skew_$tile 0 "clock pins drive [llength $core_load] and [llength $ring_load] cells, 1 each expected"
      continue
    }
    foreach {scene arrival} {slow arrival_max_rise fast arrival_min_rise} {
      set core_ps [get_property $core_load $arrival]
      set ring_ps [get_property $ring_load $arrival]
      set skew [expr { $core_ps - $ring_ps }]
      item skew_${tile}_$scene [expr { abs($skew) <= $skew_limit_ps }] \
        [format "%8.1f ps  clk %.1f ps, ring_clk %.1f ps, limit %.0f ps" $skew $core_ps $ring_ps $skew_limit_ps]
    }
  }
}

# Capture: ring-domain staged registers into the core-domain active registers
if { $mode == "capture" } {
  foreach tile $tiles {
    set staged [get_pins -quiet [list $tile/u_ring/g_scale*.staged*/CLK $tile/u_ring/staged_format*/CLK]]
    set active  [get_pins -quiet [list $tile/active_scale*/D $tile/active_format*/D]]
    if { [llength $staged] != 130 || [llength $active] != 130 } {
      item staged_hold_$tile 0 "[llength $staged] staged and [llength $active] active registers, 130 each expected"
      continue
    }
    check_paths "$tile, staged to active hold" staged_hold_$tile min fast "" -from $staged -to $active
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, mode $mode ($sdc)"
puts $report ""
puts $report [join $results "\n"]
close $report

sta::redirect_file_append_begin $::env(FLAT_REPORT)
foreach {title arguments} $worst_paths {
  puts "\n=== $title"
  report_checks {*}$arguments -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

puts "flat_timing: mode $mode, [llength $results] items, $failures failed"
if { $failures > 0 } {
  error "flat_timing: $failures items failed in mode $mode"
}
