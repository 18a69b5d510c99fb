# ----------------------------------------------------------------------------
# count_layout.tcl  Figures of a placed or final layout
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival only once the
# constraints see clock_tree_built
set ::clock_tree_built 1
source flow/common.tcl
source flow/sram_clock.tcl

proc fail {message} {
  puts stderr "count_layout: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

set stage   [setting COUNT_STAGE]
set corner  [setting COUNT_CORNER]
set report  [setting COUNT_REPORT]
set summary [setting COUNT_SUMMARY]
set spef_dir [setting COUNT_SPEF_DIR]
set power_file [setting COUNT_POWER]

if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
if {$report eq "" || $summary eq ""} {
  fail "no report or summary file named"
}
if {![file readable $stage]} {
  fail "no database at '$stage'"
}

# Sign-off names its SPEFs after the Liberty corner
set spef ""
if {$spef_dir ne ""} {
  set found [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
  if {[llength $found] != 1} {
    fail "no single $corner SPEF in '$spef_dir' ([llength $found] found)"
  }
  set spef [lindex $found 0]
}
if {$power_file ne "" && ![file readable $power_file]} {
  fail "no power file at '$power_file'"
}

# Hold repair names its cells by these prefixes in the tree, global-route
# and ECO stages alike
set hold_prefixes {hold}

set sections {}
set figures {}

# A section with no row fails the count, since a figure it should give is missing
proc add_section {title header rows} {
  if {[llength $rows] == 0} {
    fail "empty section $title"
  }
  lappend ::sections [list $title $header $rows]
}

proc figure {key value} {
  lappend ::figures [list $key $value]
}

proc ns {value} {
  return [format %.3f $value]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

array set roles {}
proc master_role {master} {
  set name [$master getName]
  if {[info exists ::roles($name)]} {
    return $::roles($name)
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set role block
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} ||
            [regexp {_(decap|fill|tap)[a-z]*_[0-9]+$} $name]} {
    set role physical
  } elseif {[$master getType] eq "CORE_ANTENNACELL" || [string match *antenna* $name]} {
    set role antenna
  } elseif {[llength $lib_cell] == 0} {
    set role physical
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set role gate
  } elseif {[get_property $lib_cell is_sequential]} {
    set role register
  } elseif {[[lindex $lib_cell 0] is_buffer]} {
    set role buffer
  } elseif {[[lindex $lib_cell 0] is_inverter]} {
    set role inverter
  } else {
    set role logic
  }
  set ::roles($name) $role
  return $role
}

proc is_hold {inst} {
  foreach prefix $::hold_prefixes {
    if {[regexp "^${prefix}\[0-9\]+$" [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs in $stage, wanted 8"
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

set tree_cell_count 0
foreach inst [$block getInsts] {
  if {[string match $::env(CTS_CELL_PREFIX)* [$inst getName]]} {
    incr tree_cell_count
  }
}
if {$tree_cell_count == 0} {
  fail "no clock tree in $stage: no cell is named $::env(CTS_CELL_PREFIX)*"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# {root cells gates} of a clock net: the clock port, the buffers and
# inverters from the port down, and the clock gates passed
array set clock_paths {}
proc clock_path {net} {
  set key [$net getName]
  if {[info exists ::clock_paths($key)]} {
    return $::clock_paths($key)
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set path [list [$driver getName] {} {}]
  } elseif {$kind eq "inst"} {
    set inst [$driver getInst]
    set role [master_role [$inst getMaster]]
    if {$role ni {buffer inverter gate}} {
      fail "clock net $key is driven by [$inst getName] ([[$inst getMaster] getName]), no tree cell"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$role ne "gate" || [[$iterm getMTerm] getName] eq "CLK"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      fail "tree cell [$inst getName] has no clock input"
    }
    lassign [clock_path [$input getNet]] root cells gates
    if {$role eq "gate"} {
      lappend gates [$inst getName]
    } else {
      lappend cells [$inst getName]
    }
    set path [list $root $cells $gates]
  } else {
    fail "clock net $key has no driver"
  }
  set ::clock_paths($key) $path
  return $path
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# {pin {kind inst root cells gates}}: register clock pins and SRAM clock pins
# Spare flops have their clock pins tied low and are no sinks, unless a
# metal change put them to use (COUNT_USED_SPARES lists those)
set used_spares [dict create]
if {[info exists ::env(COUNT_USED_SPARES)] && $::env(COUNT_USED_SPARES) ne ""} {
  if {![file readable $::env(COUNT_USED_SPARES)]} {
    fail "no list of used spares at '$::env(COUNT_USED_SPARES)'"
  }
  set list [open $::env(COUNT_USED_SPARES)]
  while {[gets $list line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      if {[$block findInst [lindex $line 0]] eq "NULL"} {
        fail "used spare [lindex $line 0] is not in $stage"
      }
      dict set used_spares [lindex $line 0] 1
    }
  }
  close $list
  puts "count_layout: [dict size $used_spares] used spares counted as functional cells"
}
set sinks [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set role [master_role [$inst getMaster]]
  if {$role eq "register" && [string match $::env(SPARE_PREFIX)* [$inst getName]] &&
      ![dict exists $used_spares [$inst getName]]} {
    incr spare_flops
  } elseif {$role eq "register"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" \
          [list register $inst {*}[clock_path [$iterm getNet]]]
      }
    }
  } elseif {$role eq "block"} {
    foreach name $::env(SRAM_CLOCK_PINS) {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "SRAM clock pin [$inst getName]/$name is not connected"
      }
      dict set sinks "[$inst getName]/$name" [list sram $inst {*}[clock_path [$iterm getNet]]]
    }
  }
}
if {[dict size $sinks] == 0} {
  fail "no register clock pin in $stage"
}
puts "count_layout: $spare_flops spare flops left out of the clock sinks"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The columns run from the core's side edges to the SRAMs' inner edges and
# from the lowest SRAM down to the core's north edge, and the strip below
# them is split at the same lines
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set column_south [$core yMax]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set column_south [expr {min($column_south, [$box yMin])}]
}

proc region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x < $::west_edge ? 0 : ($x >= $::east_edge ? 1 : 2)}]
  if {$y >= $::column_south} {
    return [lindex {forward_column longterm_column centre_lanes} $side]
  }
  return [lindex {current_store blend_output sequencer_apb} $side]
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

set hold_cells {}
set hold_types [dict create]
set other_delay [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[is_hold $inst]} {
    lappend hold_cells $inst
    dict incr hold_types $cell
  } elseif {[string match sg13g2_dlygate* $cell]} {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      set prefix spare
    } elseif {![regexp {^([A-Za-z_]+?)_?[0-9]*$} [$inst getName] -> prefix]} {
      fail "delay cell [$inst getName] has a name of no known kind"
    }
    dict incr other_delay "$cell $prefix"
  }
}
if {[llength $hold_cells] == 0} {
  fail "no hold cell named [join $hold_prefixes ,]* in $stage"
}

# {scan sram}: whether a hold cell drives a scan data pin or an SRAM input,
# itself or through other hold cells
array set hold_reach {}
proc hold_reach {inst} {
  set key [$inst getName]
  if {[info exists ::hold_reach($key)]} {
    return $::hold_reach($key)
  }
  set ::hold_reach($key) {0 0}
  set scan 0
  set sram 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set role [master_role [$load_inst getMaster]]
      if {[is_hold $load_inst]} {
        lassign [hold_reach $load_inst] more_scan more_sram
        set scan [expr {$scan || $more_scan}]
        set sram [expr {$sram || $more_sram}]
      } elseif {$role eq "register" && $pin eq "SCD"} {
        set scan 1
      } elseif {$role eq "block" && $pin ni $::env(SRAM_CLOCK_PINS)} {
        set sram 1
      }
    }
  }
  set ::hold_reach($key) [list $scan $sram]
  return [list $scan $sram]
}

