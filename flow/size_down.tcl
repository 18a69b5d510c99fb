# ----------------------------------------------------------------------------
# size_down.tcl  Smaller drives where setup slack is to spare
# ----------------------------------------------------------------------------

# Cells of the clock network, from the clock ports through buffers,
# inverters and clock gates down to the registers
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {_(buf|inv|slgcp|lgcp)_[0-9]+$} $master]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Each cell whose worst setup slack exceeds the margin takes the next smaller
# drive of its kind, the cells with most slack first. A change that leaves
# less than the margin through the cell is taken back.
proc size_down_cells {margin} {
  set clock_cells [clock_network_cells]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || [$inst isDoNotTouch] ||
        ![regexp {^(.+)_([0-9]+)$} $master -> kind drive] || $drive <= 1 ||
        [string match *dlygate* $kind]} {
      continue
    }
    set smaller ""
    foreach size {8 4 2 1} {
      if {$size < $drive && [get_lib_cells -quiet ${kind}_$size] ne ""} {
        set smaller ${kind}_$size
        break
      }
    }
    if {$smaller eq ""} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $outputs] == 0} {
      continue
    }
    set slack [worst_slack_of $outputs]
    if {$slack > $margin} {
      lappend candidates [list $name $master $smaller $outputs $slack]
    }
  }

  set sized 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 4 $candidates] {
    lassign $candidate name master smaller outputs
    if {[worst_slack_of $outputs] <= $margin} {
      continue
    }
    set cell [get_cells $name]
    replace_cell $cell $smaller
    if {[worst_slack_of $outputs] <= $margin} {
      replace_cell $cell $master
      incr kept
    } else {
      incr sized
    }
  }
  puts [format "size down: %d of %d cells with over %.2f ns of setup slack took a smaller drive, %d kept theirs" \
    $sized [llength $candidates] $margin $kept]
}

proc worst_slack_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
