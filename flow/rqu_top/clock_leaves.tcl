# =============================================================================
# clock_leaves.tcl : Long leaf nets of the clock tree split at their far sinks
# =============================================================================

# The row pipe's 68 registers on u_row_pipe/pipe_clk spread over 177 um of
# the spine, and the tree builder gave them leaves of up to 15 sinks. One
# leaf buffer drove registers 67 um away, and sign-off read 62.6 ps of clock
# slew at TT there in the release build, against the 60 ps limit. A leaf
# whose farthest sink lies more than CLOCK_LEAF_REACH um from its buffer
# gets a second buffer at the centroid of the sinks that lie more than half
# that far, which then drives them alone. A buffer so placed more than
# CLOCK_LEAF_REACH um from the leaf's own buffer is fed through repeaters,
# evenly spaced on the line between the two, so that no wire of the leaf
# is longer than that: in the first run with dummy loads ignored, the tree
# builder's buffer of one row pipe leaf at y = 122 um drove the new buffers
# of its far sinks up to 140 um away, and the global route estimate read
# 189 ps of clock slew at TT at the farthest. Setup and hold are repaired
# after this, with the tree as it then stands.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr { $::env(CLOCK_LEAF_REACH) * $dbu }]
set master $::env(CLOCK_LEAF_BUFFER)

proc ::leaf_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc ::leaf_order { a b } {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  if { $ay != $by } {
    return [expr { $ay < $by ? -1 : 1 }]
  }
  return [expr { $ax < $bx ? -1 : ($ax > $bx ? 1 : 0) }]
}

set leaves [lmap net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  set net
}]
set split 0
set repeated 0
foreach net $leaves {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set origin [[$driver getInst] getLocation]
  set far {}
  set farthest 0
  # Leaves of flip-flops alone: the nets to clock gates, tiles and tree
  # buffers keep the balance that the tree builder gave them. The builder's
  # dummy loads (clkload*) stay on the leaf and do not count, because in
  # release run R8 one on a leaf of the row pipe kept its eight registers,
  # 138 um apart, from being split (153.6 ps of clock slew at TT).
  set flops_only 1
  foreach iterm [$net getITerms] {
    if { [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    if { [$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK"
         || [string match ICG* [[[$iterm getInst] getMaster] getName]]) } {
      set flops_only 0
    }
  }
  if { !$flops_only } {
    continue
  }
  set sinks {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      lappend sinks $iterm
      set farthest [expr { max($farthest, [leaf_distance $origin [[$iterm getInst] getLocation]]) }]
    }
  }
  if { $farthest <= $reach } {
    continue
  }
  # Groups of sinks within half the reach of their first member, taken in
  # order of y and then x. A group farther than half the reach from the
  # leaf buffer gets a buffer of its own at its centroid.
  set sinks [lsort -command leaf_order $sinks]
  while { [llength $sinks] > 0 } {
    set first [[[lindex $sinks 0] getInst] getLocation]
    set group {}
    set rest {}
    foreach iterm $sinks {
      if { [leaf_distance $first [[$iterm getInst] getLocation]] <= $reach / 2 } {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sinks $rest
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    set centre [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
                     [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    if { [leaf_distance $origin $centre] <= $reach / 2 } {
      continue
    }
    set loads [lmap iterm $group { get_pins [$iterm getName] }]
    set x [expr { [lindex $centre 0] / double($dbu) }]
    set y [expr { [lindex $centre 1] / double($dbu) }]
    # insert_buffer numbers both names from one counter, so the buffer and
    # the net get prefixes of their own: with one prefix, a net could take
    # the name of an earlier buffer in the same module, which the netlist
    # cannot hold (sign-off then read no parasitics for it)
    set inserted [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
      -buffer_name clkleaf_buf -net_name clkleaf_net]
    if { $inserted eq "" } {
      utl::error FLW 976 "clock_leaves: no buffer inserted on [$net getName]."
    }
    utl::info FLW 977 [format "clock_leaves: %s reaches %.1f um; %s drives %d of its sinks from (%.2f, %.2f) um" \
      [$net getName] [expr { $farthest / double($dbu) }] [get_full_name $inserted] [llength $group] $x $y]
    incr split
    # Repeaters from the far end back towards the leaf's buffer, each put on
    # the leaf net with the one after it as its load
    set length [leaf_distance $origin $centre]
    set segments [expr { int(ceil($length / double($reach))) }]
    set head [get_pins -of_objects $inserted -filter "direction == input"]
    lassign $origin ox oy
    lassign $centre cx cy
    for { set i [expr { $segments - 1 }] } { $i >= 1 } { incr i -1 } {
      set rx [expr { ($ox + ($cx - $ox) * $i / double($segments)) / double($dbu) }]
      set ry [expr { ($oy + ($cy - $oy) * $i / double($segments)) / double($dbu) }]
      set repeater [insert_buffer -buffer_cell $master -load_pins $head -location [list $rx $ry] \
        -buffer_name clkleaf_rep -net_name clkleaf_repnet]
      if { $repeater eq "" } {
        utl::error FLW 994 "clock_leaves: no repeater inserted on [$net getName]."
      }
      utl::info FLW 995 [format "clock_leaves: %s repeats %s from (%.2f, %.2f) um" \
        [get_full_name $repeater] [get_full_name $head] $rx $ry]
      set head [get_pins -of_objects $repeater -filter "direction == input"]
      incr repeated
    }
  }
}
utl::info FLW 978 "clock_leaves: $split buffers and $repeated repeaters added on leaf nets."
