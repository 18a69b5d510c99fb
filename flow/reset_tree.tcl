# ----------------------------------------------------------------------------
# reset_tree.tcl  Buffer trees of the synchronized resets
# ----------------------------------------------------------------------------

set reset_block   [ord::get_db_block]
set reset_dbu     [$reset_block getDbUnitsPerMicron]
set reset_fanout  $::env(RESET_TREE_FANOUT)
set reset_wire_ff $::env(RESET_TREE_WIRE_CAP)

proc reset_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc reset_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::reset_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::reset_dbu}]]
}

# ----------------------------------------------------------------------------
# Bypass mux and the buffers behind it
# ----------------------------------------------------------------------------

# The mux is found from the synchronizer's last flop through any buffers
# that placement put on that net, on either data pin
proc reset_bypass_mux {sync} {
  set flops [get_cells -quiet $sync.u_sync.second_stage*]
  if {[llength $flops] != 1} {
    error "reset tree: [llength $flops] last stages match $sync.u_sync.second_stage*"
  }
  set front [list [reset_output_net [sta::sta_to_db_inst $flops]]]
  set muxes {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] &&
            [[$iterm getMTerm] getName] in {A0 A1}} {
          lappend muxes $inst
        } elseif {[reset_is_buffer $inst]} {
          lappend next [reset_output_net $inst]
        }
      }
    }
    set front $next
  }
  if {[llength $muxes] != 1} {
    error "reset tree: $sync feeds [llength $muxes] muxes, one bypass expected"
  }
  return [lindex $muxes 0]
}

# Buffers in the fan-out cone of the mux. An inverter there would need its
# pair taken out as well, so it stops the flow.
proc reset_fanout_buffers {net} {
  set buffers {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[reset_is_buffer $inst]} {
          lappend buffers $inst
          lappend next [reset_output_net $inst]
        } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          error "reset tree: inverter [$inst getName] behind [$net getName]"
        }
      }
    }
    set front $next
  }
  return $buffers
}

proc reset_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Clusters by region
# ----------------------------------------------------------------------------

# Items are {pin x y}. The set is cut in two across its longer side, each
# half taking a share of whole clusters, until each part holds at most one
# cluster of the fanout limit.
proc reset_clusters {items fanout} {
  set count [llength $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set left_groups [expr {($groups + 1) / 2}]
  set split [expr {int(round(double($count) * $left_groups / $groups))}]
  return [concat [reset_clusters [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
                 [reset_clusters [lrange $sorted $split end] $fanout]]
}

proc reset_lib_cap {cell pin} {
  set pins [get_lib_pins -quiet */$cell/$pin]
  if {[llength $pins] == 0} {
    error "reset tree: no pin $pin of $cell in the libraries"
  }
  return [expr {[get_property [lindex $pins 0] capacitance] * 1000.0}]
}

proc reset_pin_cap {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  return [reset_lib_cap [[$inst getMaster] getName] [file tail $pin]]
}

# The weakest cell whose input sees at most the gain over its own load,
# with the wire as a star from the buffer to each load
proc reset_buffer_cell {cluster x y} {
  set load 0.0
  foreach item $cluster {
    lassign $item pin pin_x pin_y
    set load [expr {$load + [reset_pin_cap $pin] + \
      $::reset_wire_ff * (abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  foreach cell $::env(RESET_TREE_BUFFERS) {
    if {$load <= $::env(RESET_TREE_GAIN) * [reset_lib_cap $cell A]} {
      return $cell
    }
  }
  return $cell
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set reset_added 0
foreach sync $::env(RESET_SYNC_INSTANCES) {
  set mux [reset_bypass_mux $sync]
  set root [reset_output_net $mux]
  set prefix [string map {u_ "" _sync ""} $sync]_tree

  # Earlier buffers out, by name. An empty or unmatched list would strip
  # every buffer of the design, the clock trees' too.
  set old [reset_fanout_buffers $root]
  if {[llength $old] > 0} {
    set cells [get_cells -quiet [lmap inst $old {$inst getName}]]
    if {[llength $cells] != [llength $old]} {
      error "reset tree: [llength $cells] of [llength $old] buffers behind [$mux getName] found by name"
    }
    remove_buffers $cells
  }
  set loads [reset_loads $root]
  foreach iterm $loads {
    if {[reset_is_buffer [$iterm getInst]]} {
      error "reset tree: buffer [[$iterm getInst] getName] left on [$root getName]"
    }
  }
  puts [format "reset tree %s: %d buffers taken out, %d loads on %s" \
    $sync [llength $old] [llength $loads] [$root getName]]

  # Levels bottom up, each buffer at the middle of its loads
  set items [lmap iterm $loads {list [reset_pin_name $iterm] {*}[reset_center [$iterm getInst]]}]
  set level 0
  while {[llength $items] > $reset_fanout} {
    incr level
    set next {}
    set index 0
    set cells [dict create]
    foreach cluster [reset_clusters $items $::reset_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
      set cell [reset_buffer_cell $cluster $x $y]
      set name ${prefix}_${level}_$index
      set buffer [insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [lmap item $cluster {lindex $item 0}]] \
        -location [list $x $y] -buffer_name $name -net_name $name]
      set inst [sta::sta_to_db_inst $buffer]
      lappend next [list [$inst getName]/A $x $y]
      dict incr cells $cell
      incr index
    }
    puts "reset tree $sync: level $level of [llength $next] buffers ($cells)"
    incr reset_added [llength $next]
    set items $next
  }
  # The mux is too weak for the wires to the top level, so a root buffer
  # beside it drives them
  lassign [reset_center $mux] x y
  set cell [reset_buffer_cell $items $x $y]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $items {lindex $item 0}]] \
    -location [list $x $y] -buffer_name ${prefix}_root -net_name ${prefix}_root
  incr reset_added
  puts "reset tree $sync: [$mux getName] drives a root $cell, [llength $items] buffers below it, $level levels"

  # Repair would take the tree apart and chain the loads again, so its
  # cells and nets are kept as built
  set tree [reset_fanout_buffers $root]
  set nets [concat [list $root] [lmap inst $tree {reset_output_net $inst}]]
  set_dont_touch [get_cells [lmap inst $tree {$inst getName}]]
  set_dont_touch [get_nets [lmap net $nets {$net getName}]]
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

detailed_placement
puts "reset tree: $reset_added buffers placed"
