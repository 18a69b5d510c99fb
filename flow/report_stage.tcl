# ----------------------------------------------------------------------------
# report_stage.tcl  Mode func timing and size of a stage
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl
source flow/sram_clock.tcl

set stage   $::env(REPORT_STAGE)
set corner  $::env(REPORT_CORNER)
set mode    [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set reports $::flow_dir/reports/$stage
if {$mode ne "func"} {
  set reports $reports/$mode
}
file mkdir $reports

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
read_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC_FILE) : "constraints/$::env(DESIGN_NAME)_$mode.sdc"}]
set_propagated_clock [all_clocks]
read_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(REPORT_PARASITICS) ne "extraction"} {
  estimate_from_extraction_rules $::env(EXTRACTION_RULES)
}

switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extraction {
    read_extracted_parasitics $reports/extracted_$corner $corner
  }
  default {
    error "unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/electrical_$corner.rpt
report_clock_latency > $reports/clock_latency_$corner.rpt

set summary [open $reports/summary_$corner.txt w]
foreach {name command} {
  setup_wns {report_worst_slack -max -digits 3}
  setup_tns {report_tns -max -digits 3}
  hold_wns  {report_worst_slack -min -digits 3}
  hold_tns  {report_tns -min -digits 3}
} {
  tee -quiet -variable text $command
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} {
    error "no figure in '$text' from $command"
  }
  puts $summary [format "%-20s %s" ${name}_$corner $value]
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set tap "none"
  set clock_net [[$inst findITerm [lindex $::env(SRAM_CLOCK_PINS) 0]] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [[[[$iterm getInst] findITerm A] getNet] getName]
    }
  }
  lappend entries [list $inst [sram_registers $inst] $tap]
}
report_sram_clock_lead $reports/sram_clock_lead_$corner.txt $entries $corner

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  set dbu   [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 fill 0 clock_tree 0 hold 0 sram 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name]} {
      dict incr counts fill
      continue
    }
    if {[$master isBlock]} {
      dict incr counts sram
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match clkbuf_* [$inst getName]] || [string match sram_clock* [$inst getName]]} {
      dict incr counts clock_tree
    }
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
      dict incr counts hold
    }
  }

  # Repeaters that repair put in front of the SRAM inputs
  set sram_delay_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
          [lsearch $::env(SRAM_CLOCK_PINS) [[$iterm getMTerm] getName]] >= 0} {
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
        if {$driver eq "" || ![string match hold* [$driver getName]] ||
            [$driver findITerm A] eq "NULL"} {
          break
        }
        dict set sram_delay_cells [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  dict set counts sram_hold [dict size $sram_delay_cells]

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict for {name value} $counts {
    puts $summary [format "%-20s %d" ${name}_count $value]
  }
  puts $summary [format "%-20s %.0f" cell_area_um2 $cell_area]
  puts $summary [format "%-20s %.2f" cell_utilization [expr {100.0 * $cell_area / $core_area}]]
}
close $summary

puts [exec cat $reports/summary_$corner.txt]
