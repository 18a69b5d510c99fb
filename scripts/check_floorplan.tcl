# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set failures 0

proc result {name ok text} {
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------------

# Repair adds buffers after scan replacement, so the target is held on the
# components of that stage, which hold every flop's scan twin.
set scan_def [open $::env(CHECK_SCAN_DEF)]
set in_components 0
set cell_area 0.0
while {[gets $scan_def line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no view of $master_name"
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
close $scan_def

set utilization [expr {100.0 * $cell_area / $core_area}]
set target $::env(CORE_UTILIZATION)
result utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f %% of %.0f um2 after scan replacement, target %s %% within 1 point" \
    $utilization $core_area $target]

set aspect [expr {double([$core dx]) / [$core dy]}]
set aspect_target [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
result aspect [expr {abs($aspect - $aspect_target) <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f:1, target %.3f:1 within 0.02" \
    [microns [$core dx]] [microns [$core dy]] $aspect $aspect_target]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "placed utilization %.2f %% with repair buffers" \
  [expr {100.0 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# SRAM columns and orientation
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
result sram_count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs of $::env(SRAM_MASTER)"

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} pattern [list $::env(MACRO_WEST_PATTERN) $::env(MACRO_EAST_PATTERN)] {
  set column {}
  foreach inst $srams {
    set box [$inst getBBox]
    set on_side [expr {$side eq "west" ? [$box xMax] < $middle : [$box xMin] > $middle}]
    if {$on_side} {
      lappend column [list [$box yMin] $inst]
    }
  }
  set column [lsort -integer -decreasing -index 0 $column]

  set names_ok [expr {[llength $column] == 4}]
  set orients {}
  foreach entry $column {
    set inst [lindex $entry 1]
    lappend orients [$inst getOrient]
    if {![string match $pattern [$inst getName]]} {
      set names_ok 0
    }
  }
  result ${side}_column $names_ok "four SRAMs matching $pattern"
  result ${side}_orient [expr {$orients eq {R0 MX R0 MX}}] \
    "from the north edge: [join $orients { }], wanted R0 MX R0 MX"

  set top [lindex $column 0 1]
  if {$top ne ""} {
    set gap [microns [expr {[$core yMax] - [[$top getBBox] yMax]}]]
    result ${side}_north [expr {$gap >= 0 && $gap < 4.0}] \
      [format "top strip %.2f um below the core's north edge" $gap]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $::env(MACRO_HALO) um of an SRAM [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box yMax] >= [$die yMax]} { return N }
  return none
}

set sides {
  fwd_*      N
  ltr_*      N
  cur_*      W
  xb_in_*    W
  out_*      E
  xb_out_*   E
  apb_*      S
  *_clk      S
  *_rst_n    S
  scan_*     S
  test_mode  S
}

set misplaced {}
set unmatched {}
set feed_x [dict create fwd_* {} ltr_* {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  if {[pin_side $bterm] ne $wanted} {
    lappend misplaced "$name ([pin_side $bterm], wanted $wanted)"
  }
  foreach prefix {fwd_* ltr_*} {
    if {[string match $prefix $name]} {
      dict lappend feed_x $prefix [[$bterm getBBox] xMin]
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
  "[llength $misplaced] on a wrong edge [lrange $misplaced 0 2], [llength $unmatched] of no interface [lrange $unmatched 0 2]"

set fwd_x [lsort -integer [dict get $feed_x fwd_*]]
set ltr_x [lsort -integer [dict get $feed_x ltr_*]]
set feeds_ok [expr {[llength $fwd_x] > 0 && [llength $ltr_x] > 0 &&
  [lindex $fwd_x end] < $middle && [lindex $ltr_x 0] >= $middle}]
result feed_halves $feeds_ok "fwd_* west and ltr_* east of the centre line"

# Crossing bus bit for bit at one height, two tracks apart, in the channel
set pitch [expr {round($::env(TRACK_PITCH_Y) * $::env(CROSSING_PIN_TRACKS) * $dbu)}]
set strips {}
foreach inst $srams {
  if {[[$inst getBBox] xMax] < $middle} {
    lappend strips [[$inst getBBox] yMin]
  }
}
set strips [lsort -integer -decreasing $strips]
set channel_low  [expr {[lindex $strips 2] + [[[lindex $srams 0] getMaster] getHeight]}]
set channel_high [lindex $strips 1]
set bus_faults {}
foreach direction {in out} {
  set heights {}
  foreach bterm [$block getBTerms] {
    if {[string match "xb_${direction}_*" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[[$pin_box getTechLayer] getName] ne $::env(CROSSING_PIN_LAYER)} {
            lappend bus_faults "[$bterm getName] not on $::env(CROSSING_PIN_LAYER)"
          }
        }
      }
      if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} {
        lappend bus_faults "[$bterm getName] outside the crossing channel"
      }
    }
  }
  set heights [lsort -integer $heights]
  for {set index 1} {$index < [llength $heights]} {incr index} {
    if {[lindex $heights $index] - [lindex $heights [expr {$index - 1}]] < $pitch} {
      lappend bus_faults "xb_${direction}_* pins closer than [microns $pitch] um"
      break
    }
  }
}
result crossing_pins [expr {[llength $bus_faults] == 0}] \
  "[llength $bus_faults] faults [lrange $bus_faults 0 2]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set top_signal [lsearch $routing_layers Metal5]
set signal_ok [expr {[lsearch $routing_layers $::env(MAX_ROUTING_LAYER)] <= $top_signal &&
  [lsearch $routing_layers $::env(MAX_ROUTING_LAYER)] >= 0}]

set layer_faults {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $::env(SUPPLY_PIN_LAYER)} {
        lappend layer_faults "supply pin [$bterm getName] on $layer"
      }
      if {!$supply && [lsearch $routing_layers $layer] > $top_signal} {
        lappend layer_faults "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[lsearch $routing_layers $layer] > [lsearch $routing_layers $::env(SUPPLY_PIN_LAYER)]} {
        lappend layer_faults "[$net getName] strap on $layer"
      }
    }
  }
}

# Signal wiring, where the DEF has any, is read from its NETS section
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer]} {
    if {[lsearch $routing_layers $layer] > $top_signal} {
      lappend layer_faults "signal wire on $layer"
    }
  }
}
close $def_file

