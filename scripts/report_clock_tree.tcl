# ----------------------------------------------------------------------------
# report_clock_tree.tcl  Core clock tree figures of a stage
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl
source flow/sram_clock.tcl

set stage  $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set report [open $::env(REPORT_OUT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

# One corner a session, as sign-off times them
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::flow_dir/$stage.odb
read_constraints $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A sign-off SPEF of the corner, the platform's extraction, or estimates
switch $::env(REPORT_PARASITICS) {
  spef {
    read_spef $::env(REPORT_SPEF)
  }
  extraction {
    read_extracted_parasitics [file rootname $::env(REPORT_OUT)] $corner
  }
  placement {
    estimate_from_extraction_rules $::env(EXTRACTION_RULES)
    estimate_parasitics -placement
  }
  default {
    error "unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

set block [ord::get_db_block]

proc early_late {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Buffers, inverters and gates from the clock pin to each sink
set depth [dict create]
proc walk {net level} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master] && $output ne ""} {
      walk $output [expr {$level + 1}]
    } else {
      dict set ::depth [$inst getName] $level
    }
  }
}
walk [[$block findBTerm core_clk] getNet] 0
set counts [dict create]
dict for {name level} $depth {
  dict incr counts $level
}
say "levels [tcl::mathfunc::max {*}[dict keys $counts]] (level count: [lsort -stride 2 -integer $counts])"

# ----------------------------------------------------------------------------
# Insertion and reference
# ----------------------------------------------------------------------------

set arrival [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq $::env(SRAM_MASTER) || $ref eq $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set times [early_late $pin]
  if {$times ne ""} {
    dict set arrival [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
}
set values [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
say [format "insertion %d registers %.3f to %.3f ns, mean %.3f" [llength $values] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

set reference [lindex [at_mean_arrival core_clk] 3]
lassign [early_late $reference] early late
say [format "reference %s early %.3f late %.3f" [get_full_name $reference] $early $late]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk apb_clk}} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_name $pin] eq "CLK"} {
    dict set port_registers [get_full_name $pin] 1
  }
}
set worst 0.0
set worst_pin ""
set timed 0
foreach pin [dict keys $port_registers] {
  if {![dict exists $arrival $pin]} {
    continue
  }
  incr timed
  if {abs([dict get $arrival $pin] - $mean) > abs($worst)} {
    set worst [expr {[dict get $arrival $pin] - $mean}]
    set worst_pin $pin
  }
}
say [format "port registers %d, farthest from the mean %+.3f ns at %s" $timed $worst $worst_pin]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Lead of each SRAM port clock over the earliest register of each input
# group, and the worst slack of the SRAM paths
set delay_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set name [$inst getName]
  set label [string map {\\ {}} $name]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [string match *CLK $mterm] ||
        [string match *BIST* $mterm]} {
      continue
    }
    regsub {\[.*} $mterm {} group
    dict lappend groups $group [get_pins "$name/$mterm"]
  }
  set inputs {}
  set smallest ""
  dict for {group pins} $groups {
    lappend inputs {*}$pins
    set times {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
      if {[dict exists $arrival [get_full_name $pin]]} {
        lappend times [dict get $arrival [get_full_name $pin]]
      }
    }
    if {![llength $times]} {
      continue
    }
    set sram_time [rise_arrival [get_pins "$name/[string index $group 0]_CLK"]]
    set first [tcl::mathfunc::min {*}$times]
    set lead [expr {$first - $sram_time}]
    if {$smallest eq "" || $lead < $smallest} {
      set smallest $lead
    }
    say [format "lead %s %-6s SRAM %.3f earliest %.3f lead %.3f spread %.3f (%d registers)" $label $group \
      $sram_time $first $lead [expr {[tcl::mathfunc::max {*}$times] - $first}] [llength $times]]
  }
  say [format "smallest lead %s %.3f" $label $smallest]
  foreach {kind delay through} [list \
      input_setup max $inputs \
      read_address max [get_pins $name/B_ADDR*] \
      write_data max [get_pins $name/A_DIN*] \
      read_data max [get_pins $name/*_DOUT*] \
      input_hold min $inputs] {
    set path [lindex [find_timing_paths -through $through -path_delay $delay] 0]
    say [format "path %s %s %.3f" $label $kind [get_property $path slack]]
  }

  # Delay cells that hold repair put in front of the SRAM inputs
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
        break
      }
      dict set delay_cells [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Cells and slack
# ----------------------------------------------------------------------------

set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
say "hold cells $hold_cells, on SRAM inputs [dict size $delay_cells]"
tee -quiet -variable text {report_worst_slack -max -digits 3}
say "setup $text"
tee -quiet -variable text {report_worst_slack -min -digits 3}
say "hold $text"
close $report
