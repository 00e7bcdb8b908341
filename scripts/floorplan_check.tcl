# =============================================================================
# floorplan_check.tcl : Final tile utilization and top channel widths
# =============================================================================

# Run in openroad with FLOORPLAN_ODB set to a level's final database. A
# database without hard blocks is judged as the tile, one with hard blocks
# as the top. Each item prints PASS or FAIL, and any FAIL ends the run with
# exit status 1.

set utilization_pct      62.0
set utilization_band_pct 1.0
set channel_max_um       10.0
set tile_count           8

set failures 0
proc ::item { name pass detail } {
  global failures
  if { !$pass } {
    incr failures
  }
  puts [format "%-4s  %-18s %s" [expr { $pass ? "PASS" : "FAIL" }] $name $detail]
}

if { ![info exists ::env(FLOORPLAN_ODB)] || ![file isfile $::env(FLOORPLAN_ODB)] } {
  item database 0 "FLOORPLAN_ODB is not set or names no file"
  exit 1
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc ::um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# =============================================================================
# Tile: utilization and outline
# =============================================================================

# Every placed cell counts but fill and decap (LEF class CORE SPACER), taps
# included, over the core area
if { [llength $macros] == 0 } {
  set cell_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { $core_area > 0 ? 100.0 * $cell_area / $core_area : 0.0 }]
  set low  [expr { $utilization_pct - $utilization_band_pct }]
  set high [expr { $utilization_pct + $utilization_band_pct }]
  item utilization [expr { $unplaced == 0 && $utilization >= $low && $utilization <= $high }] \
    [format "%.2f%% of %.1f um2 core, target %.1f%% (accepted %.1f to %.1f), %d cells unplaced" \
      $utilization $core_area $utilization_pct $low $high $unplaced]

  item outline [expr { [$die dx] == [$die dy] && [$core dx] == [$core dy] }] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um, square wanted" \
      [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}

# =============================================================================
# Top: channels between tiles and to the die edge
# =============================================================================

# The tiles stand in two columns, west and east of the spine. Channels are
# the gaps along each column and from each outer tile edge to the die. The
# spine between the columns is sized from its pins, so it is only reported.
if { [llength $macros] > 0 } {
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set column_keys [lsort -integer [dict keys $columns]]
  set shape_ok [expr { [llength $macros] == $tile_count && [llength $column_keys] == 2 }]
  foreach key $column_keys {
    if { [llength [dict get $columns $key]] != $tile_count / 2 } {
      set shape_ok 0
    }
  }
  item tile_columns $shape_ok \
    "[llength $macros] hard blocks in [llength $column_keys] columns of [join [lmap key $column_keys { llength [dict get $columns $key] }] { and }], $tile_count in two columns wanted"
  if { !$shape_ok } {
    puts "floorplan_check: $failures items failed"
    exit 1
  }

  set channels {}
  set side(0) west
  set side(1) east
  foreach key $column_keys index {0 1} {
    set stack [lsort -command { apply { { a b } {
      expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }
    } } } [dict get $columns $key]]

    set first [[lindex $stack 0] getBBox]
    set last  [[lindex $stack end] getBBox]
    lappend channels [list "$side($index) south edge" [um [expr { [$first yMin] - [$die yMin] }]]]
    lappend channels [list "$side($index) north edge" [um [expr { [$die yMax] - [$last yMax] }]]]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      lappend channels [list "[$lower getName] to [$upper getName]" \
        [um [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]]]
    }
    foreach inst $stack {
      set box [$inst getBBox]
      if { $index == 0 } {
        set gap [expr { [$box xMin] - [$die xMin] }]
      } else {
        set gap [expr { [$die xMax] - [$box xMax] }]
      }
      lappend channels [list "[$inst getName] to $side($index) edge" [um $gap]]
    }
  }

  foreach channel $channels {
    lassign $channel name width
    item channel [expr { $width >= 0.0 && $width <= $channel_max_um }] \
      [format "%-22s %7.3f um (at most %.1f)" $name $width $channel_max_um]
  }

  set west_edge [tcl::mathfunc::max {*}[lmap inst [dict get $columns [lindex $column_keys 0]] { [$inst getBBox] xMax }]]
  set east_edge [tcl::mathfunc::min {*}[lmap inst [dict get $columns [lindex $column_keys 1]] { [$inst getBBox] xMin }]]
  puts [format "      spine              %7.3f um between the columns, not a channel" [um [expr { $east_edge - $west_edge }]]]
}

if { $failures > 0 } {
  puts "floorplan_check: $failures items failed"
  exit 1
}
puts "floorplan_check: every item passed"
