# ----------------------------------------------------------------------------
# report_stall_path.tcl  Stall path slack and transition at one corner
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival only once the
# constraints see clock_tree_built
set ::clock_tree_built 1
source [file join [file dirname [info script]] netlist_walk.tcl]
source flow/common.tcl

set corner $::env(STALL_CORNER)
set def    $::env(STALL_DEF)
if {![file readable $def]} {
  error "no routed DEF at $def"
}

# One corner a session, as sign-off times them
read_views $::env([string toupper $corner]_LIB_FILES)
read_def $def
read_constraints $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_wire_values

# The extraction reaches the timer only through a SPEF, scaled for the
# corner as sign-off scales it
read_extracted_parasitics [file rootname $::env(STALL_SPEF)] $corner

# Drivers left without parasitics, by name without escapes
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found [0-9]+ unannotated drivers} $text]} {
  error "no annotation report: $text"
}
set unannotated [dict create]
foreach line [split $text \n] {
  set name [string map {\\ ""} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stall path pins
# ----------------------------------------------------------------------------

set hold_copies {}
foreach inst [$block getInsts] {
  if {[string match u_hold_ctrl.hold_*_q* [$inst getName]] && [inst_role $inst] eq "sequential"} {
    lappend hold_copies $inst
  }
}
if {[llength $hold_copies] != 4} {
  error "[llength $hold_copies] hold copies, wanted 4"
}

set ready_port [$block findBTerm out_tready]
if {$ready_port eq "NULL"} {
  error "no out_tready port"
}
set ready_cone [combinational_loads [list [$ready_port getNet]]]

set hold_inputs {}
set hold_clocks {}
set hold_nets {}
foreach inst $hold_copies {
  lappend hold_inputs [get_pins "[$inst getName]/D"]
  lappend hold_clocks [get_pins "[$inst getName]/CLK"]
  lappend hold_nets [[$inst findITerm Q] getNet]
}
set hold_cone [combinational_loads $hold_nets]

# Scan inputs are off in mode func and are no enable
set enables {}
foreach iterm [dict get $hold_cone pins] {
  if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
    lappend enables [get_pins [pin_name $iterm]]
  }
}
if {[llength $enables] == 0} {
  error "the hold copies reach no enable"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack over every path group, and the endpoints that no path times
proc worst_path {delay from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay \
    -group_path_count [llength $to] -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set timed [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set timed $endpoint 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
  }
  if {$worst eq ""} {
    error "no $delay path from [llength $from] pins to [llength $to] pins"
  }
  set untimed [expr {[llength $to] - [dict size $timed]}]
  return [list {*}$worst $untimed]
}

set figures {}
foreach {segment from to} [list \
    ready   [get_ports out_tready] $hold_inputs \
    enables $hold_clocks           $enables] {
  foreach delay {max min} check {setup hold} {
    lassign [worst_path $delay $from $to] slack endpoint untimed
    lappend figures [list ${check}_$segment $slack $endpoint $untimed]
  }
}

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

set worst_slew {0 ""}
set worst_margin ""
set bare_nets {}
foreach net [concat [dict get $ready_cone nets] [dict get $hold_cone nets]] {
  set sta_net [get_nets [$net getName]]
  set terminals [concat [get_pins -of_objects $sta_net] [get_ports -quiet -of_objects $sta_net]]
  foreach pin $terminals {
    if {[dict exists $unannotated [string map {\\ ""} [get_full_name $pin]]]} {
      lappend bare_nets [$net getName]
    }
  }
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
  }

  # The Liberty limit of the net's tightest pin
  tee -quiet -variable text [list report_check_types -max_slew -net $sta_net -verbose -digits 4]
  if {![regexp -line {^Pin (\S+)} $text -> pin] ||
      ![regexp -line {^max slew\s+(-?[0-9.]+)$} $text -> limit] ||
      ![regexp -line {^slew\s+(-?[0-9.]+)$} $text -> slew] ||
      ![regexp -line {^Slack\s+(-?[0-9.]+)} $text -> slack]} {
    error "no slew check on [$net getName]: $text"
  }
  if {$worst_margin eq "" || $slack < [lindex $worst_margin 0]} {
    set worst_margin [list $slack $pin $slew $limit]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(STALL_REPORT) w]
puts $report [format "Stall path, mode func, corner %s, %d hold copies, %d enables, %d nets" \
  $corner [llength $hold_copies] [llength $enables] \
  [expr {[llength [dict get $ready_cone nets]] + [llength [dict get $hold_cone nets]]}]]
puts $report ""
puts $report [format "%-28s %10s  %s" Figure Value Pin]

set failures 0
foreach figure $figures {
  lassign $figure name slack endpoint untimed
  puts $report [format "%-28s %10.3f  %s" ${name}_${corner}_ns $slack $endpoint]
  if {$untimed != 0} {
    puts $report [format "%-28s %10d" ${name}_untimed $untimed]
    incr failures
  }
  if {$slack < 0} {
    incr failures
  }
}
lassign $worst_slew slew pin
puts $report [format "%-28s %10.3f  %s" max_transition_${corner}_ns $slew $pin]
lassign $worst_margin slack pin slew limit
puts $report [format "%-28s %10.3f  %s (%.3f ns of %.3f ns)" transition_slack_${corner}_ns $slack $pin $slew $limit]
if {$slack < 0} {
  incr failures
}
puts $report [format "%-28s %10d  %s" unannotated_nets [llength $bare_nets] [lindex $bare_nets 0]]
if {[llength $bare_nets] > 0} {
  incr failures
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL, $failures figures out of limits"}]
puts $report ""
puts $report "stall path $corner: $verdict"
close $report

puts [exec cat $::env(STALL_REPORT)]
exit [expr {$failures == 0 ? 0 : 1}]
