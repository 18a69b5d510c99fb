# ----------------------------------------------------------------------------
# check_timing_model.tcl  Port slack of the timing model against flat
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set flat_file $::env(CHECK_FLAT)
set design    $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

proc port_group {name} {
  if {$name in {core_rst_n apb_rst_n}} {
    return rst
  }
  if {$name in {scan_en test_mode}} {
    return test
  }
  if {![regexp {^([a-z]+_)} $name -> prefix]} {
    error "port $name has no interface prefix"
  }
  return $prefix
}

# {{group direction} {setup hold}}, with INF where no path is timed
proc group_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      if {$name in {VDD VSS}} {
        continue
      }
      error "port $name is $direction"
    }
    set key [list [port_group $name] $direction]
    if {![dict exists $slacks $key]} {
      dict set slacks $key {INF INF}
    }
    set worst [dict get $slacks $key]
    foreach index {0 1} property {slack_max slack_min} {
      set slack [get_property $port $property]
      set known [lindex $worst $index]
      if {$slack ne "INF" && ($known eq "INF" || $slack < $known)} {
        lset worst $index $slack
      }
    }
    dict set slacks $key $worst
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Flat routed design
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
  set ::clock_tree_built 1
  load_corner $corner
  read_spef $::env(CHECK_SPEF)
  read_constraints $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]

  set out [open $flat_file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
      error "no reference register for $name"
    }
    set pin [lindex $words 3]
    puts $out [list reference $name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  # The reference register shares the root of the tree with every register,
  # which reconvergence pessimism removal credits. The model has no such
  # common path, so the flat slack is compared without the credit.
  dict for {key slacks} [group_slacks] {
    puts $out [list crpr $key {*}$slacks]
  }
  sta::set_crpr_enabled 0
  dict for {key slacks} [group_slacks] {
    puts $out [list flat $key {*}$slacks]
  }
  close $out
  puts "check-model: flat slack of $corner in $flat_file"
  exit
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)

set report  $::env(CHECK_REPORT)
set wrapper [file rootname $report]_wrapper.v
set ports {}
set declarations {}
set in [open $views_dir/$design.v r]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations " $direction $range$name;"
  } elseif {[llength $declarations] > 0} {
    break
  }
}
close $in
if {[llength $ports] == 0} {
  error "no port declarations in $views_dir/$design.v"
}
set out [open $wrapper w]
puts $out "module ${design}_model_check ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out " $design u_$design ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_model_check

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set flat [dict create]
set crpr [dict create]
set references [dict create]
set in [open $flat_file r]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lrange $line 3 4] }
    crpr      { dict set crpr [lindex $line 1] [lrange $line 2 3] }
    flat      { dict set flat [lindex $line 1] [lrange $line 2 3] }
    default   { error "unknown line in $flat_file: $line" }
  }
}
close $in

# The budgets count from the reference register's clock arrival, which the
# model has no pin for. The helper's procs are replaced once the constraints
# have sourced them, so that the port delays refer to virtual clocks that
# carry the flat design's reference arrival, and the virtual clocks take the
# real clocks' uncertainty.
proc port_clock {clock} {
  set name ${clock}_ports
  if {[llength [get_clocks -quiet $name]] == 0} {
    create_clock -name $name -period [get_property [get_clocks $clock] period]
    lassign [dict get $::references $clock] early late
    set_clock_latency -min $early [get_clocks $name]
    set_clock_latency -max $late  [get_clocks $name]
  }
  return [list -clock $name]
}

proc replace_helper {command code result op} {
  if {[file normalize [lindex $command end]] eq [file normalize $::env(SIGNOFF_SDC_DIR)/sdc.tcl]} {
    proc ::at_mean_arrival {clock} { port_clock $clock }
    incr ::helper_replaced
  }
}

set uncertainties {}
proc record_uncertainty {command code result op} {
  lappend ::uncertainties [lrange $command 1 end]
}

