# =============================================================================
# post_place.tcl : Drain regions released, then scan stitching
# =============================================================================

# The drain regions only steer global placement. The legalizer treats them
# as fences and would push every later cell out of the band, the port, hold
# and repair buffers of the drain inputs among them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [string match drain_* [$group getName]] } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region ne "NULL" } {
      odb::dbRegion_destroy $region
    }
  }
}

# Port buffers of the drain inputs go beside the cells they drive, since
# global placement kept them above the band. Each drain input arrives with
# no minimum delay at a register whose clock is about 0.4 ns late at SS, so
# every input needs 25 to 50 ps of hold delay at each corner. The port
# buffer of an input with one register becomes a delay cell that gives most
# of it.
set delay_master [[ord::get_db] findMaster $::env(DRAIN_PORT_BUFFER)]
if { $delay_master eq "NULL" } {
  utl::error FLW 966 "post_place: no master $::env(DRAIN_PORT_BUFFER)."
}
set moved 0
set swapped 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || ![string match drn_* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if { ![[$buffer getMaster] isCore] || ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach output [$buffer getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          lassign [[$load getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { $xs ne {} } {
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $buffer setLocation $x $y
      if { [llength $xs] == 1 } {
        $buffer swapMaster $delay_master
        incr swapped
      }
      incr moved
    }
  }
}
utl::info FLW 965 "post_place: $moved drain port buffers moved beside their loads, $swapped of them made $::env(DRAIN_PORT_BUFFER)."

source [file join $::env(RQU_SCRIPTS) scan_stitch.tcl]
