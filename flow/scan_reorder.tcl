# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# Sourced by clock_tree.tcl once the trees and SRAM taps stand, with both
# corners loaded and clocks propagated. Uses block, dbu and microns from it.

set scan_corners {slow fast}
set scan_derate  $::env(OCV_DERATE)

# Arrival of the clock edge, midway between early and late, whichever way
# the pin switches with it
proc edge_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of a rising clock edge at [get_full_name $pin]"
  }
  if {$rise_early ne "---"} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  if {$fall_early ne "---"} {
    return [expr {($fall_early + $fall_late) / 2.0}]
  }
  error "no arrival of a clock edge at [get_full_name $pin]"
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock and leaf
# ----------------------------------------------------------------------------

array unset flop_info
set flop_names {}
set leaf_flops [dict create]
set clock_leaves [dict create]
set spares_skipped 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SPARE_PREFIX)* $name]} {
    incr spares_skipped
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins "$name/CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan flop $name has clocks {$clocks}, not one"
  }
  set clock [lindex $clocks 0]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan flop $name has no clock net"
  }
  set leaf [$leaf getName]
  set arrivals {}
  foreach corner $scan_corners {
    lappend arrivals [edge_arrival [get_pins "$name/CLK"] $corner]
  }
  lassign [center $inst] x y
  set flop_info($name) [list $inst $x $y $arrivals $leaf]
  lappend flop_names $name
  if {![dict exists $leaf_flops $leaf]} {
    dict lappend clock_leaves $clock $leaf
  }
  dict lappend leaf_flops $leaf $name
}

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set clock_means [dict create]
puts "scan reorder: $spares_skipped spare flops skipped"

dict for {clock leaves} $clock_leaves {
  if {[lsearch $chain_clocks $clock] < 0} {
    error "scan flops on $clock, which has no chain"
  }
  set sums [lrepeat [llength $scan_corners] 0.0]
  set count 0
  foreach leaf $leaves {
    foreach name [dict get $leaf_flops $leaf] {
      set sums [lmap sum $sums arrival [lindex $flop_info($name) 3] {expr {$sum + $arrival}}]
      incr count
    }
  }
  dict set clock_means $clock [lmap sum $sums {expr {$sum / $count}}]
}

# ----------------------------------------------------------------------------
# Tree above the leaves
# ----------------------------------------------------------------------------

# Each leaf gets the nets from the clock root down to itself, and each net
# the arrival at its driver, where the common part of two paths ends
array unset tree_arrival
array unset tree_parent
array unset tree_path
proc tree_path_of {net_name} {
  if {[info exists ::tree_path($net_name)]} {
    return $::tree_path($net_name)
  }
  set net [$::block findNet $net_name]
  set driver [net_driver $net]
  set parent ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    set arrivals {}
    foreach corner $::scan_corners {
      lappend arrivals [edge_arrival $pin $corner]
    }
    set ::tree_arrival($net_name) $arrivals
    foreach clock_pin {CLK A} {
      set input [$inst findITerm $clock_pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [[$input getNet] getName]
        break
      }
    }
  } else {
    set ::tree_arrival($net_name) [lrepeat [llength $::scan_corners] 0.0]
  }
  if {$parent eq ""} {
    set path [list $net_name]
  } else {
    set path [concat [tree_path_of $parent] [list $net_name]]
  }
  set ::tree_parent($net_name) $parent
  set ::tree_path($net_name) $path
  return $path
}

dict for {leaf names} $leaf_flops {
  tree_path_of $leaf
}

# ----------------------------------------------------------------------------
# Hold risk of a shift hop
# ----------------------------------------------------------------------------

# Hold on Q to SCD loses the rise in clock arrival from launch to capture,
# and the derate on both clock paths below their common net, which the
# reconvergence credit does not return. A hop within a leaf keeps at least
# 0.14 ns of fast-corner hold slack before repair. The allowances leave
# a hop more risk at the slow corner, whose hold slack is larger.
set risk_allowance [dict create slow 0.02 fast 0.0]

