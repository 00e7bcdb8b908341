# =============================================================================
# stage1_branch.tcl : Trial of run N2, stage-1 gates moved up the tree
# =============================================================================

# Run N2 sourced this from post_cts.tcl ahead of cts_repair.tcl, with
# STAGE1_CLOCK_ADVANCE set. It is not part of the flow (runs/rqu_top_n1.rst).
# Each drain slice clock gate is moved up its clock path by that many delay
# buffers, and tree buffers left without loads are removed.

set block   [ord::get_db_block]
set advance $::env(STAGE1_CLOCK_ADVANCE)

proc ::clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_drain_port/g_slice\\?\[[0-9]+\\?\]\.u_gate/u_icg$} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set skipped 0
  while { $skipped < $advance } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" || ![string match *delaybuf_* [$driver getName]] } {
      if { $driver eq "NULL" || ![string match clkbuf_* [$driver getName]] } {
        break
      }
    } else {
      incr skipped
    }
    set net [[clock_input $driver] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
  utl::info FLW 990 "stage1_branch: [$inst getName] on [$net getName], $skipped delay buffers skipped"
}

# Unloaded buffers of the tree
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![string match *delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    if { [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0 } {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
utl::info FLW 991 "stage1_branch: $moved clock gates moved, $removed unloaded tree buffers removed"
