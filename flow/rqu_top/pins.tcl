# =============================================================================
# pins.tcl : Top-level pins by edge and interface
# =============================================================================

source [file join [file dirname [info script]] outline.tcl]

# Supply straps on a layer that reach into a band along an edge, as
# intervals across the edge
proc strap_intervals { layer_name axis band_lo band_hi } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set intervals {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        if { $axis eq "x" } {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along0 along1 across0 across1
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along0 along1 across0 across1
        }
        if { $along1 < round($band_lo * $dbu) || $along0 > round($band_hi * $dbu) } {
          continue
        }
        lappend intervals [list $across0 $across1]
      }
    }
  }
  return $intervals
}

# Every step-th track between lo and hi that no strap blocks, for each
# layer, merged and sorted
proc pin_slots { layers step axis lo hi band_lo band_hi } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slots {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set pitch [$layer getPitch]
    set grid [$block findTrackGrid $layer]
    if { $axis eq "x" } {
      set tracks [lsort -integer [$grid getGridX]]
    } else {
      set tracks [lsort -integer [$grid getGridY]]
    }
    set straps [strap_intervals $name $axis $band_lo $band_hi]
    set free {}
    foreach track $tracks {
      if { $track < round($lo * $dbu) || $track > round($hi * $dbu) } {
        continue
      }
      set blocked 0
      foreach strap $straps {
        lassign $strap strap_lo strap_hi
        if { $track > $strap_lo - $pitch && $track < $strap_hi + $pitch } {
          set blocked 1
          break
        }
      }
      if { !$blocked } {
        lappend free $track
      }
    }
    set index 0
    foreach track $free {
      if { $index % $step == 0 } {
        lappend slots [list [expr { double($track) / $dbu }] $name]
      }
      incr index
    }
  }
  return [lsort -real -index 0 $slots]
}

# Bit ports of a bus, lowest bit first
proc bus_bits { pattern } {
  set bits {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if { [regexp {\[([0-9]+)\]$} $name -> bit] } {
      lappend bits [list $bit $name]
    } else {
      lappend bits [list 0 $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Place names on the middle slots of an edge
proc place_edge { names slots edge } {
  set count [llength $names]
  set spare [expr { [llength $slots] - $count }]
  if { $spare < 0 } {
    error "pins: $count pins on the $edge edge, only [llength $slots] slots"
  }
  set first [expr { $spare / 2 }]
  set die_width  $outline::die_width
  set die_height $outline::die_height
  foreach name $names slot [lrange $slots $first [expr { $first + $count - 1 }]] {
    lassign $slot position layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr { double([$layer getWidth]) / [[ord::get_db_block] getDefUnits] }]
    set length [expr { max(0.3, [$layer getArea] / $width) }]
    switch $edge {
      south { set size [list $width $length] ; set location [list $position [expr { $length / 2 }]] }
      north { set size [list $width $length] ; set location [list $position [expr { $die_height - $length / 2 }]] }
      west  { set size [list $length $width] ; set location [list [expr { $length / 2 }] $position] }
      east  { set size [list $length $width] ; set location [list [expr { $die_width - $length / 2 }] $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um" $count $edge \
    [lindex $slots $first 0] [lindex $slots [expr { $first + $count - 1 }] 0]]
}

lassign $outline::core core_x0 core_y0 core_x1 core_y1

# A strap on a pin's layer within this distance of the edge would turn
# the pin's wire aside before it reaches its register.
set band 10.0
set spine_x0 [expr { $outline::west_x + $outline::tile_width + $outline::halo_x }]
set spine_x1 [expr { $outline::east_x - $outline::halo_x }]

# -----------------------------------------------------------------------------
# South edge: drain port and core clock
# -----------------------------------------------------------------------------

# Each tile's bits sit on its own side of the spine, row 0 outermost,
# so that no group crosses another on its way north.
set drain_bits [bus_bits drn_data*]
set tile_bits [expr { [llength $drain_bits] / [llength $outline::tiles] }]
proc tile_group { bits index width } {
  return [lrange $bits [expr { $index * $width }] [expr { ($index + 1) * $width - 1 }]]
}

set south {}
foreach index {0 2 4 6} {
  lappend south {*}[tile_group $drain_bits $index $tile_bits]
}
lappend south {*}[bus_bits drn_valid] {*}[bus_bits clk] {*}[bus_bits drn_credit]
foreach index {7 5 3 1} {
  lappend south {*}[tile_group $drain_bits $index $tile_bits]
}
place_edge $south [pin_slots $outline::south_layers $outline::south_step x $spine_x0 $spine_x1 0 [expr { $core_y0 + $band }]] south

# -----------------------------------------------------------------------------
# North edge: write port
# -----------------------------------------------------------------------------

set write_bits [bus_bits wr_data*]
set element_bits [expr { [llength $write_bits] / [llength $outline::tiles] }]

set north {}
foreach index {6 4 2 0} {
  lappend north {*}[tile_group $write_bits $index $element_bits]
}
lappend north {*}[bus_bits wr_scale*] {*}[bus_bits wr_valid]
foreach index {1 3 5 7} {
  lappend north {*}[tile_group $write_bits $index $element_bits]
}
place_edge $north [pin_slots {M5 M7} 2 x $spine_x0 $spine_x1 \
  [expr { $core_y1 - $band }] $outline::die_height] north

# -----------------------------------------------------------------------------
# West and east edges: ring, resets, test
# -----------------------------------------------------------------------------

set channel_y0 [expr { [lindex $outline::row_y 1] + $outline::tile_height + $outline::halo_y }]
set channel_y1 [expr { [lindex $outline::row_y 2] - $outline::halo_y }]

set west [concat [bus_bits ring_in_valid] [bus_bits ring_in_data*] [bus_bits rst_n] \
  [bus_bits ring_clk] [bus_bits ring_rst_n] [bus_bits ring_out_valid] [bus_bits ring_out_data*]]
place_edge $west [pin_slots {M4 M6} 2 y $channel_y0 $channel_y1 0 [expr { $core_x0 + $band }]] west

set east [concat [bus_bits scan_in*] [bus_bits test_mode] [bus_bits scan_clk] \
  [bus_bits scan_en] [bus_bits scan_out*]]
place_edge $east [pin_slots {M4 M6} 2 y $channel_y0 $channel_y1 \
  [expr { $core_x1 - $band }] $outline::die_width] east

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}
