# =============================================================================
# handoff_sdc.tcl : Stand-alone SDC of one level, mode and corner
# =============================================================================

# Run in openroad with HANDOFF_ODB, HANDOFF_LIBS, HANDOFF_SPEF, HANDOFF_SDC
# and HANDOFF_OUT set, from the project's root.

set out $::env(HANDOFF_OUT)
set failures 0

proc item { name pass detail } {
  global failures
  if { !$pass } {
    incr failures
  }
  puts [format "%-4s  %-22s %s" [expr { $pass ? "PASS" : "FAIL" }] $name $detail]
}

# -----------------------------------------------------------------------------
# Corner and database
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Sign-off writes a flat layout's SPEF with a divider of its own, because a
# slash is then part of a name
set spef $::env(HANDOFF_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

# Every kind of constraint that the files set must be in the written file
set kinds {create_clock set_case_analysis set_clock_uncertainty set_timing_derate set_max_delay
           set_false_path set_driving_cell set_load set_input_delay set_output_delay}
set called {}
foreach kind $kinds {
  trace add execution $kind enter [list apply {{kind command op} { dict incr ::called $kind }} $kind]
}

# Read as sign-off reads them after the tree, so that each at_mean_arrival
# picks its reference pin from the propagated clocks of this one corner
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# -----------------------------------------------------------------------------
# Clock network parasitics
# -----------------------------------------------------------------------------

# A clock net that the SPEF misses moves the mean and the register nearest
# it. The tree's dummy loads drive nets without loads, which need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1 } {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if { [llength $pin] != 1 || ![sta::is_clock $pin] } {
    continue
  }
  set net [sta::Pin_net $pin]
  if { $net != "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1 } {
    lappend bare $name
  }
}
set partial 0
regexp {Found (\d+) partially} $annotation -> partial
item clock_parasitics [expr { [llength $bare] == 0 && $partial == 0 }] \
  "[llength $bare] clock drivers without parasitics[expr { [llength $bare] ? ", first [lindex $bare 0]" : "" }],\
 $partial drivers partly annotated"

set written $out.written
write_sdc -no_timestamp $written

# -----------------------------------------------------------------------------
# Written file
# -----------------------------------------------------------------------------

set stream [open $written]
set text [string map [list "\\\n" ""] [read $stream]]
close $stream
file delete $written

set commands {}
set rejected 0
set open_delays {}
set pins {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set command [lindex [regexp -inline {^\S+} $line] 0]
  dict incr commands $command
  # Names in braces may hold a dollar sign from synthesis
  regsub -all {\{[^{}]*\}} $line {{}} unbraced
  if { ![regexp {^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$} $command]
       || [regexp {\$|\[\s*expr} $unbraced] } {
    item statement 0 "not a plain SDC statement: $line"
    incr rejected
  }
  if { $command in {set_input_delay set_output_delay} } {
    if { [regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin] } {
      dict set pins $clock $pin 1
    } else {
      lappend open_delays $line
    }
  }
}

item statements [expr { $rejected == 0 }] "[llength [split $text \n]] lines, [dict size $commands] commands"
dict for {kind calls} $called {
  set kept [expr { [dict exists $commands $kind] ? [dict get $commands $kind] : 0 }]
  item $kind [expr { $kept > 0 }] "$calls calls, $kept statements"
}
item reference_pins [expr { [llength $open_delays] == 0 }] \
  [expr { [llength $open_delays] ? "[llength $open_delays] port delays without one, first: [lindex $open_delays 0]"
                                  : "every port delay has one" }]
dict for {clock chosen} $pins {
  item reference_$clock [expr { [dict size $chosen] == 1 }] [join [dict keys $chosen] " "]
}

if { $failures > 0 } {
  error "handoff_sdc: $failures items failed, $out not written"
}

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------

set name [file tail $out]
set rule [string repeat = 77]
set stream [open $out w]
puts $stream "# $rule"
puts $stream "# $name : [current_design] constraints, every port delay resolved"
puts $stream "# $rule"
puts $stream ""
puts $stream "# Written by scripts/handoff_sdc.tcl from $::env(HANDOFF_SDC),"
puts $stream "# read on $::env(HANDOFF_ODB)"
puts $stream "# with $spef alone."
puts $stream ""
puts -nonewline $stream $text
close $stream
puts "handoff_sdc: wrote $out"