proc common_arrivals {launch_path capture_path} {
  set common ""
  foreach first $launch_path second $capture_path {
    if {$first ne $second} {
      break
    }
    set common $first
  }
  if {$common eq ""} {
    return [lrepeat [llength $::scan_corners] 0.0]
  }
  return $::tree_arrival($common)
}

# Risk per corner of a hop between two points of the tree
proc hop_risk {launch_arrivals launch_path capture_arrivals capture_path} {
  set risks {}
  foreach common [common_arrivals $launch_path $capture_path] \
          launch $launch_arrivals capture $capture_arrivals {
    lappend risks [expr {$capture - $launch + $::scan_derate * ($launch + $capture - 2.0 * $common)}]
  }
  return $risks
}

# Cost in micrometres: wire length, a little for any risk, and much for
# risk beyond the allowance, where repair would add delay cells
proc hop_cost {distance risks} {
  set cost $distance
  foreach corner $::scan_corners risk $risks {
    if {$risk > 0.0} {
      set cost [expr {$cost + 2000.0 * $risk}]
    }
    set excess [expr {$risk - [dict get $::risk_allowance $corner]}]
    if {$excess > 0.0} {
      set cost [expr {$cost + 50000.0 * $excess}]
    }
  }
  return $cost
}

# ----------------------------------------------------------------------------
# Chains of a clock cut from a walk down its tree
# ----------------------------------------------------------------------------

# A walk down the tree keeps each branch together, so every chain takes
# whole branches where the counts allow. At each net the branch nearest
# the walk's last position goes first.
array unset tree_children
foreach net_name [array names tree_parent] {
  set parent $tree_parent($net_name)
  if {$parent ne ""} {
    lappend tree_children($parent) $net_name
  }
}

array unset branch_centroid
proc branch_centroid {net_name} {
  if {[info exists ::branch_centroid($net_name)]} {
    return $::branch_centroid($net_name)
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $::leaf_flops $net_name]} {
    foreach name [dict get $::leaf_flops $net_name] {
      lassign $::flop_info($name) inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[info exists ::tree_children($net_name)]} {
    foreach child $::tree_children($net_name) {
      lassign [branch_centroid $child] x y child_count
      set sum_x [expr {$sum_x + $x * $child_count}]
      set sum_y [expr {$sum_y + $y * $child_count}]
      incr count $child_count
    }
  }
  if {$count == 0} {
    set result [list 0.0 0.0 0]
  } else {
    set result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  set ::branch_centroid($net_name) $result
  return $result
}

proc walk_tree {net_name x y} {
  set walk {}
  if {[dict exists $::leaf_flops $net_name]} {
    lappend walk $net_name
    lassign [branch_centroid $net_name] x y
  }
  if {![info exists ::tree_children($net_name)]} {
    return [list $walk $x $y]
  }
  set pending {}
  foreach child $::tree_children($net_name) {
    if {[lindex [branch_centroid $child] 2] > 0} {
      lappend pending $child
    }
  }
  while {[llength $pending] > 0} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach child $pending {
      lassign [branch_centroid $child] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lassign [walk_tree $child $x $y] child_walk x y
    lappend walk {*}$child_walk
  }
  return [list $walk $x $y]
}

proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A node is a leaf's flops within one chain, with their mean position and arrival
array unset node_info
set node_count 0
proc new_node {leaf names} {
  set sum_x 0.0
  set sum_y 0.0
  set sums [lrepeat [llength $::scan_corners] 0.0]
  foreach name $names {
    lassign $::flop_info($name) inst x y arrivals
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set updated {}
    foreach sum $sums arrival $arrivals {
      lappend updated [expr {$sum + $arrival}]
    }
    set sums $updated
  }
  set count [llength $names]
  set means {}
  foreach sum $sums {
    lappend means [expr {$sum / $count}]
  }
  set node $::node_count
  incr ::node_count
  set ::node_info($node) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $means \
    $::tree_path($leaf) $names]
  return $node
}