set hold_scan 0
set hold_sram 0
set hold_both 0
foreach inst $hold_cells {
  lassign [hold_reach $inst] scan sram
  incr hold_scan $scan
  incr hold_sram $sram
  incr hold_both [expr {$scan && $sram}]
}

set rows {}
foreach cell [lsort [dict keys $hold_types]] {
  lappend rows [list $cell [join $hold_prefixes ,] [dict get $hold_types $cell]]
}
foreach key [lsort [dict keys $other_delay]] {
  lassign $key cell prefix
  lappend rows [list $cell "$prefix (not hold)" [dict get $other_delay $key]]
}
lappend rows [list total [join $hold_prefixes ,] [llength $hold_cells]]
lappend rows [list "on scan data" [join $hold_prefixes ,] $hold_scan]
lappend rows [list "on SRAM inputs" [join $hold_prefixes ,] $hold_sram]
lappend rows [list "on both" [join $hold_prefixes ,] $hold_both]
add_section "Hold cells" {cell prefix count} $rows
figure hold_cells [llength $hold_cells]
figure hold_cells_scan $hold_scan
figure hold_cells_sram $hold_sram
set delay_other 0
foreach count [dict values $other_delay] {
  incr delay_other $count
}
figure delay_cells_not_hold $delay_other

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

