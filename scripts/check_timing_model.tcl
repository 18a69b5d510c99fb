# ----------------------------------------------------------------------------
# check_timing_model.tcl  Port slack of the timing model against flat
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl
source flow/model_wrapper.tcl

set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set flat_file $::env(CHECK_FLAT)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

proc port_group {name} {
  if {$name in {scan_en test_mode}} {
    return test
  }
  if {![regexp {^([a-z]+_)} $name -> prefix]} {
    error "port $name has no interface prefix"
  }
  return $prefix
}

# {{group direction} {setup hold}}, with INF where no path is timed. Each
# reset pin is its own group for every clock that it reaches, so that one
# pin or clock cannot hide behind another.
proc group_slacks {clocks} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $::reset_pins} {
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
  dict for {pair worst} [reset_slacks $clocks] {
    dict set slacks [list [join $pair /] input] $worst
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

  set references [reference_arrivals]
  set out [open $flat_file w]
  dict for {clock reference} $references {
    puts $out [list reference $clock {*}$reference]
  }

  # The reference register shares the root of the tree with every register,
  # which reconvergence pessimism removal credits. The model has no such
  # common path, so the flat slack is compared without the credit.
  dict for {key slacks} [group_slacks [dict keys $references]] {
    puts $out [list crpr $key {*}$slacks]
  }
  sta::set_crpr_enabled 0
  dict for {key slacks} [group_slacks [dict keys $references]] {
    puts $out [list flat $key {*}$slacks]
  }
  close $out
  puts "check-model: flat slack of $corner in $flat_file"
  exit
}

# ----------------------------------------------------------------------------
# Model in a wrapper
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

set report $::env(CHECK_REPORT)
link_model_wrapper $corner $::env(CHECK_MODEL) [file rootname $report]_wrapper.v
read_wrapper_constraints $references

# The removal waiver ends on the registers, which in the wrapper is the model
# itself, so it would hide any hold arc at the reset pins. A chip that times
# the block with the model has no such waiver, so it is lifted here.
unset_path_exceptions -hold -from [get_ports $reset_pins]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set tolerance $::env(CHECK_MODEL_TOLERANCE)
set model [group_slacks [dict keys $references]]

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
set format "%-19s %-4s %9s %9s %8s %6s %9s %9s %8s %6s  %s"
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