set helper_replaced 0
trace add execution source leave replace_helper
trace add execution set_clock_uncertainty leave record_uncertainty
read_sdc $::env(FUNC_SDC_FILE)
trace remove execution source leave replace_helper
trace remove execution set_clock_uncertainty leave record_uncertainty
if {$helper_replaced == 0} {
  error "the constraints sourced no helper from $::env(SIGNOFF_SDC_DIR)"
}

set real_clocks [lmap clock [dict keys $references] { get_clocks $clock }]
set_propagated_clock $real_clocks
foreach arguments $uncertainties {
  foreach clock [get_clocks [lindex $arguments end]] {
    set_clock_uncertainty {*}[lrange $arguments 0 end-1] [get_clocks [get_name $clock]_ports]
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The model keeps no exception that ends on registers, so the reset pins'
# maximum delay and removal waiver are missing from it
set unjudged {rst}
set tolerance $::env(CHECK_MODEL_TOLERANCE)
set model [group_slacks]

# Kept as text, because expr reads INF as a number
proc table_slack {table key index} {
  if {![dict exists $table $key]} {
    return INF
  }
  return [lindex [dict get $table $key] $index]
}

proc ns {slack} {
  if {$slack eq "INF"} {
    return INF
  }
  return [format %.3f $slack]
}

proc picoseconds {value} {
  expr {round($value * 1000)}
}

set faults {}
set rows {}
foreach key [lsort [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  lassign $key group direction
  set row [list $group $direction]
  set verdict ok
  foreach index {0 1} check {setup hold} {
    set flat_slack  [table_slack $flat $key $index]
    set model_slack [table_slack $model $key $index]
    set crpr_slack  [table_slack $crpr $key $index]
    if {$flat_slack eq "INF" && $model_slack eq "INF"} {
      set difference "-"
    } elseif {$flat_slack eq "INF" || $model_slack eq "INF"} {
      set difference "one side"
    } else {
      set difference [picoseconds [expr {$model_slack - $flat_slack}]]
    }
    set credit "-"
    if {$crpr_slack ne "INF" && $flat_slack ne "INF"} {
      set credit [picoseconds [expr {$crpr_slack - $flat_slack}]]
    }
    lappend row $flat_slack $model_slack $difference $credit
    if {$group in $unjudged} {
      set verdict "not judged"
      continue
    }
    if {$difference eq "one side"} {
      lappend faults "$corner $group $direction $check timed on one side only (flat $flat_slack, model $model_slack)"
      set verdict fail
    } elseif {$difference ne "-" && abs($difference) > [picoseconds $tolerance]} {
      lappend faults "$corner $group $direction $check differs by $difference ps, beyond the tolerance of [picoseconds $tolerance] ps"
      set verdict fail
    }
  }
  lappend rows [concat $row [list $verdict]]
}

set out [open $report w]
puts $out "Port slack of $::env(CHECK_MODEL) against the flat routed design, corner $corner"
puts $out "Slack in ns, differences (model - flat) and CRPR credit in ps, tolerance [picoseconds $tolerance] ps"
puts $out ""
set format "%-6s %-7s %9s %9s %8s %6s %9s %9s %8s %6s  %s"
puts $out [format $format Group Dir "setup" "setup" "setup" "setup" "hold" "hold" "hold" "hold" ""]
puts $out [format $format "" "" flat model diff crpr flat model diff crpr Verdict]
foreach row $rows {
  lassign $row group direction setup_flat setup_model setup_diff setup_crpr hold_flat hold_model hold_diff hold_crpr verdict
  puts $out [format $format $group [string map {input in output out} $direction] \
    [ns $setup_flat] [ns $setup_model] $setup_diff $setup_crpr \
    [ns $hold_flat] [ns $hold_model] $hold_diff $hold_crpr $verdict]
}
puts $out ""
foreach clock [dict keys $references] {
  lassign [dict get $references $clock] early late
  puts $out [format "Reference arrival of %-8s %.3f early, %.3f late" $clock $early $late]
}
close $out

foreach fault $faults {
  puts "check-model: $fault"
}
if {[llength $faults] > 0} {
  error "check-model: [llength $faults] port checks of the $corner model differ from the flat design"
}
puts "check-model: $corner model within [picoseconds $tolerance] ps of the flat design in [llength $rows] port groups"