set area_types [dict create]
set area_total 0.0
set area_count 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set role [master_role $master]
  if {$role in {physical block}} {
    incr skipped [expr {$role eq "physical"}]
    continue
  }
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict update area_types [$master getName] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  set area_total [expr {$area_total + $area}]
  incr area_count
}
set rows {}
foreach name [lsort [dict keys $area_types]] {
  lassign [dict get $area_types $name] count sum
  lappend rows [list $name $count [format %.1f $sum]]
}
lappend rows [list total $area_count [format %.1f $area_total]]
add_section "Standard-cell area (decap, fill and tap left out)" {cell count area_um2} $rows
figure cell_count $area_count
figure cell_area_um2 [format %.1f $area_total]
figure physical_cells_left_out $skipped

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Groups by the tree walk, so the clock tree is every buffer, inverter and
# gate that a clock path passes
set tree_cells [dict create]
dict for {pin entry} $sinks {
  lassign $entry kind inst root cells gates
  foreach name [concat $cells $gates] {
    dict set tree_cells $name 1
  }
}
foreach inst [$block getInsts] {
  if {[string match sram_clock* [$inst getName]] && ![dict exists $tree_cells [$inst getName]]} {
    fail "SRAM clock buffer [$inst getName] is on no clock path"
  }
}

proc power_group {inst} {
  set role [master_role [$inst getMaster]]
  if {$role eq "block"} {
    return sram
  } elseif {[dict exists $::tree_cells [$inst getName]]} {
    return clock_tree
  } elseif {[is_hold $inst]} {
    return hold
  } elseif {$role eq "register"} {
    return register
  } elseif {$role in {physical antenna}} {
    return physical
  }
  return combinational
}

