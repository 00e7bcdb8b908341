# =============================================================================
# port_slacks.tcl : Worst port slacks of one level, mode and corner
# =============================================================================

# Run in sta with SLACKS_LIBS, SLACKS_NETLIST, SLACKS_DESIGN, SLACKS_SPEF,
# SLACKS_SDC and SLACKS_OUT set, from the project's root.

suppress_msg 1212
foreach library $::env(SLACKS_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLACKS_NETLIST)
link_design $::env(SLACKS_DESIGN)

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The project's files measure the clock tree while they are read, so the
# parasitics come first. They are read again after the constraints, because
# the timer keeps each net's reduced model from the first arrival on, and a
# load set later would not reach it. Sign-off's SPEF declares the divider |,
# but the netlist keeps its flat names as escaped paths, which the default
# divider finds.
read_spef $::env(SLACKS_SPEF)
set ::clock_tree_built 1
source $::env(SLACKS_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $::env(SLACKS_SPEF)

# Registers that at_mean_arrival picked, where the constraints call it
set chosen {}
if { [array exists ::clock_arrival::chosen] } {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend chosen [split $key ,]
  }
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set stream [open $::env(SLACKS_OUT) w]
foreach pair $chosen {
  puts $stream "reference [join $pair { }]"
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# Every driver of a loaded net must have parasitics
source [file join [file dirname [info script]] .. flow scripts parasitics_check.tcl]
lassign [unannotated_drivers] missing partial first
puts $stream "parasitics $missing $partial $first"

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

proc worst { name check args } {
  global stream
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  if { $worst == "" } {
    puts $stream "figure $name none"
  } else {
    puts $stream [format "figure %s %.4f %s %s" $name {*}$worst]
  }
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
worst input_setup  max -from $inputs
worst input_hold   min -from $inputs
worst output_setup max -to $outputs
worst output_hold  min -to $outputs
worst setup        max
worst hold         min

# -----------------------------------------------------------------------------
# Each port
# -----------------------------------------------------------------------------

foreach port [concat $inputs $outputs] {
  puts $stream "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