set chain_nodes [dict create]
dict for {clock leaves} $clock_leaves {
  set chains {}
  set index 0
  foreach chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend chains $index
    }
    incr index
  }
  set roots {}
  foreach leaf $leaves {
    set root [lindex $tree_path($leaf) 0]
    if {[lsearch $roots $root] < 0} {
      lappend roots $root
    }
  }
  lassign [port_center "$::env(SCAN_IN_PORT)\[[lindex $chains 0]\]"] x y
  set walk {}
  foreach root $roots {
    lassign [walk_tree $root $x $y] root_walk x y
    lappend walk {*}$root_walk
  }

  set total 0
  foreach leaf $walk {
    incr total [llength [dict get $leaf_flops $leaf]]
  }
  set count [llength $chains]
  set position 0
  set chain_index 0
  set quota [expr {($chain_index + 1) * $total / $count}]
  set nodes {}
  foreach leaf $walk {
    set names [lsort -real -index 1 [lmap name [dict get $leaf_flops $leaf] {
      list $name [lindex $flop_info($name) 1]
    }]]
    set names [lmap entry $names {lindex $entry 0}]
    while {[llength $names] > 0} {
      set room [expr {$quota - $position}]
      set part [lrange $names 0 [expr {$room - 1}]]
      set names [lrange $names $room end]
      lappend nodes [new_node $leaf $part]
      incr position [llength $part]
      if {$position == $quota} {
        dict set chain_nodes [lindex $chains $chain_index] $nodes
        set nodes {}
        incr chain_index
        if {$chain_index < $count} {
          set quota [expr {($chain_index + 1) * $total / $count}]
        }
      }
    }
  }
}

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  if {![dict exists $chain_nodes $chain]} {
    error "chain $chain on [lindex $chain_clocks $chain], which clocks no scan flop"
  }
}

# ----------------------------------------------------------------------------
# Order of the nodes along each chain
# ----------------------------------------------------------------------------

# Nodes -1 and -2 stand for the scan input and output ports. Their delays
# count from the register at the mean clock arrival, which is derated too,
# so the first flop should be clocked earlier than that and the last later.
array unset edge_cost
proc edge {from to} {
  if {[info exists ::edge_cost($from,$to)]} {
    return $::edge_cost($from,$to)
  }
  if {$from < 0} {
    lassign $::terminal_in fx fy
  } else {
    lassign $::node_info($from) fx fy from_arrivals from_path
  }
  if {$to < 0} {
    lassign $::terminal_out tx ty
  } else {
    lassign $::node_info($to) tx ty to_arrivals to_path
  }
  set distance [expr {abs($tx - $fx) + abs($ty - $fy)}]
  if {$from < 0} {
    set risks [lmap reference $::terminal_arrivals arrival $to_arrivals {
      expr {(1.0 + $::scan_derate) * $arrival - (1.0 - $::scan_derate) * $reference}
    }]
  } elseif {$to < 0} {
    set risks [lmap reference $::terminal_arrivals arrival $from_arrivals {
      expr {(1.0 + $::scan_derate) * $reference - (1.0 - $::scan_derate) * $arrival}
    }]
  } else {
    set risks [hop_risk $from_arrivals $from_path $to_arrivals $to_path]
  }
  set cost [hop_cost $distance $risks]
  set ::edge_cost($from,$to) $cost
  return $cost
}

proc path_cost {sequence} {
  set cost 0.0
  for {set index 1} {$index < [llength $sequence]} {incr index} {
    set cost [expr {$cost + [edge [lindex $sequence [expr {$index - 1}]] [lindex $sequence $index]]}]
  }
  return $cost
}

# Segment reversals on costs that differ by direction, with the forward
# and backward sums along the sequence kept as prefixes
proc prefix_sums {sequence} {
  set forward [list 0.0]
  set backward [list 0.0]
  for {set index 1} {$index < [llength $sequence]} {incr index} {
    set previous [lindex $sequence [expr {$index - 1}]]
    set current [lindex $sequence $index]
    lappend forward [expr {[lindex $forward end] + [edge $previous $current]}]
    lappend backward [expr {[lindex $backward end] + [edge $current $previous]}]
  }
  return [list $forward $backward]
}