if {$power_file ne ""} {
  # The power table names instances without escapes
  set groups [dict create]
  foreach inst [$block getInsts] {
    dict set groups [string map {\\ {}} [$inst getName]] [power_group $inst]
  }
  set power [dict create]
  foreach name {sram clock_tree register combinational hold physical} {
    dict set power $name {0 0.0 0.0 0.0 0.0}
  }
  set stream [open $power_file r]
  set header [gets $stream]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_file: unknown header '$header'"
  }
  set number 1
  set lines 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "$power_file line $number: [llength $fields] fields, wanted 6: '$line'"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "$power_file line $number: '$value' is no number"
      }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-9 + 1e-6 * abs($total)} {
      fail "$power_file line $number: the parts do not add up to the total"
    }
    if {![dict exists $groups $name]} {
      fail "$power_file line $number: no instance $name in $stage"
    }
    set group [dict get $groups $name]
    lassign [dict get $power $group] count sum_internal sum_switching sum_leakage sum_total
    dict set power $group [list [incr count] [expr {$sum_internal + $internal}] \
      [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
    dict unset groups $name
    incr lines
  }
  close $stream
  if {$lines == 0} {
    fail "empty section Power: $power_file has no instance line"
  }
  # Only physical cells without power views may be missing from the table
  set missing 0
  dict for {name group} $groups {
    if {$group ne "physical"} {
      fail "$power_file has no line for $name ($group)"
    }
    incr missing
  }

  set rows {}
  set totals {0 0.0 0.0 0.0 0.0}
  dict for {group entry} $power {
    lassign $entry count internal switching leakage total
    lappend rows [list $group $count [format %.3f [expr {$internal * 1e3}]] \
      [format %.3f [expr {$switching * 1e3}]] [format %.4f [expr {$leakage * 1e3}]] \
      [format %.3f [expr {$total * 1e3}]]]
    figure power_${group}_mw [format %.3f [expr {$total * 1e3}]]
    set totals [lmap sum $totals part $entry { expr {$sum + $part} }]
  }
  lassign $totals count internal switching leakage total
  lappend rows [list total $count [format %.3f [expr {$internal * 1e3}]] \
    [format %.3f [expr {$switching * 1e3}]] [format %.4f [expr {$leakage * 1e3}]] \
    [format %.3f [expr {$total * 1e3}]]]
  add_section "Power ($power_file)" {group cells internal_mw switching_mw leakage_mw total_mw} $rows
  figure power_total_mw [format %.3f [expr {$total * 1e3}]]
  figure power_cells_not_listed $missing
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$spef ne ""} {
  set stream [open $spef r]
  set divider ""
  for {set count 0} {$count < 40 && [gets $stream line] >= 0} {incr count} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
  }
  close $stream
  if {$divider ne "/"} {
    fail "$spef: divider '$divider', wanted /"
  }
  read_spef -corner $corner $spef
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation report after reading $spef: $text"
  }

  # Unused SRAM outputs and port bits have no wire, and only those may
  # lack parasitics
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
      fail "unannotated driver $name is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      fail "$spef leaves the loaded net of $name without parasitics"
    }
  }
  set parasitics "extracted ($spef)"
} else {
  estimate_from_extraction_rules $::env(EXTRACTION_RULES)
  set unannotated 0
  set parasitics "estimated from placement"
}

read_constraints $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}

