# ----------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock lead over the SRAM registers
# ----------------------------------------------------------------------------

# Rising-edge arrival at a pin, midway between early and late, or an empty
# string where the pin does not rise with the clock
proc rise_arrival {pin {corner ""}} {
  if {$corner eq ""} {
    tee -quiet -variable text [list report_arrival -digits 4 $pin]
  } else {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
  }
  if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers that feed an SRAM or take its read data
proc sram_registers {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {[lsearch $::env(SRAM_CLOCK_PINS) $mterm] >= 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [get_pins "$name/$mterm"]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [get_pins "$name/$mterm"]
    }
  }
  set candidates {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_name $pin] eq "CLK"} {
      lappend candidates $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    lappend candidates {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  }
  set clock_pins {}
  set seen [dict create]
  foreach pin $candidates {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq $::env(CLOCK_GATE_CELL) || $ref eq $::env(SRAM_MASTER) ||
        [dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    lappend clock_pins $pin
  }
  return $clock_pins
}

# Register clock pins that feed the SRAM's inputs
proc sram_input_registers {inst} {
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {[lsearch $::env(SRAM_CLOCK_PINS) $mterm] < 0} {
      lappend inputs [get_pins "$name/$mterm"]
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_name $pin] eq "CLK" &&
        [get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER)} {
      lappend registers $pin
    }
  }
  return $registers
}

proc earliest_arrival {pins {corner ""}} {
  set earliest ""
  foreach pin $pins {
    set arrival [rise_arrival $pin $corner]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc mean_arrival {pins {corner ""}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# One line a SRAM and corner: mean register arrival, SRAM clock arrival and
# the lead between them. Entries are lists of the SRAM, its register clock
# pins and the tap net.
proc report_sram_clock_lead {file entries corners} {
  set report [open $file w]
  puts $report [format "%-34s %-6s %9s %9s %7s  %s" sram corner registers sram lead tap]
  foreach entry $entries {
    lassign $entry inst registers net
    set sram_pin [get_pins "[$inst getName]/[lindex $::env(SRAM_CLOCK_PINS) 0]"]
    foreach corner $corners {
      set scene [expr {[llength $corners] > 1 ? $corner : ""}]
      set register_arrival [mean_arrival $registers $scene]
      set sram_arrival [rise_arrival $sram_pin $scene]
      if {$register_arrival eq "" || $sram_arrival eq ""} {
        error "no clock arrival at [$inst getName] or its registers"
      }
      set line [format "%-34s %-6s %9.3f %9.3f %7.3f  %s (%d registers)" \
        [string map {\\ {}} [$inst getName]] $corner $register_arrival $sram_arrival \
        [expr {$register_arrival - $sram_arrival}] $net [llength $registers]]
      puts $line
      puts $report $line
    }
  }
  close $report
}
