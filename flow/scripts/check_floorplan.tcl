# =============================================================================
# check_floorplan.tcl : Hold a placed database to its floorplan targets
# =============================================================================

# Run in openroad with CHECK_ODB and CHECK_TARGETS set, and with the flow's
# settings in the environment (routing layers, scan chains and, for a level
# with hard blocks, the row halo). Each item prints PASS or FAIL, and any
# FAIL ends the run with exit status 1.

source [file join [file dirname [info script]] scan_trace.tcl]
source $::env(CHECK_TARGETS)

set failures 0
set items 0
proc ::item { name pass detail } {
  global failures items
  incr items
  if { !$pass } {
    incr failures
  }
  puts [format "%-4s  %-18s %s" [expr { $pass ? "PASS" : "FAIL" }] $name $detail]
}

proc ::um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc ::centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Sinks reached from a net through buffers and inverters: input pins of
# other cells and output ports
proc ::fanout_sinks { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![scan_is_repeater $inst] } {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend sinks {*}[fanout_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

set required {utilization_pct utilization_low_pct utilization_high_pct outline
              keep_out_edge_um pin_edges supply_pin_layers macro_orient
              scan_chain_count scan_chain_bits scan_chain_clocks scan_in_port scan_out_port
              routing_layers power_only_layers}
if { [info exists targets(tile_count)] } {
  lappend required tile_master channel_max_um tile_open_edge_um tile_scan_clocks
}
foreach key $required {
  if { ![info exists targets($key)] } {
    puts "FAIL  targets            $key is not given in $::env(CHECK_TARGETS)"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# =============================================================================
# Utilization
# =============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
item utilization \
  [expr { $utilization >= $targets(utilization_low_pct) && $utilization <= $targets(utilization_high_pct) }] \
  [format "%.2f%% of %.1f um2 (target %.1f%%, accepted %.1f to %.1f)" $utilization $free_area \
    $targets(utilization_pct) $targets(utilization_low_pct) $targets(utilization_high_pct)]

# =============================================================================
# Outline
# =============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
switch $targets(outline) {
  square {
    item outline [expr { [$die dx] == [$die dy] }] [format "%.3f x %.3f um, square wanted" $width $height]
  }
  tiles {
    # The die follows the tiles, so it is held by the channels below
    set outside {}
    foreach inst $macros {
      set box [$inst getBBox]
      if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
           [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
        lappend outside [$inst getName]
      }
    }
    item outline [expr { [llength $macros] > 0 && [llength $outside] == 0 }] \
      [format "die %.3f x %.3f um, %d hard blocks, %d outside the core %s" $width $height \
        [llength $macros] [llength $outside] [lrange $outside 0 3]]
  }
  default {
    item outline 0 "outline target '$targets(outline)' is neither square nor tiles"
  }
}

# =============================================================================
# Tiles: origins, orientation and channels
# =============================================================================

# Row r from the south holds tile 2r on the west, R0, and tile 2r+1 on the
# east, MY. Channels are the gaps between tile rows and from each tile to
# the die edge. The spine between the columns is sized from its pins, so
# it is reported and not held to the channel limit.
if { [info exists targets(tile_count)] } {
  set faults {}
  set tiles {}
  for { set index 0 } { $index < $targets(tile_count) } { incr index } {
    set inst [$block findInst "u_tile$index"]
    if { $inst == "NULL" } {
      lappend faults "u_tile$index missing"
      continue
    }
    lappend tiles $inst
  }
  if { [llength $macros] != $targets(tile_count) } {
    lappend faults "[llength $macros] hard blocks"
  }
  set placed [expr { [llength $tiles] == $targets(tile_count) }]
  set side_x 0
  set side_y 0
  if { $placed } {
    set master [[lindex $tiles 0] getMaster]
    set side_x [$master getWidth]
    set side_y [$master getHeight]
    if { [$master getName] != $targets(tile_master) || $side_x != $side_y } {
      lappend faults "[$master getName] [um $side_x] x [um $side_y] um, square $targets(tile_master) wanted"
    }
    set west_x [[[lindex $tiles 0] getBBox] xMin]
    set east_x [[[lindex $tiles 1] getBBox] xMin]
    for { set index 0 } { $index < $targets(tile_count) } { incr index } {
      set inst [lindex $tiles $index]
      set box  [$inst getBBox]
      set row  [expr { $index / 2 }]
      set row_y [[[lindex $tiles [expr { 2 * $row }]] getBBox] yMin]
      if { $index % 2 == 0 } {
        lassign [list $west_x R0] want_x want_orient
      } else {
        lassign [list $east_x MY] want_x want_orient
      }
      if { [$inst getMaster] != $master } {
        lappend faults "[$inst getName] is [[$inst getMaster] getName]"
      }
      if { [$inst getOrient] != $want_orient } {
        lappend faults "[$inst getName] [$inst getOrient], $want_orient wanted"
      }
      if { [$box xMin] != $want_x || [$box yMin] != $row_y } {
        lappend faults [format "%s at (%.3f %.3f), column at %.3f and row %d at %.3f" \
          [$inst getName] [um [$box xMin]] [um [$box yMin]] [um $want_x] $row [um $row_y]]
      }
      if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        lappend faults "[$inst getName] [$inst getPlacementStatus]"
      }
    }
    if { $east_x <= $west_x + $side_x } {
      lappend faults "east column at [um $east_x] um overlaps the west column"
    }
  }
  item tile_origins [expr { [llength $faults] == 0 }] \
    [format "%d tiles of %.3f um, west column x %.3f R0, east column x %.3f MY, rows y %s %s" \
      [llength $tiles] [um $side_x] \
      [expr { $placed ? [um [[[lindex $tiles 0] getBBox] xMin]] : 0 }] \
      [expr { $placed ? [um [[[lindex $tiles 1] getBBox] xMin]] : 0 }] \
      [lmap {west east} $tiles { format %.3f [um [[$west getBBox] yMin]] }] [lrange $faults 0 3]]

  set channels {}
  if { $placed } {
    set south_row [list [lindex $tiles 0] [lindex $tiles 1]]
    set north_row [lrange $tiles end-1 end]
    foreach inst $south_row {
      lappend channels [list "[$inst getName] to south edge" [expr { [[$inst getBBox] yMin] - [$die yMin] }]]
    }
    foreach inst $north_row {
      lappend channels [list "[$inst getName] to north edge" [expr { [$die yMax] - [[$inst getBBox] yMax] }]]
    }
    foreach lower [lrange $tiles 0 end-2] upper [lrange $tiles 2 end] {
      lappend channels [list "[$lower getName] to [$upper getName]" \
        [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]]
    }
    foreach {west east} $tiles {
      lappend channels [list "[$west getName] to west edge" [expr { [[$west getBBox] xMin] - [$die xMin] }]]
      lappend channels [list "[$east getName] to east edge" [expr { [$die xMax] - [[$east getBBox] xMax] }]]
    }
  }
  set limit [expr { round($targets(channel_max_um) * $dbu) }]
  set wide {}
  set widest {none 0}
  foreach channel $channels {
    lassign $channel name gap
    puts [format "      %-26s %8.3f um" $name [um $gap]]
    if { $gap < 0 || $gap > $limit } {
      lappend wide [format "%s %.3f" $name [um $gap]]
    }
    if { $gap > [lindex $widest 1] } {
      set widest $channel
    }
  }
  set spine 0
  if { $placed } {
    set spine_x0 [tcl::mathfunc::max {*}[lmap {west east} $tiles { [$west getBBox] xMax }]]
    set spine_x1 [tcl::mathfunc::min {*}[lmap {west east} $tiles { [$east getBBox] xMin }]]
    set half [expr { $targets(tile_count) / 2 }]
    set middle_y0 [tcl::mathfunc::max {*}[lmap inst [lrange $tiles 0 [expr { $half - 1 }]] { [$inst getBBox] yMax }]]
    set middle_y1 [tcl::mathfunc::min {*}[lmap inst [lrange $tiles $half end] { [$inst getBBox] yMin }]]
    set spine [expr { $spine_x1 - $spine_x0 }]
  }
  item channels [expr { [llength $channels] > 0 && [llength $wide] == 0 }] \
    [format "%d channels, widest %.3f um (%s), at most %.1f, spine %.3f um %s" \
      [llength $channels] [um [lindex $widest 1]] [lindex $widest 0] $targets(channel_max_um) \
      [um $spine] [lrange $wide 0 3]]
}

# =============================================================================
# Keep-outs
# =============================================================================

# Cells are judged by their centres, because a globally placed cell may
# still overhang the core edge by part of its width until legalization. A
# tile keeps out its outline with the row halo that the flow cuts around it.
# A cell that is not yet on a row site may lie in that halo, since only
# legalization moves it out, so it is held to the tile less the halo.
set margin [expr { round($targets(keep_out_edge_um) * $dbu) }]
set halo_x 0
set halo_y 0
set halo_note ""
if { [llength $macros] > 0 } {
  if { [info exists ::env(MACRO_ROWS_HALO_X)] && [info exists ::env(MACRO_ROWS_HALO_Y)] } {
    set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
    set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
    set halo_note ", halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
  } else {
    set halo_note ", MACRO_ROWS_HALO_X or _Y not set"
  }
}
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict lappend rows $row_y [list $row_x [[$row getSite] getWidth] [[$row getBBox] xMax]]
}

set intruders {}
set unlegal 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set inside_edge [expr { $x >= [$die xMin] + $margin && $x <= [$die xMax] - $margin &&
                          $y >= [$die yMin] + $margin && $y <= [$die yMax] - $margin }]
  lassign [$inst getLocation] cell_x cell_y
  set on_site 0
  if { [dict exists $rows $cell_y] } {
    foreach segment [dict get $rows $cell_y] {
      lassign $segment row_x site_width row_end
      if { $cell_x >= $row_x && $cell_x < $row_end && ($cell_x - $row_x) % $site_width == 0 } {
        set on_site 1
      }
    }
  }
  set sign [expr { $on_site ? 1 : -1 }]
  incr unlegal [expr { !$on_site }]
  set inside_zone 0
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if { $x > $x0 - $sign * $halo_x && $x < $x1 + $sign * $halo_x &&
         $y > $y0 - $sign * $halo_y && $y < $y1 + $sign * $halo_y } {
      set inside_zone 1
      break
    }
  }
  if { !$inside_edge || $inside_zone } {
    lappend intruders [$inst getName]
  }
}
set halo_ok [expr { [llength $macros] == 0 || [info exists ::env(MACRO_ROWS_HALO_X)] }]
item keep_outs [expr { [llength $intruders] == 0 && $halo_ok }] \
  "[llength $intruders] cell centres in the $targets(keep_out_edge_um) um edge band or in [llength $zones] tile zones$halo_note, $unlegal cells off the row sites [lrange $intruders 0 4]"

