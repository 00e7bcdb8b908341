# =============================================================================
# scan_trace.tcl : Clock-domain and scan-chain tracing in odb
# =============================================================================

# Procedures are global because ORFS sources hooks inside a procedure.

proc ::scan_is_scan_flop { inst } {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc ::scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc ::scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc ::scan_is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Port that clocks a pin, traced back through repeaters and clock gates
proc ::scan_clock_root { iterm } {
  set net [$iterm getNet]
  set hops 0
  while { $hops < 64 } {
    if { $net == "NULL" } {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is floating"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_repeater $inst] } {
      set net [[lindex [scan_signal_inputs $inst] 0] getNet]
    } elseif { [string match "AO22*" $master] && [string match "*clock_mux*" [$inst getName]] } {
      # A test clock mux belongs to the domain of its functional input
      set net [[$inst findITerm A1] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
    }
    incr hops
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Sinks reached from a net through repeaters: {iterm_or_bterm kind inverted}
proc ::scan_reach { net inverted } {
  set reached {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend reached [list $bterm port $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [scan_is_scan_flop $inst] && $pin == "SI" } {
      lappend reached [list $iterm si $inverted]
    } elseif { [scan_is_repeater $inst] } {
      set flip [string match "*INV*" [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend reached {*}[scan_reach [$output getNet] [expr { $inverted ^ $flip }]]
        }
      }
    }
  }
  return $reached
}

# Chain from a scan input port to a scan output port, as a list of
# instances, with the number of repeater inversions outside the flops.
proc ::scan_walk_chain { block in_port out_port } {
  set bterm [$block findBTerm $in_port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "scan input $in_port is missing or open"
  }
  set net [$bterm getNet]
  set chain {}
  set inversions 0
  while { 1 } {
    set reached [scan_reach $net 0]
    set next {}
    set ends {}
    foreach hit $reached {
      lassign $hit object kind inverted
      if { $kind == "si" } {
        lappend next [list [$object getInst] $inverted]
      } elseif { [$object getName] == $out_port } {
        lappend ends $inverted
      }
    }
    if { [llength $ends] == 1 && [llength $next] == 0 } {
      incr inversions [lindex $ends 0]
      return [list $chain $inversions]
    }
    if { [llength $next] != 1 || [llength $ends] != 0 } {
      error "chain from $in_port forks or breaks after [llength $chain] flops"
    }
    lassign [lindex $next 0] inst inverted
    incr inversions $inverted
    if { [lsearch -exact $chain $inst] >= 0 } {
      error "chain from $in_port loops at [$inst getName]"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      error "scan flop [$inst getName] has no QN net"
    }
  }
}
