# ----------------------------------------------------------------------------
# reset_arcs.tcl  Reset pin arcs of the timing model from flat timing
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl
source flow/model_wrapper.tcl

set corner    $::env(VIEWS_CORNER)
set design    $::env(DESIGN_NAME)
set flat_file $work_dir/reset_arcs_$corner.txt
set written   $work_dir/${design}_$corner.written.lib

# ----------------------------------------------------------------------------
# Flat routed design
# ----------------------------------------------------------------------------

if {$::env(RESET_ARCS_SIDE) eq "flat"} {
  set ::clock_tree_built 1
  load_corner $corner
  read_spef $views_dir/${design}_$corner.spef
  read_constraints $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]

  set references [reference_arrivals]

  # Without the credit of reconvergence pessimism, as in the model check
  sta::set_crpr_enabled 0

  set out [open $flat_file w]
  dict for {clock reference} $references {
    puts $out [list reference $clock {*}$reference]
  }
  dict for {pair slacks} [reset_slacks [dict keys $references]] {
    puts $out [list reset {*}$pair {*}$slacks]
  }
  close $out
  puts "reset-arcs: flat slack of $corner in $flat_file"
  exit
}

# ----------------------------------------------------------------------------
# Written model in a wrapper
# ----------------------------------------------------------------------------

set references [dict create]
set flat [dict create]
set in [open $flat_file r]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lrange $line 3 4] }
    reset     { dict set flat [lrange $line 1 2] [lrange $line 3 4] }
    default   { error "unknown line in $flat_file: $line" }
  }
}
close $in
if {[dict size $flat] == 0} {
  error "no reset paths in $flat_file"
}

link_model_wrapper $corner $written $work_dir/reset_arcs_${corner}_wrapper.v
read_wrapper_constraints $references
set model [reset_slacks [dict keys $references]]

# ----------------------------------------------------------------------------
# Shifts
# ----------------------------------------------------------------------------

proc pair_slack {table pair index} {
  if {![dict exists $table $pair]} {
    return INF
  }
  return [lindex [dict get $table $pair] $index]
}

# The writer keeps no exception that ends on registers, so its setup arcs
# check the pins against the clock edge at the registers. Each setup table
# moves by the written model's excess slack over the flat design, rounded up
# to the picosecond, so that the model is never optimistic.
set shifts [dict create]
foreach pair [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $pair pin clock
  set flat_setup  [pair_slack $flat  $pair 0]
  set model_setup [pair_slack $model $pair 0]
  if {[pair_slack $flat $pair 1] ne "INF"} {
    error "the flat design times removal at $pin against $clock, but the model's hold arcs are dropped"
  }
  if {$flat_setup eq "INF" && $model_setup eq "INF"} {
    continue
  }
  if {$flat_setup eq "INF" || $model_setup eq "INF"} {
    error "setup at $pin against $clock is timed on one side only (flat $flat_setup, model $model_setup)"
  }
  set picoseconds [expr {int(ceil(($model_setup - $flat_setup) * 1000.0))}]
  dict set shifts $pair [expr {$picoseconds / 1000.0}]
  puts [format "reset-arcs %s: %-10s against %-8s flat %.3f ns, written model %.3f ns, setup moved by %+.3f ns" \
    $corner $pin $clock $flat_setup $model_setup [dict get $shifts $pair]]
}

# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

# Index after the brace that closes the one at start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [expr {$index + 1}]
        }
      }
    }
  }
  error "unbalanced braces after character $start"
}

proc shifted_values {group shift} {
  set result ""
  set position 0
  set tables [regexp -all -indices -inline {(?:rise|fall)_constraint\([^)]*\)\s*\{[^\}]*\}} $group]
  foreach table $tables {
    lassign $table first last
    append result [string range $group $position [expr {$first - 1}]]
    set text [string range $group $first $last]
    if {![regexp -indices {values\([^)]*\)} $text values]} {
      error "constraint table without values: $text"
    }
    lassign $values values_first values_last
    set shifted [string range $text 0 [expr {$values_first - 1}]]
    set at $values_first
    foreach number [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} \
                      [string range $text $values_first $values_last]] {
      lassign $number number_first number_last
      set number_first [expr {$number_first + $values_first}]
      set number_last  [expr {$number_last + $values_first}]
      append shifted [string range $text $at [expr {$number_first - 1}]]
      append shifted [format %.5f [expr {[string range $text $number_first $number_last] + $shift}]]
      set at [expr {$number_last + 1}]
    }
    append shifted [string range $text $at end]
    append result $shifted
    set position [expr {$last + 1}]
  }
  if {$position == 0} {
    error "no constraint table in a setup arc"
  }
  append result [string range $group $position end]
  return $result
}

# Moves the pin's setup tables and drops its hold arcs. Every setup arc
# must have a shift and every shift must find its arc.
proc reset_pin_arcs {text pin shifts} {
  if {![regexp -indices "\n\[ \t\]*pin\\(\"$pin\"\\)\\s*\\\{" $text opening]} {
    error "no pin $pin in the model"
  }
  set open  [lindex $opening 1]
  set close [group_end $text $open]
  set body  [string range $text $open [expr {$close - 1}]]

  set result ""
  set position 0
  set moved 0
  set dropped 0
  set found {}
  foreach match [regexp -all -indices -inline {\n[ \t]*timing\(\)\s*\{} $body] {
    lassign $match first last
    set end [group_end $body $last]
    set group [string range $body $first [expr {$end - 1}]]
    append result [string range $body $position [expr {$first - 1}]]
    set position $end

    if {![regexp {related_pin : "([^"]+)";} $group -> clock] ||
        ![regexp {timing_type : ([a-z_]+);} $group -> type]} {
      error "an arc of $pin has no related pin or type"
    }
    if {[regexp {^(hold|removal)_} $type]} {
      incr dropped
    } elseif {[regexp {^(setup|recovery)_} $type]} {
      if {![dict exists $shifts [list $pin $clock]]} {
        error "$type arc of $pin against $clock has no flat path"
      }
      append result [shifted_values $group [dict get $shifts [list $pin $clock]]]
      lappend found $clock
      incr moved
    } else {
      error "unexpected $type arc at $pin"
    }
  }
  append result [string range $body $position end]

  dict for {pair shift} $shifts {
    lassign $pair shift_pin clock
    if {$shift_pin eq $pin && $clock ni $found} {
      error "no setup arc of $pin against $clock in the model"
    }
  }
  puts "reset-arcs: $pin has $moved setup arcs moved and $dropped hold arcs dropped"
  return [string range $text 0 [expr {$open - 1}]]$result[string range $text $close end]
}

set in [open $written r]
fconfigure $in -translation binary
set text [read $in]
close $in

foreach pin $reset_pins {
  set text [reset_pin_arcs $text $pin $shifts]
}

set out [open $views_dir/${design}_$corner.lib w]
fconfigure $out -translation binary
puts -nonewline $out $text
close $out
puts "reset-arcs: $views_dir/${design}_$corner.lib written"