# =============================================================================
# Pins
# =============================================================================

# Each signal port takes the first rule whose pattern matches its name. A
# span of spine keeps the pin between the tile columns, and middle keeps it
# in the channel between tile rows 1 and 2.
set spans(edge) {}
if { [info exists placed] && $placed } {
  set spans(spine)  [list x $spine_x0 $spine_x1]
  set spans(middle) [list y $middle_y0 $middle_y1]
}

set off_edge {}
set off_layer {}
set unmatched {}
set signal_pins 0
set supply_shapes 0
set supply_off {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        incr supply_shapes
        set layer [[$box getTechLayer] getName]
        if { $layer ni $targets(supply_pin_layers) } {
          lappend supply_off "$name ($layer)"
        }
      }
    }
    continue
  }
  incr signal_pins
  set rule {}
  foreach entry $targets(pin_edges) {
    if { [string match [lindex $entry 0] $name] } {
      set rule $entry
      break
    }
  }
  if { $rule == {} } {
    lappend unmatched $name
    continue
  }
  lassign $rule pattern edge span layers
  if { [llength $bpins] == 0 } {
    lappend off_edge "$name (unplaced)"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      switch $edge {
        east  { set on_edge [expr { [$box xMax] == [$die xMax] }] }
        west  { set on_edge [expr { [$box xMin] == [$die xMin] }] }
        north { set on_edge [expr { [$box yMax] == [$die yMax] }] }
        south { set on_edge [expr { [$box yMin] == [$die yMin] }] }
        default { set on_edge 0 }
      }
      if { ![info exists spans($span)] } {
        set on_edge 0
      } elseif { [llength $spans($span)] > 0 } {
        lassign $spans($span) axis low high
        if { $axis == "x" } {
          set on_edge [expr { $on_edge && [$box xMin] >= $low && [$box xMax] <= $high }]
        } else {
          set on_edge [expr { $on_edge && [$box yMin] >= $low && [$box yMax] <= $high }]
        }
      }
      if { !$on_edge } {
        lappend off_edge "$name ($edge $span)"
      }
      set layer [[$box getTechLayer] getName]
      if { $layer ni $layers } {
        lappend off_layer "$name ($layer)"
      }
    }
  }
}
item pin_edge [expr { [llength $off_edge] == 0 && [llength $unmatched] == 0 && $signal_pins > 0 }] \
  "$signal_pins signal pins by [llength $targets(pin_edges)] rules, [llength $off_edge] off their edge or span, [llength $unmatched] under no rule [lrange [concat $unmatched $off_edge] 0 4]"
