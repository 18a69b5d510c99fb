# ----------------------------------------------------------------------------
# check_xbus_latency.tcl  Crossing bus through exactly two register stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist_walk.tcl]

read_netlist $::env(CHECK_NETLIST)
set block [ord::get_db_block]

set clock_port  core_clk
set scan_enable $::env(SCAN_ENABLE_PORT)
set scan_out    $::env(SCAN_OUT_PORT)

# ----------------------------------------------------------------------------
# Register checks
# ----------------------------------------------------------------------------

# The pins that a stage may drive besides its data load. Scan chains pass
# through the stages, so SCD pins and the scan-out ports are allowed.
proc is_scan_load {entry} {
  lassign $entry kind object
  if {$kind eq "port"} {
    return [string match "$::scan_out*" [$object getName]]
  }
  return [expr {[[$object getMTerm] getName] eq "SCD"}]
}

# Loads of one stage: the register D pins, the ports and anything else
proc stage_loads {net} {
  set registers {}
  set ports {}
  set others {}
  foreach entry [repeater_loads $net] {
    lassign $entry kind object inversions
    if {[is_scan_load $entry]} {
      continue
    }
    if {$kind eq "port"} {
      lappend ports [list [$object getName] $inversions]
    } elseif {[inst_role [$object getInst]] eq "sequential" && [[$object getMTerm] getName] eq "D"} {
      lappend registers [list [$object getInst] $inversions]
    } else {
      lappend others [pin_name $object]
    }
  }
  return [list $registers $ports $others]
}

proc register_faults {inst} {
  set name [$inst getName]
  set faults {}
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return [list "$name is no flip-flop"]
  }

  lassign [clock_source [$inst findITerm CLK]] port gate
  if {$port ne $::clock_port || $gate ne ""} {
    lappend faults "$name clocked from $port[expr {$gate ne "" ? " through [$gate getName]" : ""}]"
  }

  # A reset pin must be tied inactive
  foreach {pin active} {RESET_B 0 SET_B 0 RESET 1 SET 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$name/$pin unconnected"
      continue
    }
    lassign [repeater_source $net] kind object inversions
    if {$kind ne "tie_high" && $kind ne "tie_low"} {
      lappend faults "$name/$pin driven by [expr {$kind eq "port" ? [$object getName] : [pin_name $object]}]"
      continue
    }
    set value [expr {($kind eq "tie_high") ^ ($inversions % 2)}]
    if {$value == $active} {
      lappend faults "$name/$pin held active"
    }
  }

  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL"} {
    lassign [repeater_source [$iterm getNet]] kind object inversions
    if {$kind ne "port" || [$object getName] ne $::scan_enable || $inversions % 2 != 0} {
      lappend faults "$name/SCE not driven by $::scan_enable"
    }
  }
  return $faults
}

# The output pin of a register with its inversion
proc register_output {inst} {
  foreach {pin inversions} {Q 0 Q_N 1 QN 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $inversions]
    }
  }
  return [list "" 0]
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

set bits 0
set passed 0
set faults {}
set first_stage [dict create]
set second_stage [dict create]
set reached [dict create]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match xb_in_* $name]} {
    continue
  }
  incr bits
  regsub {^xb_in_} $name xb_out_ wanted
  set net [$bterm getNet]
  set stages {}
  set bit_faults {}

  # Two stages from the input port, each to one register
  for {set stage 1} {$stage <= 2 && [llength $bit_faults] == 0} {incr stage} {
    lassign [stage_loads $net] registers ports others
    if {[llength $others] > 0} {
      lappend bit_faults "stage $stage drives [lindex $others 0] ([llength $others] cells of logic or control)"
    }
    if {[llength $ports] > 0} {
      lappend bit_faults "stage $stage drives port [lindex $ports 0 0]"
    }
    if {[llength $registers] != 1} {
      lappend bit_faults "stage $stage has [llength $registers] registers"
      break
    }
    lassign [lindex $registers 0] inst inversions
    if {$inversions % 2 != 0} {
      lappend bit_faults "odd inverters before [$inst getName]"
    }
    lappend bit_faults {*}[register_faults $inst]
    lappend stages [$inst getName]
    lassign [register_output $inst] net inversions
    if {$net eq ""} {
      lappend bit_faults "[$inst getName] has no output"
      break
    }
  }

  # Then to the matching output port alone
  if {[llength $bit_faults] == 0} {
    lassign [stage_loads $net] registers ports others
    if {[llength $registers] > 0} {
      lappend bit_faults "a third register [[lindex $registers 0 0] getName]"
    }
    if {[llength $others] > 0} {
      lappend bit_faults "stage 2 drives [lindex $others 0]"
    }
    if {[llength $ports] != 1 || [lindex $ports 0 0] ne $wanted} {
      lappend bit_faults "stage 2 drives ports {[join [lmap entry $ports {lindex $entry 0}] { }]}, wanted $wanted"
    } elseif {([lindex $ports 0 1] + $inversions) % 2 != 0} {
      lappend bit_faults "odd inverters before $wanted"
    } else {
      dict incr reached $wanted
    }
  }

  if {[llength $bit_faults] > 0} {
    lappend faults "$name: [join $bit_faults {, }]"
  } else {
    incr passed
    dict set first_stage [lindex $stages 0] $name
    dict set second_stage [lindex $stages 1] $name
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set outputs 0
foreach bterm [$block getBTerms] {
  if {[string match xb_out_* [$bterm getName]]} {
    incr outputs
    if {![dict exists $reached [$bterm getName]]} {
      lappend faults "[$bterm getName] is reached by no input bit"
    }
  }
}
if {$bits == 0} {
  lappend faults "no xb_in_* ports"
}
if {[dict size $first_stage] != $passed || [dict size $second_stage] != $passed} {
  lappend faults "bits share stage registers"
}

puts [format "%-16s %d" input_bits $bits]
puts [format "%-16s %d" output_bits $outputs]
puts [format "%-16s %d" first_stage [dict size $first_stage]]
puts [format "%-16s %d" second_stage [dict size $second_stage]]
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults] > 20} {
  puts "fault: [expr {[llength $faults] - 20}] more"
}

if {[llength $faults] > 0} {
  puts "crossing bus check: FAIL, [llength $faults] faults"
  exit 1
}
puts "crossing bus check: PASS, $bits bits through two flip-flops on $clock_port without reset"
exit 0
