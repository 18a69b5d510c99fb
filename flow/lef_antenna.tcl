# ----------------------------------------------------------------------------
# lef_antenna.tcl  Antenna areas of the abstract's signal pins
# ----------------------------------------------------------------------------

# Gate and diffusion area on each port's net, summed over the cells' pins.
# A net with several ports shares its areas among them, as the abstract
# does, which leaves the chip's check on the safe side.
proc port_antenna_areas {block} {
  set areas [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set largest 0.0
        foreach entry [$mterm getDiffArea] {
          set largest [expr {max($largest, [lindex $entry 0])}]
        }
        set diff [expr {$diff + $largest}]
        if {![$iterm isInputSignal] || ![$mterm hasDefaultAntennaModel]} {
          continue
        }
        set largest 0.0
        foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
          set largest [expr {max($largest, [lindex $entry 0])}]
        }
        set gate [expr {$gate + $largest}]
      }
      set ports [llength [$net getBTerms]]
      set gate [expr {$gate / $ports}]
      set diff [expr {$diff / $ports}]
    } else {
      set ports 1
    }
    dict set areas [$bterm getName] [list [string tolower [$bterm getIoType]] $gate $diff $ports]
  }
  return $areas
}

# {pin {direction use gate diff}} as the LEF states them, -1 where absent
proc lef_pin_antennas {file} {
  set pins [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set pins $pin [list "" "" -1 -1]
    } elseif {![info exists pin]} {
      continue
    } elseif {[regexp {^\s+DIRECTION (\w+)} $line -> direction]} {
      dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [string tolower $direction]]
    } elseif {[regexp {^\s+USE (\w+)} $line -> use]} {
      dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $use]
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.eE+-]+)} $line -> kind value]} {
      set index [expr {$kind eq "GATE" ? 2 : 3}]
      set known [lindex [dict get $pins $pin] $index]
      dict set pins $pin [lreplace [dict get $pins $pin] $index $index [expr {max($known, $value)}]]
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
      unset pin
    }
  }
  close $in
  return $pins
}

proc same_area {a b} {
  expr {abs($a - $b) <= 1e-4 + 1e-4 * abs($b)}
}

# An input needs the gate area that it drives and an output the diffusion
# area of its driver. Where the database has an area, the LEF must match it.
proc check_lef_antenna {file areas} {
  set pins [lef_pin_antennas $file]
  set faults {}
  dict for {name entry} $areas {
    lassign $entry direction gate diff
    if {![dict exists $pins $name]} {
      lappend faults "$name: no PIN"
      continue
    }
    lassign [dict get $pins $name] lef_direction use lef_gate lef_diff
    if {$lef_direction ne $direction || $use ne "SIGNAL"} {
      lappend faults "$name: $lef_direction $use in the LEF, $direction SIGNAL in the database"
    }
    foreach kind {gate diff} needed [list [expr {$direction eq "input"}] [expr {$direction eq "output"}]] {
      set value     [set $kind]
      set lef_value [set lef_$kind]
      if {$lef_value < 0 && ($needed || $value > 0)} {
        lappend faults "$name: no $kind area, [format %.6f $value] in the database"
      } elseif {$lef_value >= 0 && ![same_area $lef_value $value]} {
        lappend faults "$name: $kind area $lef_value in the LEF, [format %.6f $value] in the database"
      }
    }
  }
  return $faults
}

# Adds each missing area in front of the pin's first PORT
proc complete_lef_antenna {raw file block} {
  set areas [port_antenna_areas $block]
  set pins  [lef_pin_antennas $raw]
  set added [dict create gate 0 diff 0]
  set in  [open $raw r]
  set out [open $file w]
  set shared 0
  while {[gets $in line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set pending [expr {[dict exists $areas $pin]}]
    } elseif {[info exists pin] && [dict exists $areas $pin] && [lindex [dict get $areas $pin] 3] > 1 &&
              [regexp {^(\s+ANTENNA)(GATE|DIFF)(AREA) ([0-9.eE+-]+)(.*)$} $line -> head kind tail value rest]} {
      # The abstract may give one port of a net with several ports the whole
      # net's area. Each port takes its share, which keeps the chip's check
      # on the safe side.
      set share [lindex [dict get $areas $pin] [expr {$kind eq "GATE" ? 1 : 2}]]
      if {![same_area $value $share]} {
        set line [format "%s%s%s %.6f%s" $head $kind $tail $share $rest]
        incr shared
      }
    } elseif {[info exists pin] && $pending && $line eq "    PORT"} {
      lassign [dict get $areas $pin] direction gate diff
      lassign [dict get $pins $pin] lef_direction use lef_gate lef_diff
      if {$lef_gate < 0 && ($direction eq "input" || $gate > 0)} {
        puts $out [format "    ANTENNAGATEAREA %.6f ;" $gate]
        dict incr added gate
      }
      if {$lef_diff < 0 && ($direction eq "output" || $diff > 0)} {
        puts $out [format "    ANTENNADIFFAREA %.6f ;" $diff]
        dict incr added diff
      }
      set pending 0
    }
    puts $out $line
  }
  close $in
  close $out

  set faults [check_lef_antenna $file $areas]
  if {[llength $faults] > 0} {
    error "antenna areas of the abstract are wrong or missing:\n[join [lrange $faults 0 19] \n]"
  }
  puts [format "lef antenna: %d signal pins, %d gate and %d diffusion areas added, %d shared among ports" \
    [dict size $areas] [dict get $added gate] [dict get $added diff] $shared]
}
