# =============================================================================
# drain_region.tcl : Stage-1 drain port held at the spine's south end
# =============================================================================

# The drain inputs leave 518 ps for the wire to stage 1, so each slice of the
# drain port register is kept in a region under its own south-edge pins, and
# the row control with the drain sequencer in a region at the drn_valid and
# drn_credit pins. Members are found from the module paths and the pins from
# the nets of the members, so the regions follow the netlist and the pins.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set density   $::env(DRAIN_REGION_DENSITY)
set row_pitch [expr { round(0.270 * $dbu) }]
set site      [expr { round(0.054 * $dbu) }]

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] drain_members.tcl]
lassign [drain_members $block] slices control

# -----------------------------------------------------------------------------
# Pins and areas
# -----------------------------------------------------------------------------

# Span of the pins that a group's cells connect to directly. A slice is
# placed by its data pins alone, since drn_valid reaches every slice's gate.
proc group_pins { members pattern } {
  set x0 {}
  set x1 {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { ![string match $pattern [$bterm getName]] } {
          continue
        }
        set box [$bterm getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
      }
    }
  }
  if { $x0 eq {} } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
}

proc group_area { members } {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

set spans {}
dict for {slice members} $slices {
  set span [group_pins $members drn_data*]
  if { $span eq {} } {
    utl::error FLW 961 "drain_region: slice $slice connects to no port."
  }
  dict set spans $slice $span
}
set control_span [group_pins $control drn_*]
if { $control_span eq {} } {
  utl::error FLW 962 "drain_region: the drain control connects to no port."
}

# -----------------------------------------------------------------------------
# Band across the spine
# -----------------------------------------------------------------------------

# The spine is the row segment under the middle of the pins, which the rows
# already keep clear of the tiles and their halos
set all_x0  [tcl::mathfunc::min {*}[lmap span [dict values $spans] { lindex $span 0 }]]
set all_x1  [tcl::mathfunc::max {*}[lmap span [dict values $spans] { lindex $span 1 }]]
set middle  [expr { ($all_x0 + $all_x1) / 2 }]
set spine_x0 {}
set spine_x1 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] > [$core yMin] + 20 * $row_pitch || [$box xMin] > $middle || [$box xMax] < $middle } {
    continue
  }
  if { $spine_x0 eq {} || [$box xMin] > $spine_x0 } {
    set spine_x0 [$box xMin]
  }
  if { $spine_x1 eq {} || [$box xMax] < $spine_x1 } {
    set spine_x1 [$box xMax]
  }
}
if { $spine_x0 eq {} } {
  utl::error FLW 964 "drain_region: no row under the drain pins."
}

# Height of the band from the slices' cell area at the target density
set slice_area 0.0
dict for {slice members} $slices {
  set slice_area [expr { $slice_area + [group_area $members] }]
}
set band_rows [expr { int(ceil($slice_area / $density / ($spine_x1 - $spine_x0) / $row_pitch)) }]
set band_y0 [$core yMin]
set band_y1 [expr { $band_y0 + $band_rows * $row_pitch }]

# Slices in pin order, split halfway between neighbouring pin spans
set order [lsort -integer -command { apply { {a b} {
  upvar 1 spans spans
  expr { [lindex [dict get $spans $a] 0] - [lindex [dict get $spans $b] 0] }
} } } [dict keys $spans]]

proc snap { value grid origin } {
  return [expr { $origin + round(double($value - $origin) / $grid) * $grid }]
}

set edges [list $spine_x0]
foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
  set gap [expr { ([lindex [dict get $spans $left] 1] + [lindex [dict get $spans $right] 0]) / 2 }]
  lappend edges [snap $gap $site [$core xMin]]
}
lappend edges $spine_x1

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

proc make_fence { name members x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::env(DRAIN_REGION_TYPE)
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDefUnits]
  utl::info FLW 963 [format "drain_region: %s %d cells in %.2f %.2f %.2f %.2f um" $name \
    [llength $members] [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] \
    [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]]
}

foreach slice $order x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  make_fence drain_slice$slice [dict get $slices $slice] $x0 $band_y0 $x1 $band_y1
}

# Control above the band, centred on its pins, as square as the rows allow
set control_area [expr { [group_area $control] / $density }]
set control_rows [expr { max(2, int(ceil(sqrt($control_area) / $row_pitch))) }]
set control_width [expr { int(ceil($control_area / ($control_rows * $row_pitch) / $site)) * $site }]
set control_middle [expr { ([lindex $control_span 0] + [lindex $control_span 1]) / 2 }]
set control_x0 [snap [expr { $control_middle - $control_width / 2 }] $site [$core xMin]]
make_fence drain_control $control $control_x0 $band_y1 \
  [expr { $control_x0 + $control_width }] [expr { $band_y1 + $control_rows * $row_pitch }]
