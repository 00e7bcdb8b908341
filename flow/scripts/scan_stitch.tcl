# =============================================================================
# scan_stitch.tcl : Stitch scan chains by location after global placement
# =============================================================================

source [file join $::env(RQU_SCRIPTS) scan_trace.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set in_base  $::env(SCAN_IN_PORT)
set out_base $::env(SCAN_OUT_PORT)
set clocks   $::env(SCAN_CHAIN_CLOCKS)
if { [info exists ::env(SCAN_CHAIN_BITS)] && $::env(SCAN_CHAIN_BITS) != "" } {
  set bits $::env(SCAN_CHAIN_BITS)
} else {
  set bits {}
  for { set chain 0 } { $chain < [llength $clocks] } { incr chain } {
    lappend bits $chain
  }
}

# =============================================================================
# Scan flops by clock domain
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  if { [scan_is_scan_flop $inst] } {
    lappend flops $inst
  }
}

foreach clock [lsort -unique $clocks] {
  set domain($clock) {}
}
set domain_of [dict create]
foreach inst $flops {
  if { [catch { scan_clock_root [$inst findITerm CLK] } root] } {
    utl::error FLW 931 "Clock trace failed: $root"
  }
  if { ![info exists domain($root)] } {
    utl::error FLW 932 "[$inst getName] is clocked from $root, which has no chain."
  }
  lassign [$inst getLocation] x y
  lappend domain($root) [list $inst $x $y]
  dict set domain_of $inst $root
}

# First stages of synchronizers: D comes straight from a flop of another domain
proc ::scan_is_first_stage { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [scan_is_scan_flop $source] } {
      return [expr { [dict get $domain_of $source] != [dict get $domain_of $inst] }]
    }
    if { ![scan_is_repeater $source] } {
      return 0
    }
    set net [[lindex [scan_signal_inputs $source] 0] getNet]
  }
  return 0
}

# =============================================================================
# Order
# =============================================================================

# Each domain's flops are cut into bands of equal count from south to north,
# one band a chain. A band is walked in stripes of six rows, the first from
# east to west, so each chain starts and ends near the pins on the east edge.
set stripe [expr { round(6 * 0.27 * $dbu) }]

set chain_order {}
foreach clock [lsort -unique $clocks] {
  set members {}
  for { set chain 0 } { $chain < [llength $clocks] } { incr chain } {
    if { [lindex $clocks $chain] == $clock } {
      lappend members $chain
    }
  }
  set sorted [lsort -integer -index 2 $domain($clock)]
  set total [llength $sorted]
  set count [llength $members]
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $part * $total / $count }]
    set last  [expr { ($part + 1) * $total / $count - 1 }]
    set band  [lrange $sorted $first $last]
    set base  [lindex [lindex $band 0] 2]

    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set row [expr { ($y - $base) / $stripe }]
      set key [expr { $row % 2 ? $x : -$x }]
      lappend keyed [list $inst $row $key]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }

    # Move the last flop that is not a first stage to the tail
    for { set tail [expr { [llength $order] - 1 }] } { $tail >= 0 } { incr tail -1 } {
      if { ![scan_is_first_stage [lindex $order $tail] $domain_of] } {
        break
      }
    }
    if { $tail < 0 } {
      utl::error FLW 933 "Chain [lindex $members $part] has only synchronizer first stages."
    }
    set keep [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $keep]]

    dict set chain_order [lindex $members $part] $order
  }
}

# =============================================================================
# Connections
# =============================================================================

proc ::scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 934 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::scan_output_net { inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Walk back from the port through the
# port buffer to the tie cell, then hang the port side on the chain's tail.
proc ::scan_drive_output { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 935 "Scan port $name is missing."
  }
  set sink $bterm
  set tied [$bterm getNet]
  while { $tied != "NULL" } {
    set driver [scan_driver $tied]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match "TIE*" [[$inst getMaster] getName]] } {
      break
    }
    if { ![scan_is_repeater $inst] } {
      utl::error FLW 936 "Scan port $name is driven by [$inst getName], not by a tie cell."
    }
    set sink [lindex [scan_signal_inputs $inst] 0]
    set tied [$sink getNet]
  }
  $sink disconnect

  # Synthesis may tie the port with no buffer between. The chain's tail then
  # gets a port buffer of its own, placed in the core beside the pin.
  if { $sink == $bterm } {
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set label [string map {"\[" _ "\]" ""} $name]
    set buffer [odb::dbInst_create $block $buffer_master "${label}_buffer"]
    set port_net [odb::dbNet_create $block "${label}_port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
    set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $port_net
  }
  $sink connect $net
  if { $tied != "NULL" } {
    set driver [scan_driver $tied]
    if { [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
      if { $driver != "NULL" } {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}

set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_file w]
puts $report "# chain  clock  scan_in  scan_out  length  inverting"
puts $report "# Each flop's SI takes the QN of the flop before it, so every stage inverts."

dict for {chain order} $chain_order {
  set bit [lindex $bits $chain]
  set net [scan_port_net $block "$in_base\[$bit\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  scan_drive_output $block "$out_base\[$bit\]" $net

  set length [llength $order]
  puts $report "chain $bit [lindex $clocks $chain] $in_base\[$bit\] $out_base\[$bit\] $length [expr { $length % 2 }]"
  set position 0
  foreach inst $order {
    puts $report "  $position [$inst getName]"
    incr position
  }
  utl::info FLW 937 "Chain $bit on [lindex $clocks $chain]: $length flops."
}
close $report

foreach inst $flops {
  if { [[$inst findITerm SI] getNet] == "NULL" } {
    utl::error FLW 938 "[$inst getName] was left out of every chain."
  }
}

# Cells added since the floorplan have no supply connection yet
global_connect
