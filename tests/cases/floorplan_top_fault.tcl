# =============================================================================
# floorplan_top_fault.tcl : Placed top with one floorplan fault
# =============================================================================

# Run in openroad with FLOORPLAN_CASE_IN, FLOORPLAN_CASE_OUT and
# FLOORPLAN_CASE_FAULT set. Every case first moves the drain port's stage-1
# registers beside their pins, so that a case differs from a database that
# meets every target by its one fault:
#   near           none
#   far_register   one stage-1 register 40 um north of its place
#   moved_tile     u_tile4 0.96 um north, out of line with u_tile5
#   mirrored_tile  u_tile3 at its place but R0
#   wide_channel   rows 2 and 3 with the north pins 1.92 um further north
#   mixed_chain    the first flop of chain 35 clocked from chain 32's clock
#   south_write    the wr_valid pin moved from the north to the south edge

read_db $::env(FLOORPLAN_CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set fault $::env(FLOORPLAN_CASE_FAULT)

proc ::repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Pins of one name on registers reached from a net through buffers and
# inverters
proc ::register_pins { net pin_name } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [repeater $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pins {*}[register_pins [$output getNet] $pin_name]
        }
      }
    } elseif { [[$iterm getMTerm] getName] == $pin_name && [[$inst getMaster] isSequential] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::shift_inst { inst dy } {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr { $y + $dy }]
  $inst setPlacementStatus $status
}

# =============================================================================
# Stage-1 registers beside their pins
# =============================================================================

# Each register goes on the lowest row, on the site under its pin.
# Overlaps do not matter to the floorplan check.
set lowest {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if { $lowest == {} || $y < [lindex $lowest 0 1] } {
    set lowest {}
  }
  if { $lowest == {} || $y == [lindex $lowest 0 1] } {
    lappend lowest [list {*}[$row getOrigin] [[$row getBBox] xMax] [[$row getSite] getWidth]]
  }
}

set registers {}
foreach bterm [$block getBTerms] {
  if { ![string match "drn_data*" [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set pin_x [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 }]
  foreach segment $lowest {
    lassign $segment row_x row_y row_end site_width
    if { $pin_x >= $row_x && $pin_x < $row_end } {
      break
    }
  }
  foreach pin [register_pins [$bterm getNet] D] {
    set inst [$pin getInst]
    set x [expr { $row_x + ($pin_x - $row_x) / $site_width * $site_width }]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    lappend registers $inst
  }
}
puts "floorplan_top_fault: [llength $registers] stage-1 registers beside their pins"

# =============================================================================
# Fault
# =============================================================================

set step [expr { round(1.92 * $dbu) }]
switch $fault {
  near {
  }
  far_register {
    shift_inst [lindex $registers 0] [expr { round(40.0 * $dbu) }]
  }
  moved_tile {
    shift_inst [$block findInst u_tile4] [expr { $step / 2 }]
  }
  mirrored_tile {
    set inst [$block findInst u_tile3]
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  wide_channel {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + $step }]]
    foreach name {u_tile4 u_tile5 u_tile6 u_tile7} {
      shift_inst [$block findInst $name] $step
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [$box yMax] == [$die yMax] } {
            set layer [$box getTechLayer]
            set rect [list [$box xMin] [expr { [$box yMin] + $step }] [$box xMax] [expr { [$box yMax] + $step }]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$rect
          }
        }
      }
    }
  }
  mixed_chain {
    set ring_flop [[lindex [register_pins [[$block findBTerm {scan_in[35]}] getNet] SI] 0] getInst]
    set core_flop [[lindex [register_pins [[$block findBTerm {scan_in[32]}] getNet] SI] 0] getInst]
    set clock_pin [$ring_flop findITerm CLK]
    set core_clock [[$core_flop findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $core_clock
  }
  south_write {
    set bpin [lindex [[$block findBTerm wr_valid] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [$box xMin] 0 [$box xMax] [$box getDY]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$rect
  }
  default {
    error "floorplan_top_fault: unknown fault $fault"
  }
}

write_db $::env(FLOORPLAN_CASE_OUT)