item pin_layers [expr { [llength $off_layer] == 0 && $signal_pins > 0 }] \
  "[llength $off_layer] signal pins off the layers of their rule [lrange $off_layer 0 4]"
item supply_pins [expr { [llength $supply_off] == 0 && ($supply_shapes > 0 || [llength $targets(supply_pin_layers)] == 0) }] \
  "$supply_shapes supply pin shapes, [llength $supply_off] off {$targets(supply_pin_layers)} [lrange $supply_off 0 4]"

# =============================================================================
# Macros
# =============================================================================

set wrong {}
foreach inst $macros {
  set want ""
  foreach {pattern orient} $targets(macro_orient) {
    if { [string match $pattern [$inst getName]] } {
      set want $orient
      break
    }
  }
  if { $want == "" || [$inst getOrient] != $want } {
    lappend wrong "[$inst getName]([$inst getOrient])"
  }
}
item macro_orient [expr { [llength $wrong] == 0 }] \
  "[llength $macros] macros, [llength $wrong] not as the targets give [lrange $wrong 0 4]"

# =============================================================================
# Scan chains
# =============================================================================

set chain_faults {}

# Settings against the targets
if { ![info exists ::env(SCAN_CHAIN_CLOCKS)] } {
  lappend chain_faults "SCAN_CHAIN_CLOCKS not set"
} elseif { $::env(SCAN_CHAIN_CLOCKS) != $targets(scan_chain_clocks) } {
  lappend chain_faults "SCAN_CHAIN_CLOCKS is $::env(SCAN_CHAIN_CLOCKS)"
}
set bits_setting {}
if { [info exists ::env(SCAN_CHAIN_BITS)] && $::env(SCAN_CHAIN_BITS) != "" } {
  set bits_setting $::env(SCAN_CHAIN_BITS)
} else {
  for { set chain 0 } { $chain < [llength $targets(scan_chain_clocks)] } { incr chain } {
    lappend bits_setting $chain
  }
}
if { $bits_setting != $targets(scan_chain_bits) } {
  lappend chain_faults "flow stitches bits $bits_setting"
}