# Clock of each clock port
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising-edge clock arrival at a pin, midway between early and late
proc arrival {pin clock} {
  tee -quiet -variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# {pin {clock arrival}} and the sinks of each group
set arrivals [dict create]
set members [dict create]
dict for {pin entry} $sinks {
  lassign $entry kind inst root cells gates
  if {![dict exists $port_clocks $root]} {
    fail "clock pin $pin hangs on $root, which no clock is defined on"
  }
  set clock [dict get $port_clocks $root]
  set time [arrival $pin $clock]
  if {$time eq ""} {
    fail "no rising arrival of $clock at $pin"
  }
  dict set arrivals $pin [list $clock $time]
  dict lappend members [list all "all sinks"] $pin
  if {$kind eq "sram"} {
    dict lappend members [list sram "SRAM clock pins"] $pin
    continue
  }
  if {[llength $gates] > 0} {
    dict lappend members [list gate [lindex $gates end]] $pin
  } else {
    dict lappend members [list gate (ungated)] $pin
  }
  dict lappend members [list region [region $inst]] $pin
  dict lappend members [list all registers] $pin
}

# Levels count the clock gates with the buffers and inverters
proc statistics {pins} {
  set times [lmap pin $pins { lindex [dict get $::arrivals $pin] 1 }]
  set levels [lmap pin $pins { llength [concat {*}[lrange [dict get $::sinks $pin] 3 4]] }]
  set cells [dict create]
  foreach pin $pins {
    lassign [dict get $::sinks $pin] kind inst root path gates
    foreach name [concat $path $gates] {
      dict set cells $name 1
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $pins] [dict size $cells] [tcl::mathfunc::min {*}$levels] \
    [tcl::mathfunc::max {*}$levels] $low $high \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that a timed path from a data input reaches or that launch a
# path to an output
set data_inputs [lmap port [all_inputs] {
  if {[dict exists $port_clocks [get_full_name $port]]} continue
  set port
}]
set port_registers [dict create]
foreach {option ports} [list -from $data_inputs -to [all_outputs]] {
  set paths [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path [expr {$option eq "-from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[master_role [$inst getMaster]] ne "register"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict set port_registers "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  fail "no register on a port path"
}
foreach pin [dict keys $port_registers] {
  if {![dict exists $arrivals $pin]} {
    fail "port register $pin is no tree sink"
  }
  dict lappend members [list port "port registers"] $pin
}

# ----------------------------------------------------------------------------
# Clock tree by group
# ----------------------------------------------------------------------------

set rows {}
set clocks [lsort [dict values $port_clocks]]
foreach family {all region port sram gate} {
  foreach clock $clocks {
    set keys [lsort -index 1 [lmap key [dict keys $members] {
      if {[lindex $key 0] ne $family} continue
      set key
    }]]
    foreach key $keys {
      set pins [lmap pin [dict get $members $key] {
        if {[lindex [dict get $arrivals $pin] 0] ne $clock} continue
        set pin
      }]
      if {[llength $pins] == 0} {
        continue
      }
      lassign [statistics $pins] count cells low_level high_level low high mean skew
      if {$family eq "all" && $high_level == 0} {
        fail "no clock tree on $clock in $stage"
      }
      lappend rows [list $clock $family [string map {\\ {}} [lindex $key 1]] $count $cells \
        $low_level-$high_level [ns $low] [ns $high] [ns $mean] [ns $skew]]
      set label [string map {" " _} [lindex $key 1]]
      if {$family in {port sram}} {
        set label [dict get {port port_registers sram sram_pins} $family]
      }
      if {$family in {all port sram}} {
        figure tree_cells_${clock}_$label $cells
        figure tree_levels_${clock}_$label $low_level-$high_level
        figure insertion_min_${clock}_${label}_$corner [ns $low]
        figure insertion_max_${clock}_${label}_$corner [ns $high]
      }
      if {$family ne "gate"} {
        figure insertion_mean_${clock}_${label}_$corner [ns $mean]
        figure skew_${clock}_${label}_$corner [ns $skew]
      }
    }
  }
}
set gate_groups [llength [lmap key [dict keys $members] { if {[lindex $key 0] ne "gate"} continue; set key }]]
add_section "Clock tree by sink group ($corner, $parasitics)" \
  {clock family group sinks tree_cells levels min_ns max_ns mean_ns skew_ns} $rows
figure clock_gate_groups $gate_groups

# ----------------------------------------------------------------------------
# Reference arrival
# ----------------------------------------------------------------------------

# In the router the helper's mean takes in the SRAM clock pins too, so the
# deviations below count from the mean of the registers alone, which leaves
# the macros out as sign-off does
set rows {}
set means [dict create]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    fail "at_mean_arrival gives no reference register for $clock: $words"
  }
  set pin [lindex $words 3]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  set own [lmap sink [dict get $members {all registers}] {
    lassign [dict get $arrivals $sink] pin_clock time
    if {$pin_clock ne $clock} continue
    set time
  }]
  set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  dict set means $clock $own_mean
  lappend rows [list $clock [get_full_name $pin] [ns $early] [ns $late] [ns $mean] [ns $own_mean]]
  figure reference_${clock}_$corner "[ns $early] [ns $late]"
  figure mean_arrival_${clock}_$corner [ns $own_mean]
  figure helper_mean_arrival_${clock}_$corner [ns $mean]
}
add_section "Reference arrival of the port budgets ($corner)" \
  {clock reference_pin early_ns late_ns helper_mean_ns register_mean_ns} $rows

# ----------------------------------------------------------------------------
# Port-register skew
# ----------------------------------------------------------------------------

set rows {}
foreach clock $clocks {
  set worst ""
  set count 0
  foreach pin [dict get $members {port {port registers}}] {
    lassign [dict get $arrivals $pin] pin_clock time
    if {$pin_clock ne $clock} {
      continue
    }
    incr count
    set off [expr {$time - [dict get $means $clock]}]
    if {$worst eq "" || abs($off) > abs([lindex $worst 0])} {
      set worst [list $off $pin $time]
    }
  }
  if {$worst eq ""} {
    fail "no port register on $clock"
  }
  lassign $worst off pin time
  lappend rows [list $clock rise $count [string map {\\ {}} $pin] [ns $time] [ns [dict get $means $clock]] [ns $off]]
  figure port_registers_$clock $count
  figure port_skew_${clock}_$corner [ns [expr {abs($off)}]]
}
add_section "Port-register skew ($corner)" {clock edge registers worst_register arrival_ns mean_ns deviation_ns} $rows

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

set input_groups {address {ADDR} data {DIN BM} enables {MEN WEN REN}}
set rows {}
set least ""
set least_mean ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set name [$inst getName]
  set registers [sram_registers $inst]
  set register_mean [mean_arrival $registers]
  foreach port {A B} {
    set sram_time [lindex [dict get $arrivals $name/${port}_CLK] 1]
    dict for {group pins} $input_groups {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        foreach stem $pins {
          if {[regexp "^${port}_${stem}(\\\[\[0-9\]+\\\])?$" $pin] && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins $name/$pin]
          }
        }
      }
      set earliest ""
      foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_port]} {
          continue
        }
        set source [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set key [$source getName]/[get_name $pin]
        if {[master_role [$source getMaster]] ne "register" || ![dict exists $arrivals $key]} {
          continue
        }
        set time [lindex [dict get $arrivals $key] 1]
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
          set earliest [list $time $key]
        }
      }
      if {$earliest eq ""} {
        # Write data and masks of the read port are tied
        if {$port eq "B" && $group eq "data"} {
          continue
        }
        fail "no register feeds $name port $port $group"
      }
      lassign $earliest time register
      set lead [expr {$time - $sram_time}]
      set mean_lead [expr {$register_mean - $sram_time}]
      lappend rows [list [string map {\\ {}} $name] $port $group [string map {\\ {}} $register] \
        [ns $time] [ns $sram_time] [ns $lead] [ns $mean_lead]]
      if {$least eq "" || $lead < [lindex $least 0]} {
        set least [list $lead "[string map {\\ {}} $name] $port $group"]
      }
      if {$least_mean eq "" || $mean_lead < $least_mean} {
        set least_mean $mean_lead
      }
    }
  }
}
add_section "SRAM clock lead over the earliest input register ($corner)" \
  {sram port group earliest_register register_ns sram_ns lead_ns mean_lead_ns} $rows
