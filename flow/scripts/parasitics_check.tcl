# =============================================================================
# parasitics_check.tcl : Drivers of loaded nets that have no parasitics
# =============================================================================

# Returns the count of unannotated drivers whose nets have a load, the count
# of partly annotated drivers and the first unannotated name. Drivers of nets
# without a load (tree dummies, open outputs) need no parasitics. The
# arguments go to report_parasitic_annotation, for example -name of a read.
proc unannotated_drivers { args } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated {*}$args
  set text [sta::redirect_string_end]
  set missing 0
  set first ""
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      set net [sta::Pin_net $pin]
      if { $net == "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2 } {
        continue
      }
    }
    if { $first == "" } {
      set first $name
    }
    incr missing
  }
  set partial 0
  if { ![regexp {Found (\d+) partially} $text -> partial] } {
    error "report_parasitic_annotation printed no count of partly annotated drivers"
  }
  return [list $missing $partial $first]
}