set ports 0
foreach bterm [$block getBTerms] {
  if { [string match "$targets(scan_in_port)\\\[*" [$bterm getName]] } {
    incr ports
  }
}
if { $ports != $targets(scan_chain_count) } {
  lappend chain_faults "$ports scan inputs"
}

# Own chains, walked flop by flop
set own_lengths {}
set chained 0
foreach bit $targets(scan_chain_bits) clock $targets(scan_chain_clocks) {
  set in_port  "$targets(scan_in_port)\[$bit\]"
  set out_port "$targets(scan_out_port)\[$bit\]"
  if { [catch { scan_walk_chain $block $in_port $out_port } walked] } {
    lappend chain_faults "chain $bit: $walked"
    continue
  }
  set chain [lindex $walked 0]
  set roots {}
  foreach inst $chain {
    if { [catch { scan_clock_root [$inst findITerm CLK] } root] } {
      set root "untraced"
    }
    if { $root ni $roots } {
      lappend roots $root
    }
  }
  if { $roots != [list $clock] } {
    lappend chain_faults "chain $bit clocked by $roots, target $clock"
  }
  lappend own_lengths [llength $chain]
  incr chained [llength $chain]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [scan_is_scan_flop $inst] } {
    incr scan_flops
  }
}
if { $chained != $scan_flops } {
  lappend chain_faults "$chained of $scan_flops scan flops are on a chain"
}