figure sram_lead_min_$corner [ns [lindex $least 0]]
figure sram_lead_min_at_$corner [string map {" " /} [lindex $least 1]]
figure sram_lead_mean_min_$corner [ns $least_mean]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

figure unannotated_drivers_$corner $unannotated
figure stage $stage
figure parasitics_$corner [expr {$spef eq "" ? "placement" : $spef}]
figure power_source [expr {$power_file eq "" ? "none" : $power_file}]

set rule [string repeat - 78]
set stream [open $report w]
puts $stream "# $rule"
puts $stream "# Layout figures: $stage, corner $corner, mode func"
puts $stream "# Parasitics: $parasitics"
puts $stream "# Power: [expr {$power_file eq "" ? "none given" : $power_file}]"
puts $stream "# $rule"
foreach section $sections {
  lassign $section title header rows
  set widths [lmap word $header { string length $word }]
  foreach row $rows {
    set widths [lmap width $widths word $row { expr {max($width, [string length $word])} }]
  }
  puts $stream ""
  puts $stream "# $rule"
  puts $stream "# $title"
  puts $stream "# $rule"
  puts $stream ""
  # Figures align right, names left
  set formats {}
  foreach word $header {
    lappend formats %*s
  }
  foreach row $rows {
    set formats [lmap format $formats word $row {
      expr {[regexp {^-?[0-9.]+([ -][0-9.]+)*$} $word] ? $format : "%-*s"}
    }]
  }
  foreach row [list $header {*}$rows] {
    set words {}
    foreach word $row width $widths format $formats {
      lappend words [format $format $width $word]
    }
    puts $stream [string trimright [join $words "  "]]
  }
}
close $stream

set stream [open $summary w]
foreach entry $figures {
  lassign $entry key value
  puts $stream [format "%-44s %s" $key $value]
}
close $stream
puts "count_layout: [llength $sections] sections in $report, [llength $figures] figures in $summary"
