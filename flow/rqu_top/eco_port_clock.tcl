# =============================================================================
# eco_port_clock.tcl : Clock gates of the drain port moved up the tree
# =============================================================================

# The drain port's registers hold most of the top's port registers, whose
# clock arrivals at SS must lie within the port bound of their mean. Its
# clock gates are sinks of the tree, and their registers arrive the gate's
# delay and its own small tree later than the stage-1 registers around them.
# In release run R5 the tree put four delay buffers and a leaf buffer ahead
# of the control gate, and its row_valid register arrived 48.7 ps after the
# mean of the port registers at SS, where the bound is 47.2 ps.
#
# A gate whose latest register lies more than ECO_PORT_CLOCK_TARGET_PS after
# the mean arrival of the drain port's registers at SS therefore has its
# clock pin moved to the input of the buffer that drives it, one buffer at a
# time and at most two, while its registers keep ECO_PORT_CLOCK_SETUP_PS of
# setup slack at SS. Both nets lose their wires and are routed again.
set target_ps    $::env(ECO_PORT_CLOCK_TARGET_PS)
set setup_ps     $::env(ECO_PORT_CLOCK_SETUP_PS)
set max_stages   2
set block        [ord::get_db_block]

# Latest rising arrival of clk at a pin at SS. A pin's arrival property
# gives the worst over every scene loaded, so the figure is read from
# report_arrival.
proc clk_arrival_ss { pin } {
  sta::redirect_string_begin
  set failed [catch { report_arrival -scene slow $pin } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    utl::error FLW 980 "eco_port_clock: report_arrival at [get_full_name $pin]: $message"
  }
  if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    utl::error FLW 981 "eco_port_clock: no rising clk arrival at [get_full_name $pin]: $text"
  }
  return $late
}

# Clock pins of the registers that a gate clocks, through its buffers
proc gated_clock_pins { gate } {
  global block
  set pins {}
  set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [$inst findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc latest_arrival { pins } {
  set latest -1e9
  foreach pin $pins {
    set latest [expr { max($latest, [clk_arrival_ss $pin]) }]
  }
  return $latest
}

# Worst setup slack at SS into the registers of a gate
proc gated_setup { pins } {
  set data {}
  foreach pin $pins {
    set inst [get_property $pin full_name]
    set cell [file dirname $inst]
    lappend data {*}[get_pins -quiet $cell/D]
  }
  set worst 1e9
  foreach path [find_timing_paths -to $data -path_delay max -corner slow -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# The clock pin of a gate onto another net, and the wires of both removed
proc move_clock_pin { gate net } {
  global block
  set iterm [[$block findInst $gate] findITerm CLK]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    set wire [$changed getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return $old
}

set registers {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match u_drain_port/* $name] } {
    continue
  }
  if { [string match *u_icg $name] } {
    lappend gates $name
  } elseif { [[$inst getMaster] isSequential] } {
    lappend registers [get_pins $name/CLK]
  }
}
if { [llength $registers] == 0 } {
  utl::error FLW 982 "eco_port_clock: no drain port register found."
}
set sum 0.0
foreach pin $registers {
  set sum [expr { $sum + [clk_arrival_ss $pin] }]
}
set mean [expr { $sum / [llength $registers] }]

set moved 0
foreach gate [lsort $gates] {
  set pins [gated_clock_pins $gate]
  if { [llength $pins] == 0 } {
    utl::error FLW 983 "eco_port_clock: $gate clocks no register."
  }
  set lag [expr { [latest_arrival $pins] - $mean }]
  set stage 0
  while { $lag > $target_ps && $stage < $max_stages } {
    set net    [[[$block findInst $gate] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input  [$buffer findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set old [move_clock_pin $gate [$input getNet]]
    set setup [gated_setup $pins]
    if { $setup < $setup_ps } {
      move_clock_pin $gate $old
      utl::info FLW 984 [format "eco_port_clock: %s stays after %s, setup %.1f ps at SS under %s ps" \
        $gate [$buffer getName] $setup $setup_ps]
      break
    }
    incr stage
    incr moved
    set lag [expr { [latest_arrival $pins] - $mean }]
    utl::info FLW 985 [format "eco_port_clock: %s moved ahead of %s, latest register %.1f ps after the mean at SS, setup %.1f ps" \
      $gate [$buffer getName] $lag $setup]
  }
  utl::info FLW 986 [format "eco_port_clock: %s latest register %.1f ps after the drain port's mean %.1f ps at SS after %d moves" \
    $gate $lag $mean $stage]
}
utl::info FLW 987 "eco_port_clock: $moved clock pin moves over [llength $registers] drain port registers."
