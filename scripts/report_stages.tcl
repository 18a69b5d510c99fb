# ----------------------------------------------------------------------------
# report_stages.tcl  Slowest cell stages on the worst setup paths
# ----------------------------------------------------------------------------

# Times the final layout in mode func at the slow corner with a sign-off
# run's SPEF, takes the worst setup path of each of the worst endpoints, and
# lists the stages of standard cells that take longest on them

set ::clock_tree_built 1
source flow/common.tcl

proc fail {message} {
  puts stderr "report_stages: $message"
  exit 1
}

set stage  $::env(STAGES_STAGE)
set spef   $::env(STAGES_SPEF)
set count  $::env(STAGES_PATHS)
set out    $::env(STAGES_OUT)
set limit  $::env(STAGES_LIMIT)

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

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

tee -quiet -variable text [list report_checks -path_delay max -group_path_count $count \
  -endpoint_path_count 1 -format full -fields {input_pin} -digits 3]
set blocks [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end]
if {[llength $blocks] == 0} {
  fail "report_checks gave no path"
}

# A stage is a standard cell's input pin and output pin on the path; its
# time is the cell's delay and the wire to its input
# Each path group gives its own worst paths, so the worst of them all are
# taken by slack
set slacks {}
foreach block $blocks {
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
    fail "a path has no slack: [lindex [split $block \n] 0]"
  }
  lappend slacks [list $slack $block]
}
set blocks [lmap entry [lrange [lsort -real -index 0 $slacks] 0 [expr {$count - 1}]] {lindex $entry 1}]

set stages {}
set directions [dict create]
set path_count 0
foreach block $blocks {
  incr path_count
  if {![regexp -line {^Endpoint: (\S+)} $block -> endpoint]} {
    fail "path $path_count has no endpoint"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
    fail "path $path_count ($endpoint) has no slack"
  }
  set input ""
  set input_delay 0.0
  foreach line [split $block \n] {
    if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin cell]} {
      continue
    }
    if {[string match *_DFF* $pin] || [string match RM_IHPSG13* $cell]} {
      set input ""
      continue
    }
    set port [lindex [split $pin /] end]
    if {![dict exists $::directions $cell/$port]} {
      set lib_pin [lindex [get_lib_pins -quiet */$cell/$port] 0]
      dict set ::directions $cell/$port [expr {$lib_pin eq "" ? "none" : [get_property $lib_pin direction]}]
    }
    set direction [dict get $::directions $cell/$port]
    if {$direction eq "input"} {
      set input $pin
      set input_delay $delay
    } elseif {$direction eq "output" && $input ne ""} {
      lappend stages [list [expr {$input_delay + $delay}] $delay $input $pin $cell $endpoint $slack]
      set input ""
    }
  }
}
if {[llength $stages] == 0} {
  fail "no cell stage found on $path_count paths"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stages [lsort -real -decreasing -index 0 $stages]
set seen [dict create]
set stream [open $out w]
puts $stream "# Slowest cell stages on the worst $path_count setup paths, func, slow, $spef"
puts $stream [format "%-8s %-8s %-22s %-60s %s" stage_ns cell_ns cell output_pin "endpoint (slack)"]
foreach entry $stages {
  lassign $entry total delay input pin cell endpoint slack
  if {[dict exists $seen $pin]} {
    continue
  }
  dict set seen $pin 1
  puts $stream [format "%-8.3f %-8.3f %-22s %-60s %s (%s)" $total $delay $cell $pin $endpoint $slack]
  if {[dict size $seen] >= 40} {
    break
  }
}
close $stream

lassign [lindex $stages 0] worst worst_cell input pin cell endpoint slack
puts [format "report_stages: %d paths, slowest stage %.3f ns (%s at %s), limit %.3f ns" \
  $path_count $worst $cell $pin $limit]
if {$worst > $limit} {
  fail [format "slowest stage %.3f ns is over %.3f ns" $worst $limit]
}
