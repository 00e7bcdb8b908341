# =============================================================================
# drain_members.tcl : Stage-1 cells of the drain port by slice
# =============================================================================

# Returns {slices control}. slices maps each slice index to its registers
# and clock gates, found by module path, and to the inverters in the drain
# port that they drive. control holds the rest of the drain port and the
# drain sequencer.
proc drain_members { block } {
  set slices {}
  set control {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^u_drain_port/g_slice\\?\[([0-9]+)\\?\]\.} $name -> slice] } {
      dict lappend slices $slice $inst
    } elseif { [string match u_drain_port/* $name] || [string match u_drain_sequencer/* $name] } {
      lappend control $inst
    }
  }
  if { [dict size $slices] != 8 || [llength $control] == 0 } {
    utl::error FLW 960 "drain_members: found [dict size $slices] drain slices and [llength $control] control cells."
  }

  set owner [dict create]
  dict for {slice members} $slices {
    foreach inst $members {
      dict set owner [$inst getName] $slice
    }
  }
  foreach inst $control {
    if { ![string match INV* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set name [[$driver getInst] getName]
        if { [$driver isOutputSignal] && [dict exists $owner $name] } {
          dict lappend slices [dict get $owner $name] $inst
        }
      }
    }
  }

  set moved [dict create]
  dict for {slice members} $slices {
    foreach inst $members {
      dict set moved [$inst getName] 1
    }
  }
  set control [lmap inst $control {
    if { [dict exists $moved [$inst getName]] } {
      continue
    }
    set inst
  }]
  return [list $slices $control]
}

# Placed area in um2. A flip-flop that the scan swap will replace is
# counted at its scan twin's size, so the figure is the same before and
# after the swap.
proc drain_cell_area { members } {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt] } {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if { $twin ne "NULL" } {
        set master $twin
      }
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}
