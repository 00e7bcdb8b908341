# =============================================================================
# view_check.tcl : A tile's timing at its inputs, for comparison with its view
# =============================================================================

# OpenROAD script, run in the flow's environment for one corner. It reads the
# tile's final database with the SDC and the parasitics that its timing view
# was written from, times every data input from an ideal launch at its own
# clock port, and writes each input's worst setup and hold constraint for a
# rising and a falling input as write_timing_model defines them: hold is the
# negative hold slack, setup the period less the setup slack, with no
# uncertainty and no source latency. Each figure is written twice, with the
# SDC's derates and without them, since write_timing_model times at nominal
# delays. scripts/view_check.py compares the file with the view.

set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
  fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  default { utl::error FLW 961 "Unknown view corner $corner." }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

source [file join [file dirname [info script]] .. flow scripts parasitics_check.tcl]
lassign [unannotated_drivers] missing partial first
if { $missing > 0 || $partial > 0 } {
  utl::error FLW 962 "$missing drivers of loaded nets and $partial partly annotated drivers have no parasitics, first $first."
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
    lappend inputs $port
  }
}

# Each input is launched at zero from one clock at a time and timed to the
# registers of that clock alone, as the view's arcs relate each input to the
# clock port of the registers that it reaches
proc ::constraints { derating } {
  global inputs
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach port $inputs {
      unset_input_delay $port
      set_input_delay 0 -clock $clock $port
    }
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach {check kind} {min hold max setup} {
          foreach path [find_timing_paths -path_delay $check -${edge}_from $port -to $clock \
                          -group_path_count 1] {
            set end_clock [get_property $path endpoint_clock]
            if { $end_clock == "NULL" || $end_clock == "" || [get_name $end_clock] != $name } {
              continue
            }
            set slack [get_property $path slack]
            if { $kind == "hold" } {
              set value [expr { -$slack }]
            } else {
              set value [expr { [get_property $clock period] - $slack }]
            }
            lappend lines [format "%s\t%s\t%s\t%s\t%s\t%.4f" [get_full_name $port] $name \
                             $kind $edge $derating $value]
          }
        }
      }
    }
  }
  return $lines
}

set lines [constraints derated]
unset_timing_derate
lappend lines {*}[constraints nominal]

set out [open $::env(VIEW_CHECK_OUT) w]
puts $out "port\tclock\tcheck\tedge\tderating\tconstraint_ps"
foreach line $lines {
  puts $out $line
}
close $out
puts "view_check: [llength $inputs] inputs, [llength $lines] constraints in $::env(VIEW_CHECK_OUT)"
