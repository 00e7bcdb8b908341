# =============================================================================
# drain_input_cells.tcl : Cells between the drain data inputs and stage 1
# =============================================================================

# Counts the repeaters (cells of one signal input and one output that hold
# no state) that lie between the top's drain data input ports and the first
# cell of any other kind, which is a stage-1 register. These are the port
# delay cells that the flow puts on every input and the hold cells that
# repair adds behind them (specification, section 10.5). The figure is a
# census for the run records; it passes or fails nothing.
#
#   CENSUS_ODB=<top database> openroad -exit -no_init -no_splash -threads 1 \
#     scripts/drain_input_cells.tcl

if { ![info exists ::env(CENSUS_ODB)] || ![file exists $::env(CENSUS_ODB)] } {
  puts stderr "drain_input_cells: CENSUS_ODB is not set or names no file"
  exit 1
}
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

set ports    0
set repeater 0
set deepest  0
set unended  0
array set masters {}
array set seen {}

foreach bterm [$block getBTerms] {
  if { ![string match {drn_data*} [$bterm getName]] } {
    continue
  }
  incr ports
  set net [$bterm getNet]
  if { $net == "NULL" } {
    incr unended
    continue
  }
  set frontier [list $net]
  set depth 0
  set reached_other 0
  while { [llength $frontier] > 0 } {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set inputs 0
        set output NULL
        foreach it [$inst getITerms] {
          if { [$it isInputSignal] } {
            incr inputs
          } elseif { [$it isOutputSignal] } {
            set output $it
          }
        }
        if { [$master isSequential] || $inputs != 1 || $output == "NULL" } {
          set reached_other 1
          continue
        }
        set name [$inst getName]
        if { [info exists seen($name)] } {
          continue
        }
        set seen($name) 1
        incr repeater
        incr masters([$master getName])
        if { [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
    if { [llength $next] > 0 } {
      incr depth
    }
    set frontier $next
  }
  if { !$reached_other } {
    incr unended
  }
  if { $depth > $deepest } {
    set deepest $depth
  }
}

if { $ports == 0 } {
  puts stderr "drain_input_cells: no drn_data port in [$block getName]"
  exit 1
}
puts [format "drain_input_cells: %d drn_data ports, %d repeaters before stage 1, at most %d deep" \
        $ports $repeater $deepest]
foreach name [lsort [array names masters]] {
  puts [format "drain_input_cells:   %-24s %6d" $name $masters($name)]
}
if { $unended > 0 } {
  puts stderr "drain_input_cells: $unended ports reach no register"
  exit 1
}