proc improve_by_reversal {sequence} {
  set changes 0
  set length [llength $sequence]
  lassign [prefix_sums $sequence] forward backward
  for {set first 1} {$first < $length - 2} {incr first} {
    for {set last [expr {$first + 1}]} {$last < $length - 1} {incr last} {
      set before [lindex $sequence [expr {$first - 1}]]
      set head [lindex $sequence $first]
      set tail [lindex $sequence $last]
      set after [lindex $sequence [expr {$last + 1}]]
      set old [expr {[edge $before $head] + [lindex $forward $last] - [lindex $forward $first] +
                     [edge $tail $after]}]
      set new [expr {[edge $before $tail] + [lindex $backward $last] - [lindex $backward $first] +
                     [edge $head $after]}]
      if {$new < $old - 0.01} {
        set sequence [lreplace $sequence $first $last {*}[lreverse [lrange $sequence $first $last]]]
        lassign [prefix_sums $sequence] forward backward
        incr changes
      }
    }
  }
  return [list $changes $sequence]
}

# Moves of one to three nodes to another place nearby, either way round
proc improve_by_move {sequence {reach 60}} {
  set changes 0
  for {set span 1} {$span <= 3} {incr span} {
    for {set first 1} {$first + $span < [llength $sequence]} {incr first} {
      set last [expr {$first + $span - 1}]
      set segment [lrange $sequence $first $last]
      set reversed [lreverse $segment]
      set before [lindex $sequence [expr {$first - 1}]]
      set after [lindex $sequence [expr {$last + 1}]]
      set inner_forward [path_cost $segment]
      set inner_backward [path_cost $reversed]
      set gain [expr {[edge $before [lindex $segment 0]] + [edge [lindex $segment end] $after] +
                      $inner_forward - [edge $before $after]}]
      set rest [lreplace $sequence $first $last]
      set low [expr {max(0, $first - 1 - $reach)}]
      set high [expr {min([llength $rest] - 2, $first - 1 + $reach)}]
      set best_added [expr {$gain - 0.01}]
      set best ""
      for {set slot $low} {$slot <= $high} {incr slot} {
        if {$slot == $first - 1} {
          continue
        }
        set left [lindex $rest $slot]
        set right [lindex $rest [expr {$slot + 1}]]
        set base [edge $left $right]
        set added [expr {[edge $left [lindex $segment 0]] + $inner_forward +
                         [edge [lindex $segment end] $right] - $base}]
        if {$added < $best_added} {
          set best_added $added
          set best [list $slot $segment]
        }
        set added [expr {[edge $left [lindex $reversed 0]] + $inner_backward +
                         [edge [lindex $reversed end] $right] - $base}]
        if {$added < $best_added} {
          set best_added $added
          set best [list $slot $reversed]
        }
      }
      if {$best ne ""} {
        lassign $best slot candidate
        set sequence [linsert $rest [expr {$slot + 1}] {*}$candidate]
        incr changes
      }
    }
  }
  return [list $changes $sequence]
}

proc order_nodes {nodes} {
  set sequence [concat -1 $nodes -2]
  set reversed [concat -1 [lreverse $nodes] -2]
  if {[path_cost $reversed] < [path_cost $sequence]} {
    set sequence $reversed
  }
  for {set round 0} {$round < 50} {incr round} {
    lassign [improve_by_reversal $sequence] reversals sequence
    lassign [improve_by_move $sequence] moves sequence
    if {$reversals + $moves == 0} {
      break
    }
  }
  return [lrange $sequence 1 end-1]
}

# Flops of a node from the one nearest the last position, nearest next
proc order_flops {names x y} {
  set ordered {}
  while {[llength $names] > 0} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach name $names {
      lassign $::flop_info($name) inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set name [lindex $names $best]
    set names [lreplace $names $best $best]
    lappend ordered $name
    lassign $::flop_info($name) inst x y
  }
  return $ordered
}

