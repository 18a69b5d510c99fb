# ----------------------------------------------------------------------------
# report_gate_enables.tcl  Setup slack of every clock gate enable
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

proc fail {message} {
  puts stderr "report_gates: $message"
  exit 1
}

set stage  $::env(GATES_STAGE)
set spef   $::env(GATES_SPEF)
set out    $::env(GATES_OUT)
set limit  $::env(GATES_LIMIT)

foreach file [list $stage $spef] {
  if {![file readable $file]} {
    fail "no file at '$file'"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

load_views slow
read_db $stage
read_spef $spef
read_constraints $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  fail "no $::env(CLOCK_GATE_CELL) in $stage"
}

# ----------------------------------------------------------------------------
# Enable paths
# ----------------------------------------------------------------------------

# The stall reaches an enable through one of the hold copies, so the paths
# that start there are given apart
set copies [get_cells -quiet {u_hold_ctrl.hold_*_q*}]
if {[llength $copies] == 0} {
  fail "no hold copy u_hold_ctrl.hold_*_q in $stage"
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

set rows {}
foreach gate $gates {
  set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $gate]/GATE"]
  if {$pin eq ""} {
    fail "gate $gate has no GATE pin"
  }
  set end [worst_end -to $pin]
  if {$end eq ""} {
    fail "no setup path ends at $gate/GATE"
  }
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || $slack > 1e10} {
    fail "the enable of $gate is unconstrained (slack '$slack')"
  }
  set start [get_full_name [get_property $end startpoint]]
  set clock [get_full_name [get_property $end endpoint_clock]]
  set stall_end [worst_end -from $copies -to $pin]
  set stall_slack [expr {$stall_end eq "" ? "-" : [format %.3f [get_property $stall_end slack]]}]
  lappend rows [list $slack $gate $clock $stall_slack $start]
}
set rows [lsort -real -index 0 $rows]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $out w]
puts $stream "# Setup slack of the clock gate enables, func, slow, $spef"
puts $stream "# stall_ns is the worst path from a hold copy, where one reaches the gate"
puts $stream [format "%-9s %-9s %-56s %-9s %s" slack_ns stall_ns gate clock startpoint]
foreach row $rows {
  lassign $row slack gate clock stall_slack start
  puts $stream [format "%-9.3f %-9s %-56s %-9s %s" $slack $stall_slack $gate $clock $start]
}
close $stream

set stall_rows [lsort -real -index 3 [lsearch -all -inline -not -exact -index 3 $rows "-"]]
if {[llength $stall_rows] == 0} {
  fail "no gate enable is reached from a hold copy"
}
lassign [lindex $stall_rows 0] slack gate clock stall_slack
puts [format "report_gates: %d enables reached from the hold copies, worst stall path %.3f ns at %s" \
  [llength $stall_rows] $stall_slack $gate]

lassign [lindex $rows 0] worst gate
set median [lindex [lindex $rows [expr {[llength $rows] / 2}]] 0]
puts [format "report_gates: %d gates, worst enable slack %.3f ns at %s, median %.3f ns, limit %.3f ns" \
  [llength $rows] $worst $gate $median $limit]
if {$worst < $limit} {
  fail [format "worst enable slack %.3f ns is below %.3f ns" $worst $limit]
}