# Tile chains: tile t brings its chain j out on bit t x (its chain count) + j,
# through buffers only. Each tile chain is clocked from the tile pin that
# the tile's own targets give, and that pin must trace to the same port.
set tile_chains 0
if { [info exists targets(tile_count)] } {
  set tile_chain_count [llength $targets(tile_scan_clocks)]
  for { set index 0 } { $index < $targets(tile_count) } { incr index } {
    set inst [$block findInst "u_tile$index"]
    if { $inst == "NULL" } {
      lappend chain_faults "u_tile$index missing"
      continue
    }
    set tile_ports 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [string match "$targets(scan_in_port)\\\[*" [$mterm getName]] } {
        incr tile_ports
      }
    }
    if { $tile_ports != $tile_chain_count } {
      lappend chain_faults "u_tile$index has $tile_ports scan inputs for $tile_chain_count chains"
      continue
    }
    set chain -1
    foreach pin $targets(tile_scan_clocks) {
      incr chain
      set bit [expr { $index * $tile_chain_count + $chain }]
      set in_term  [$block findBTerm "$targets(scan_in_port)\[$bit\]"]
      set tile_in  [$inst findITerm "$targets(scan_in_port)\[$chain\]"]
      set tile_out [$inst findITerm "$targets(scan_out_port)\[$chain\]"]
      set sinks {}
      if { $in_term != "NULL" && [$in_term getNet] != "NULL" } {
        set sinks [fanout_sinks [$in_term getNet]]
      }
      if { $sinks != [list $tile_in] } {
        lappend chain_faults "scan_in\[$bit\] reaches [llength $sinks] pins, not u_tile$index/scan_in\[$chain\] alone"
        continue
      }
      set sinks {}
      if { [$tile_out getNet] != "NULL" } {
        set sinks [fanout_sinks [$tile_out getNet]]
      }
      if { [llength $sinks] != 1 || ![string match "*dbBTerm*" [lindex $sinks 0]] ||
           [[lindex $sinks 0] getName] != "$targets(scan_out_port)\[$bit\]" } {
        lappend chain_faults "u_tile$index/scan_out\[$chain\] does not reach scan_out\[$bit\] alone"
        continue
      }
      if { [catch { scan_clock_root [$inst findITerm $pin] } root] || $root != $pin } {
        lappend chain_faults "u_tile$index/$pin clocked from $root"
        continue
      }
      incr tile_chains
    }
  }
}

set chain_total [expr { [llength $own_lengths] + $tile_chains }]
if { $chain_total != $targets(scan_chain_count) } {
  lappend chain_faults "$chain_total chains traced"
}
item scan_chains [expr { [llength $chain_faults] == 0 }] \
  "$chain_total of $targets(scan_chain_count) chains traced, [llength $own_lengths] own of {$own_lengths} flops on {$targets(scan_chain_clocks)}, $tile_chains through tiles [lrange $chain_faults 0 3]"