result layers [expr {$signal_ok && [llength $layer_faults] == 0}] \
  "signals up to $::env(MAX_ROUTING_LAYER), supply pins on $::env(SUPPLY_PIN_LAYER): [llength $layer_faults] faults [lrange $layer_faults 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Buffers, inverters and delay cells, which repair may put into a chain
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Follows a net to the input pins that it drives, through repeaters
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[loads_of [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port {net port} {
  if {[lsearch [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Walks a clock pin back to the clock port, through clock gates and buffers
proc clock_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

# Spares that a change in metal took, one a line with free text after the
# name. Their flops count as scan flops and may stay off the chains.
set used_spares [dict create]
set used_file ""
if {[info exists ::env(SCAN_USED_SPARES)]} {
  set used_file [string trim $::env(SCAN_USED_SPARES)]
}
if {$used_file ne ""} {
  if {[catch {open $used_file} handle]} {
    puts "scan check: no used spare list at '$used_file'"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    regsub {#.*$} $line "" line
    set name [lindex [regexp -inline {\S+} $line] 0]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL" || ![string match $::env(SPARE_PREFIX)* $name]} {
      puts "scan check: used spare $name of $used_file is no spare cell of the DEF"
      exit 1
    }
    dict set used_spares $name 1
  }
  close $handle
}

set scan_flops [dict create]
set spares_skipped 0
set used_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[dict exists $used_spares [$inst getName]]} {
    lappend used_flops [$inst getName]
    dict set scan_flops [$inst getName] 0
  } elseif {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spares_skipped
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
puts "scan check: $spares_skipped spare flops skipped"

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chain_faults {}
set lengths [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set wanted_clock [lindex $chain_clocks $chain]
  set net [$in_port getNet]
  set length 0
  set last ""
  while {![reaches_port $net $out_port]} {
    set next {}
    foreach load [loads_of $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or ends after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops [$inst getName]]} {
      lappend chain_faults "chain $chain: spare flop [$inst getName] is on the chain"
      break
    }
    if {[dict get $scan_flops [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    set clock [clock_of [$inst findITerm CLK]]
    if {$clock ne $wanted_clock} {
      lappend chain_faults "chain $chain: [$inst getName] on $clock, not $wanted_clock"
    }
    incr length
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain breaks at [$inst getName]"
      break
    }
  }
  if {[string match $::env(SYNC_FIRST_STAGE) $last]} {
    lappend chain_faults "chain $chain ends on a synchronizer first stage $last"
  }
  dict set lengths $chain $length
}

set unchained 0
dict for {name stitched} $scan_flops {
  if {!$stitched && $name ni $used_flops} {
    incr unchained
  }
}
if {$used_file ne ""} {
  set on_chains [llength [lmap name $used_flops {expr {[dict get $scan_flops $name] ? 1 : [continue]}}]]
  puts "scan check: [llength $used_flops] used spares counted as scan flops, $on_chains of them on a chain"
}

set clock_lengths [dict create]
dict for {chain length} $lengths {
  dict lappend clock_lengths [lindex $chain_clocks $chain] $length
}
dict for {clock values} $clock_lengths {
  set values [lsort -integer $values]
  if {[lindex $values end] - [lindex $values 0] > 1} {
    lappend chain_faults "chains on $clock unbalanced: $values"
  }
}

result scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 &&
  [dict size $lengths] == [llength $chain_clocks]}] \
  "[dict size $lengths] chains of [join [dict values $lengths] /] flops, $unchained flops unchained, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
