# ----------------------------------------------------------------------------
# clock_structure.tcl  Clustering and sizing of the clock tree cells
# ----------------------------------------------------------------------------

# Sourced by clock_tree.tcl. A sink is a list {pin x y}, where pin is the
# full name of a clock pin and x, y its place in microns.

proc tree_microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc tree_center {inst} {
  set box [$inst getBBox]
  return [list [tree_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [tree_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tree_sink {inst pin} {
  lassign [tree_center $inst] x y
  return [list "[$inst getName]/$pin" $x $y]
}

proc tree_centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc tree_extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Recursive bisection, with each half's share of the clusters in proportion
# to its sinks. The cut is made across whichever side leaves the two halves
# the smaller extents, so that groups of sinks on either side of an SRAM are
# kept apart and the clusters come out compact and of nearly equal size.
proc tree_split {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $first_count / $count))}]
  set cut [expr {max(1, min([llength $sinks] - 1, $cut))}]
  set best ""
  set best_extent 1e12
  foreach index {1 2} {
    set sorted [lsort -real -index $index $sinks]
    set first [lrange $sorted 0 [expr {$cut - 1}]]
    set second [lrange $sorted $cut end]
    set extent [expr {[tree_extent $first] + [tree_extent $second]}]
    if {$extent < $best_extent} {
      set best_extent $extent
      set best [list $first $second]
    }
  }
  lassign $best first second
  return [concat [tree_split $first $first_count] [tree_split $second [expr {$count - $first_count}]]]
}

# Wire of a cluster as a star from its driver, shortened by the share that
# a Steiner tree saves on a star of several pins
proc tree_wire_length {sinks x y} {
  set star 0.0
  foreach sink $sinks {
    set star [expr {$star + abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
  }
  if {[llength $sinks] > 2} {
    set star [expr {$star * $::env(CLOCK_STEINER_SHARE)}]
  }
  return $star
}

array set tree_input_cap {}
proc tree_pin_cap {pin} {
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  set name [lindex [split $pin /] end]
  set key $cell/$name
  if {![info exists ::tree_input_cap($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$cell/$name] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    set ::tree_input_cap($key) [expr {[get_property $lib_pin capacitance] * 1000.0}]
  }
  return $::tree_input_cap($key)
}

proc tree_cell_cap {cell} {
  set key $cell/A
  if {![info exists ::tree_input_cap($key)]} {
    set ::tree_input_cap($key) \
      [expr {[get_property [lindex [get_lib_pins */$cell/A] 0] capacitance] * 1000.0}]
  }
  return $::tree_input_cap($key)
}

# Load in fF of a driver at x, y on the given sinks
proc tree_load {sinks x y} {
  set load [expr {[tree_wire_length $sinks $x $y] * $::env(CLOCK_WIRE_CAP)}]
  foreach sink $sinks {
    set load [expr {$load + [tree_pin_cap [lindex $sink 0]]}]
  }
  return $load
}

# The cell of the list whose load over input capacitance comes nearest the
# stage effort, so that every stage of a level has about the same delay
proc tree_choose_cell {load cells} {
  set best ""
  set best_error 1e9
  foreach cell $cells {
    set error [expr {abs(log($load / [tree_cell_cap $cell] / $::env(CLOCK_STAGE_EFFORT)))}]
    if {$error < $best_error} {
      set best_error $error
      set best $cell
    }
  }
  return $best
}

# A buffer or an inverter at x, y that drives the sinks; returns the sink
# of its input. An inverter goes in as a buffer first and is swapped, since
# only buffers can be inserted on a net.
proc tree_drive {sinks x y cells name} {
  set cell [tree_choose_cell [tree_load $sinks $x $y] $cells]
  set inverter [string match *_inv_* $cell]
  set pins [lmap sink $sinks {get_pins [lindex $sink 0]}]
  set inst [insert_buffer -buffer_cell [expr {$inverter ? $::env(CLOCK_INSERT_BUFFER) : $cell}] \
              -load_pins $pins -location [list $x $y] \
              -buffer_name $::env(CTS_CELL_PREFIX)$name -net_name clock_$name]
  set inst_name [get_full_name $inst]
  if {$inverter} {
    tree_invert $inst_name $cell
  }
  lappend ::tree_cells $inst_name
  dict set ::tree_level $inst_name $name
  return [list "$inst_name/A" $x $y]
}

proc tree_invert {inst_name cell} {
  set buffer [$::block findInst $inst_name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set location [$buffer getLocation]
  odb::dbInst_destroy $buffer
  set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $inst_name]
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
  $inverter setLocation {*}$location
  $inverter setPlacementStatus PLACED
}

# One level of drivers over the sinks, each at the centre of its cluster.
# A cluster wider than the given extent (width plus height) is halved until
# it fits, since its wire would slow the level.
proc tree_level {sinks count cells name {extent 1e12}} {
  set inputs {}
  foreach cluster [tree_clusters $sinks $count $extent] {
    lassign [tree_centroid $cluster] x y
    lappend inputs [tree_drive $cluster $x $y $cells $name]
  }
  return $inputs
}

proc tree_clusters {sinks count extent} {
  set clusters {}
  set pending [tree_split $sinks $count]
  while {[llength $pending] > 0} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $cluster] > 1 && [tree_extent $cluster] > $extent} {
      lappend pending {*}[tree_split $cluster 2]
    } else {
      lappend clusters $cluster
    }
  }
  return $clusters
}

# Clusters for the next level up, spread so that the remaining levels end
# in exactly one driver, and never over the fanout limit
proc tree_level_count {items levels_left} {
  set count [llength $items]
  if {$levels_left <= 1} {
    return 1
  }
  set spread [expr {int(ceil(pow($count, double($levels_left - 1) / $levels_left) - 1e-9))}]
  set limited [expr {int(ceil(double($count) / $::env(CLOCK_FANOUT)))}]
  return [expr {max(1, $spread, $limited)}]
}
