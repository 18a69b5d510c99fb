# ----------------------------------------------------------------------------
# correlate_slack.tcl  Flow slack against sign-off slack by endpoint
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

set stage     $::env(CORR_STAGE)
set mode      $::env(CORR_MODE)
set corner    $::env(CORR_CORNER)
set signoff   $::env(CORR_SIGNOFF)
set spef      $::env(CORR_SPEF)
set out       $::env(CORR_OUT)
set count     [expr {[info exists ::env(CORR_COUNT)] ? $::env(CORR_COUNT) : 200}]
set margins   [dict create max $::env(CORR_SETUP_MARGIN) min $::env(CORR_HOLD_MARGIN)]

# ----------------------------------------------------------------------------
# Sign-off's endpoints
# ----------------------------------------------------------------------------

# Rows of its timing facts: slack, max or min, check, ..., slack in ns,
# endpoint, startpoint
set ends {max {} min {}}
set file [open $signoff]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side check - value endpoint
  if {$side ni {max min} || ![string is double -strict $value] || $endpoint eq ""} {
    error "unreadable slack row in $signoff: $line"
  }
  dict lappend ends $side [list $endpoint $check $value]
}
close $file
foreach side {max min} {
  if {[llength [dict get $ends $side]] < $count} {
    error "$signoff holds [llength [dict get $ends $side]] $side endpoints, fewer than $count"
  }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $stage
read_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC_FILE) : "constraints/$::env(DESIGN_NAME)_$mode.sdc"}]
set_propagated_clock [all_clocks]
read_wire_values

if {$spef eq "flow"} {
  extract_for_timing $::env(EXTRACTION_RULES)
} elseif {$spef eq "placement"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_from_extraction_rules $::env(EXTRACTION_RULES)
  estimate_parasitics -placement
} elseif {$spef eq "global_routing"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_from_extraction_rules $::env(EXTRACTION_RULES)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {[string match scaled:* $spef]} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $out.spef
  scale_spef_capacitance $out.spef $out.scaled.spef [lindex [split $spef :] 1]
  read_spef $out.scaled.spef
} else {
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Difference on the worst endpoints
# ----------------------------------------------------------------------------

proc pin_of {name} {
  if {[string index $name 0] eq "/" || [string first / $name] < 0} {
    return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

set table [open $out w]
puts $table [join {side check endpoint signoff flow difference} \t]
set summary {}
set misses {}
foreach side {max min} {
  set worst [lrange [lsort -real -index 2 [dict get $ends $side]] 0 [expr {$count - 1}]]
  set differences {}
  foreach entry $worst {
    lassign $entry endpoint check value
    set pin [pin_of $endpoint]
    if {$pin eq ""} {
      error "no pin $endpoint in $stage"
    }
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "no $side slack at $endpoint"
    }
    set difference [expr {$slack - $value}]
    lappend differences $difference
    puts $table [join [list $side $check $endpoint [format %.4f $value] [format %.4f $slack] \
      [format %.4f $difference]] \t]
  }
  set sorted [lsort -real $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  lappend summary [format "%s %s %s endpoints %d flow_minus_signoff min %.4f mean %.4f max %.4f margin %.3f" \
    $mode $corner $side [llength $differences] [lindex $sorted 0] $mean [lindex $sorted end] \
    [dict get $margins $side]]
  if {[lindex $sorted end] > [dict get $margins $side]} {
    lappend misses [format "%s %s %s: the flow reads up to %.4f ns more slack than sign-off, over its margin of %.3f ns" \
      $mode $corner $side [lindex $sorted end] [dict get $margins $side]]
  }
}
close $table
foreach line $summary {
  puts "correlation: $line"
}
if {[llength $misses] > 0} {
  error [join $misses \n]
}