# =============================================================================
# Routing layers
# =============================================================================

# Settings within the targets, supply shapes above the highest routing
# layer only on the power layers, and at a level with tiles every layer
# below it blocked over the tile, so that only that layer crosses a tile.
lassign $targets(routing_layers) lowest highest
set low_level  [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set settings_ok 0
set settings "not set"
if { [info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)] } {
  set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set settings_ok [expr { $min_level >= $low_level && $max_level == $high_level }]
  set settings "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set high_shapes 0
set power_shapes 0
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$box isVia] || [$layer getRoutingLevel] <= $high_level } {
        continue
      }
      if { $supply && [$layer getName] in $targets(power_only_layers) } {
        incr power_shapes
      } else {
        incr high_shapes
      }
    }
  }
}
set open_layers {}
set tile_note ""
if { [info exists targets(tile_count)] } {
  set masters [lsort -unique [lmap inst $macros { $inst getMaster }]]
  foreach master $masters {
    set width  [$master getWidth]
    set height [$master getHeight]
    for { set level 1 } { $level < $high_level } { incr level } {
      set covered 0.0
      foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if { $layer != "NULL" && [$layer getType] == "ROUTING" && [$layer getRoutingLevel] == $level } {
          set covered [expr { $covered + double([$obstruction getDX]) * [$obstruction getDY] }]
        }
      }
      # The tile's own core margin stays open for its pins
      set inner [expr { ($width - 2.0 * $targets(tile_open_edge_um) * $dbu) *
                        ($height - 2.0 * $targets(tile_open_edge_um) * $dbu) }]
      if { $covered < $inner } {
        lappend open_layers "[$master getName] level $level"
      }
    }
  }
  set tile_note ", [llength $open_layers] tile layers below $highest not blocked"
}
item routing_layers [expr { $settings_ok && $high_shapes == 0 && [llength $open_layers] == 0 }] \
  "flow routes $settings, target $lowest to $highest, $high_shapes shapes and $power_shapes supply shapes on {$targets(power_only_layers)} above $highest$tile_note [lrange $open_layers 0 3]"

# =============================================================================
# Drain port stage 1
# =============================================================================

# Registers whose D input a named port drives through buffers and inverters
# alone, each held to its own pin by Manhattan distance from its centre.
if { [info exists targets(stage_one_ports)] } {
  set limit [expr { $targets(stage_one_max_um) * $dbu }]
  set ports 0
  set without {}
  set registers 0
  set far 0
  set worst {0 none none}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $targets(stage_one_ports) {
      if { [string match $pattern $name] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    incr ports
    set pin_box [$bterm getBBox]
    lassign [centre $pin_box] pin_x pin_y
    set found 0
    if { [$bterm getNet] != "NULL" } {
      foreach sink [fanout_sinks [$bterm getNet]] {
        if { ![string match "*dbITerm*" $sink] || [[$sink getMTerm] getName] != "D" ||
             ![[[$sink getInst] getMaster] isSequential] } {
          continue
        }
        incr found
        set register [$sink getInst]
        lassign [centre [$register getBBox]] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $distance > $limit } {
          incr far
        }
        if { $distance > [lindex $worst 0] } {
          set worst [list $distance [$register getName] $name]
        }
      }
    }
    incr registers $found
    if { $found == 0 } {
      lappend without $name
    }
  }
  item stage_one [expr { $registers > 0 && $far == 0 }] \
    [format "%d registers from %d ports, %d over %.1f um, farthest %.3f um %s from %s, ports without a register %d %s" \
      $registers $ports $far $targets(stage_one_max_um) [um [lindex $worst 0]] \
      [lindex $worst 1] [lindex $worst 2] [llength $without] [lrange $without 0 2]]
}

if { $failures > 0 } {
  puts "check_floorplan: $failures of $items items failed"
  exit 1
}
puts "check_floorplan: all $items items passed"