set order [dict create]
dict for {chain nodes} $chain_nodes {
  set terminal_arrivals [dict get $clock_means [lindex $chain_clocks $chain]]
  set terminal_in  [port_center "$::env(SCAN_IN_PORT)\[$chain\]"]
  set terminal_out [port_center "$::env(SCAN_OUT_PORT)\[$chain\]"]
  array unset edge_cost
  set nodes [order_nodes $nodes]

  lassign $terminal_in x y
  set sequence {}
  foreach node $nodes {
    set names [order_flops [lindex $node_info($node) 4] $x $y]
    lappend sequence {*}$names
    lassign $flop_info([lindex $names end]) inst x y
  }

  # A chain must not end on the first stage of a synchronizer, so the last
  # other flop is moved to the end
  for {set position [expr {[llength $sequence] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match $::env(SYNC_FIRST_STAGE) [lindex $sequence $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $sequence $position]
  set sequence [lreplace $sequence $position $position]
  lappend sequence $tail
  dict set order $chain $sequence
}

# ----------------------------------------------------------------------------
# Old chains off
# ----------------------------------------------------------------------------

# The scan input keeps its port buffer, and so does the scan output, whose
# buffer input moves to the new last flop
set chain_heads [dict create]
set chain_tails [dict create]
dict for {chain sequence} $order {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set head [$in_port getNet]
  if {$head eq "NULL"} {
    error "$::env(SCAN_IN_PORT)\[$chain\] is not connected"
  }
  set loads [input_loads $head]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set head [$iterm getNet]
      }
    }
  }
  dict set chain_heads $chain $head

  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set tail $out_port
  set out_net [$out_port getNet]
  if {$out_net ne "NULL"} {
    set driver [net_driver $out_net]
    if {$driver ne "" && [is_repeater [$driver getInst]] && [llength [input_loads $out_net]] == 0} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set tail $iterm
        }
      }
    }
  }
  dict set chain_tails $chain $tail
}

set released [dict create]
foreach name $flop_names {
  set scd [[lindex $flop_info($name) 0] findITerm SCD]
  set net [$scd getNet]
  if {$net ne "NULL"} {
    dict set released [$net getName] 1
    $scd disconnect
  }
}
dict for {chain tail} $chain_tails {
  set net [$tail getNet]
  if {$net ne "NULL"} {
    dict set released [$net getName] 1
    $tail disconnect
  }
}

# ----------------------------------------------------------------------------
# New chains
# ----------------------------------------------------------------------------

proc chain_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[$inst getName]_scan_q"
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    $iterm connect $net
  }
  return $net
}

set report [open $::flow_dir/reports/scan_chains_reordered.txt w]
foreach chain [lsort -integer [dict keys $order]] {
  set sequence [dict get $order $chain]
  set previous [dict get $chain_heads $chain]
  set worst [lrepeat [llength $scan_corners] 0.0]
  set leaf_changes 0
  set wire 0.0
  set last_name ""
  foreach name $sequence {
    lassign $flop_info($name) inst x y arrivals leaf
    [$inst findITerm SCD] connect $previous
    set previous [chain_net $inst]
    if {$last_name ne ""} {
      lassign $flop_info($last_name) last_inst last_x last_y last_arrivals last_leaf
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      if {$leaf ne $last_leaf} {
        incr leaf_changes
        set risks [hop_risk $last_arrivals $tree_path($last_leaf) $arrivals $tree_path($leaf)]
        set worst [lmap old $worst risk $risks {expr {max($old, $risk)}}]
      }
    }
    set last_name $name
  }
  set tail [dict get $chain_tails $chain]
  $tail connect $previous

  set clock [lindex $chain_clocks $chain]
  puts [format "chain %d: %s, %d flops, %d leaf changes, worst hold risk %s ns (%s), %.0f um between flops" \
    $chain $clock [llength $sequence] $leaf_changes [join [lmap risk $worst {format %.3f $risk}] /] \
    [join $scan_corners /] $wire]
  puts $report "chain $chain $clock [llength $sequence]"
  foreach name $sequence {
    puts $report "  $name [lindex $flop_info($name) 4]"
  }
}
close $report

# ----------------------------------------------------------------------------
# Nets left without loads
# ----------------------------------------------------------------------------

# Q nets that only fed SCD lose their net, and repeaters that only fed the
# old chains go with theirs
set removed_nets 0
set removed_repeaters 0
set pending [dict keys $released]
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [input_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [is_repeater [$driver getInst]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_repeaters
  } elseif {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
    continue
  } elseif {$driver ne ""} {
    $driver disconnect
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "scan reorder: $removed_nets nets and $removed_repeaters repeaters of the old chains removed"
