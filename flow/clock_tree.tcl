# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, SRAM clock taps and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/sram_clock.tcl

load_stage 8_detail_place {slow fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. Their
# clock pins are taken off before the tree and tapped from the register
# tree after it, at a point that leads their registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
foreach inst $srams {
  foreach name $::env(SRAM_CLOCK_PINS) {
    [$inst findITerm $name] disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# A tree cell whose way up to the clock pin passes only buffers and
# inverters; below a clock gate a tap would be stopped with the gate
proc ungated {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [[$input getNet] getBTerms]] > 0}]
    }
    if {![regexp {_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Tap candidates are the outputs of ungated tree cells that rise with the
# clock
set taps {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_CELL_PREFIX)* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [rise_arrival $pin slow]
    if {$arrival ne ""} {
      lassign [$inst getLocation] x y
      lappend taps [list [$iterm getNet] $arrival $x $y]
    }
  }
}
puts "SRAM clock taps: [llength $taps] tree nets rise with core_clk"
if {[llength $taps] == 0} {
  error "no clock tree net rises with core_clk"
}

# The tap nearest in arrival to the aim, where each 100 um between tap and
# SRAM clock pins counts as 20 ps of aim missed
proc choose_tap {aim x y} {
  set best ""
  set best_cost 1e9
  foreach tap $::taps {
    lassign $tap net arrival tap_x tap_y
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set cost [expr {abs($arrival - $aim) + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# Each SRAM gets a buffer of its own in the pin channel, clear of the halo,
# fed from a tap that leads the SRAM registers by the lead plus the
# buffer's own delay
set lead_table {}
foreach inst $srams {
  set registers [sram_registers $inst]
  set register_arrival [mean_arrival $registers slow]
  if {$register_arrival eq ""} {
    error "no clocked register feeds or reads [$inst getName]"
  }
  set aim [expr {$register_arrival - $::env(SRAM_CLOCK_LEAD) - $::env(SRAM_CLOCK_BUFFER_DELAY)}]

  set pin_x 0
  set pin_y 0
  foreach name $::env(SRAM_CLOCK_PINS) {
    set box [[$inst findITerm $name] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $::env(SRAM_CLOCK_PINS)]}]
  set pin_y [expr {$pin_y / [llength $::env(SRAM_CLOCK_PINS)]}]
  lassign [choose_tap $aim $pin_x $pin_y] net arrival

  set box [$inst getBBox]
  lassign $::env(MACRO_HALO) halo_x halo_y
  if {[$inst getOrient] eq "R0"} {
    set buffer_y [expr {[microns [$box yMin]] - $halo_y - 2.0}]
  } else {
    set buffer_y [expr {[microns [$box yMax]] + $halo_y + 2.0}]
  }
  set loads {}
  foreach name $::env(SRAM_CLOCK_PINS) {
    [$inst findITerm $name] connect $net
    lappend loads [get_pins "[$inst getName]/$name"]
  }
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $loads \
    -location [list [microns $pin_x] $buffer_y] \
    -buffer_name sram_clock -net_name sram_clock
  lappend lead_table [list $inst $registers $net $arrival $pin_x $pin_y]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAM inputs' hold binds at the fast corner, where the tree is
# shortest. Each buffer is moved to a tap that gives its SRAM the lead over
# the earliest register of its inputs at that corner, the slow corner's
# arrivals being scaled by the tree's ratio of slow to fast delay.
proc fast_lead {inst} {
  set sram_pin [get_pins "[$inst getName]/[lindex $::env(SRAM_CLOCK_PINS) 0]"]
  set earliest [earliest_arrival [sram_input_registers $inst] fast]
  return [list [expr {$earliest - [rise_arrival $sram_pin fast]}] \
               [expr {[rise_arrival $sram_pin slow] / [rise_arrival $sram_pin fast]}]]
}

for {set pass 1} {$pass <= $::env(SRAM_CLOCK_LEAD_PASSES)} {incr pass} {
  set corrected {}
  set moved 0
  foreach entry $lead_table {
    lassign $entry inst registers net arrival pin_x pin_y
    lassign [fast_lead $inst] lead ratio
    set missing [expr {$::env(SRAM_CLOCK_LEAD_FAST) - $lead}]
    if {abs($missing) > $::env(SRAM_CLOCK_LEAD_TOLERANCE)} {
      lassign [choose_tap [expr {$arrival - $missing * $ratio}] $pin_x $pin_y] new_net new_arrival
      if {$new_net ne $net} {
        set buffer_input ""
        foreach iterm [[[$inst findITerm [lindex $::env(SRAM_CLOCK_PINS) 0]] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
          }
        }
        $buffer_input disconnect
        $buffer_input connect $new_net
        puts [format "%s: lead %.3f ns fast, tap %s moved to %s" [$inst getName] $lead \
          [$net getName] [$new_net getName]]
        set net $new_net
        set arrival $new_arrival
        incr moved
      }
    }
    lappend corrected [list $inst $registers $net $arrival $pin_x $pin_y]
  }
  set lead_table $corrected
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}
set lead_table [lmap entry $lead_table {lrange $entry 0 2}]
foreach entry $lead_table {
  lassign $entry inst
  puts [format "%s: lead %.3f ns fast over its earliest input register" [$inst getName] [lindex [fast_lead $inst] 0]]
}

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------

# The chip's tree is balanced to the block's reference arrival, and the port
# budgets and reset bounds count from it, so buffers between the clock pin
# and the root bring the mean register arrival up to release 1.0.1's
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER)} {
    lappend registers $pin
  }
}
set root_net [[[$block findBTerm core_clk] getNet] getName]
set added 0
set mean [mean_arrival $registers slow]
while {$mean < $::env(CTS_ARRIVAL_AIM) - $::env(CTS_ROOT_DELAY_STEP) / 2.0 &&
       $added < $::env(CTS_ROOT_DELAY_MAX)} {
  insert_buffer -buffer_cell $::env(CTS_ROOT_DELAY_BUFFER) -net [get_nets $root_net] \
    -buffer_name clock_root_delay -net_name clock_root_delay
  incr added
  estimate_parasitics -placement
  set mean [mean_arrival $registers slow]
}
puts [format "root delay: %d buffers, mean register arrival %.3f ns slow against an aim of %.3f" \
  $added $mean $::env(CTS_ARRIVAL_AIM)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers once the tree
# stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::flow_dir/reports/check_placement_cts.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_sram_clock_lead $::flow_dir/reports/sram_clock_lead.rpt $lead_table {slow fast}

report_clock_latency
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_cts
