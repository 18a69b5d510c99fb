# ----------------------------------------------------------------------------
# clock_slew.tcl  Larger tree drivers where clock transitions exceed the aim
# ----------------------------------------------------------------------------

source flow/size_down.tcl

# Worst transition at the loads of an instance's outputs, over the corners
proc clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# A larger driver loads its own input, which a clock gate of one size
# drives, so a size is judged by the worse of its input and its loads
proc clock_stage_slew {inst} {
  set worst [clock_load_slew $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_drive_sizes {family} {
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $lib_cell] -> size] &&
        [lsearch $::env(DONT_USE_CELLS) [get_name $lib_cell]] < 0} {
      lappend sizes $size
    }
  }
  return [lsort -integer -unique $sizes]
}

# Each buffer or inverter of the clock network whose loads see more than
# the limit takes the smallest larger drive of its kind that keeps within
# it, or the largest. A larger driver loads the stage above, so the pass
# repeats until nothing changes.
proc repair_clock_slew {limit passes} {
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    foreach name [dict keys [clock_network_cells]] {
      set inst [[ord::get_db_block] findInst $name]
      set cell [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(.*_(?:buf|inv))_([0-9]+)$} $cell -> family drive]} {
        continue
      }
      if {[clock_load_slew $inst] <= $limit} {
        continue
      }
      set best $cell
      set best_slew [clock_stage_slew $inst]
      foreach size [clock_drive_sizes $family] {
        if {$size <= $drive} {
          continue
        }
        replace_cell [get_cells $name] ${family}_$size
        set slew [clock_stage_slew $inst]
        if {$slew < $best_slew} {
          set best ${family}_$size
          set best_slew $slew
        }
        if {$slew <= $limit} {
          break
        }
      }
      replace_cell [get_cells $name] $best
      if {$best ne $cell} {
        incr changed
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }

  set worst 0.0
  set over 0
  foreach name [dict keys [clock_network_cells]] {
    set slew [clock_load_slew [[ord::get_db_block] findInst $name]]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "clock slew: %d drivers resized, worst clock transition %.3f ns, %d drivers over %.3f ns" \
    $resized $worst $over $limit]
}
