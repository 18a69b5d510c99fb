# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock structure from the floorplan, and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/sram_clock.tcl
source flow/clock_structure.tcl

load_stage 8_detail_place {slow fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_cells {}
set tree_level [dict create]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the net
# ----------------------------------------------------------------------------

# The SRAMs get branches of their own off the trunk once the trees stand
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
foreach inst $srams {
  foreach name $::env(SRAM_CLOCK_PINS) {
    [$inst findITerm $name] disconnect
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each SRAM column holds three strips of registers: pin channel A, the
# crossing channel and pin channel B. With the lanes between the columns
# and the three parts of the band below them, that makes ten regions.
set west_edge    0.0
set east_edge    1e9
set column_south 1e9
set west_boxes   {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[string match $::env(MACRO_WEST_PATTERN) [$inst getName]]} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    lappend west_boxes [list [microns [$box yMin]] [microns [$box yMax]]]
  } else {
    set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
  }
  set column_south [expr {min($column_south, [microns [$box yMin]])}]
}
set strip_centres {}
set west_boxes [lsort -real -index 0 $west_boxes]
for {set index 1} {$index < [llength $west_boxes]} {incr index} {
  set below [lindex $west_boxes [expr {$index - 1}] 1]
  set above [lindex $west_boxes $index 0]
  lappend strip_centres [expr {($below + $above) / 2.0}]
}
if {[llength $strip_centres] != 3} {
  error "[llength $strip_centres] strips between the SRAMs of the west column, wanted 3"
}

proc region_of {x y} {
  set side [expr {$x < $::west_edge ? 0 : ($x >= $::east_edge ? 1 : 2)}]
  if {$y < $::column_south} {
    return [lindex {current_store blend_output sequencer_apb} $side]
  }
  if {$side == 2} {
    return centre_lanes
  }
  set nearest 0
  for {set index 1} {$index < 3} {incr index} {
    if {abs($y - [lindex $::strip_centres $index]) < abs($y - [lindex $::strip_centres $nearest])} {
      set nearest $index
    }
  }
  return "[lindex {forward longterm} $side]_[lindex {channel_b crossing channel_a} $nearest]"
}

# Regions that share a trunk driver
proc group_of {region} {
  regsub {_(channel_a|crossing|channel_b)$} $region {_column} group
  return $group
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}]
}

# Registers and clock gates on a clock net; anything else stops the stage
proc net_sinks {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_gate $inst] && $pin eq "CLK"} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
      lappend registers [tree_sink $inst CLK]
    } else {
      error "clock net [$net getName] drives [$inst getName]/$pin, neither register nor gate"
    }
  }
  return [list $registers $gates]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate whose registers lie in several regions gets a copy in each region
# that holds at least a leaf's worth of them far from the rest. The copy
# shares the gate's inputs, so the function is the same. Registers that lie
# across a region's edge from the others stay on the gate.
proc split_gate {gate} {
  set gclk [[$gate findITerm GCLK] getNet]
  lassign [net_sinks $gclk] registers inner
  if {[llength $inner] > 0} {
    error "gate [$gate getName] drives another gate"
  }
  set by_region [dict create]
  foreach sink $registers {
    dict lappend by_region [region_of [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set regions [lsort -decreasing -command {apply {{a b} {
    expr {[llength [dict get $::split_regions $a]] - [llength [dict get $::split_regions $b]]}
  }}} [dict keys [set ::split_regions $by_region]]]
  set gates [list $gate]
  set copy 0
  lassign [tree_centroid [dict get $by_region [lindex $regions 0]]] main_x main_y
  foreach region [lrange $regions 1 end] {
    set sinks [dict get $by_region $region]
    lassign [tree_centroid $sinks] x y
    set distance [expr {abs($x - $main_x) + abs($y - $main_y)}]
    if {[llength $sinks] < $::env(CLOCK_GATE_SPLIT_MIN) || $distance < $::env(CLOCK_GATE_SPLIT_DISTANCE)} {
      continue
    }
    incr copy
    set name "[$gate getName]_split$copy"
    set clone [odb::dbInst_create $::block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $::block "[$gclk getName]_split$copy"]
    [$clone findITerm GCLK] connect $net
    foreach sink $sinks {
      lassign [split [lindex $sink 0] /] inst_name
      set iterm [[$::block findInst $inst_name] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $clone setPlacementStatus PLACED
    lappend gates $clone
    puts [format "gate %s: copy %s takes %d of %d registers (%s, %.0f um away)" [$gate getName] $name \
      [llength $sinks] [llength $registers] $region $distance]
  }
  return $gates
}

# Each gate stands at the centre of its registers and drives them through
# buffers near itself (mid) and leaf buffers over the registers. Its own
# drive is weak, so the mids sit close by and keep its load small.
proc build_gate {gate} {
  set gclk [[$gate findITerm GCLK] getNet]
  lassign [net_sinks $gclk] registers inner
  lassign [tree_centroid $registers] x y
  set master [$gate getMaster]
  $gate setLocation [expr {int($x * $::dbu) - [$master getWidth] / 2}] \
                    [expr {int($y * $::dbu) - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED

  set leaf_count [expr {int(ceil(double([llength $registers]) / $::env(CLOCK_FANOUT)))}]
  set leaves [tree_level $registers $leaf_count $::env(CLOCK_LEAF_CELLS) gate_leaf $::env(CLOCK_LEAF_EXTENT)]
  set mid_count [expr {int(ceil(double([llength $leaves]) / $::env(CLOCK_FANOUT)))}]
  set clusters [tree_clusters $leaves $mid_count $::env(CLOCK_TWIG_EXTENT)]

  # One mid stands close by. More mids, or mids for leaves far apart, stand
  # at the centres of their leaves, and a driver beside the gate takes them,
  # one level more for these registers.
  set mids {}
  if {[llength $clusters] == 1} {
    set cluster [lindex $clusters 0]
    lassign [tree_centroid $cluster] cluster_x cluster_y
    set mid_x [expr {$x + $::env(CLOCK_GATE_MID_SHARE) * ($cluster_x - $x)}]
    set mid_y [expr {$y + $::env(CLOCK_GATE_MID_SHARE) * ($cluster_y - $y)}]
    lappend mids [tree_drive $cluster $mid_x $mid_y $::env(CLOCK_MID_CELLS) gate_mid]
  } else {
    foreach cluster $clusters {
      lassign [tree_centroid $cluster] cluster_x cluster_y
      lappend mids [tree_drive $cluster $cluster_x $cluster_y $::env(CLOCK_MID_CELLS) gate_mid]
    }
    set mids [list [tree_drive $mids [expr {$x + 2.0}] $y $::env(CLOCK_GATE_DRIVER_CELLS) gate_driver]]
    dict set ::driven_gates [$gate getName] 1
  }
  set load [tree_load $mids $x $y]
  if {$load > $::env(CLOCK_GATE_MAX_LOAD)} {
    puts [format "gate %s: load %.1f fF over %s fF" [$gate getName] $load $::env(CLOCK_GATE_MAX_LOAD)]
  }
  return [llength $registers]
}

# ----------------------------------------------------------------------------
# Region trees
# ----------------------------------------------------------------------------

# Every register of a clock hangs the same number of cells below its tap.
# Ungated registers take three levels of buffers, and a gate stands in for
# the upper of them, since it drives its registers through mids and leaves.
# A gate with a driver stands one level higher.
proc build_region {registers gates name} {
  set levels $::env(CLOCK_REGION_LEVELS)
  set items {}
  if {[llength $registers] > 0} {
    set items $registers
    foreach level {leaf twig branch} extent [list $::env(CLOCK_LEAF_EXTENT) $::env(CLOCK_TWIG_EXTENT) 1e12] \
            cells [list $::env(CLOCK_LEAF_CELLS) $::env(CLOCK_MID_CELLS) $::env(CLOCK_REGION_CELLS)] {
      set count [expr {int(ceil(double([llength $items]) / $::env(CLOCK_FANOUT)))}]
      set items [tree_level $items $count $cells ${name}_$level $extent]
    }
  }
  set higher {}
  foreach gate $gates {
    if {[dict exists $::driven_gates [$gate getName]]} {
      lappend higher [tree_sink $gate CLK]
    } else {
      lappend items [tree_sink $gate CLK]
    }
  }
  for {set level [expr {$levels - 3}]} {$level >= 1} {incr level -1} {
    if {[llength $items] > 0} {
      set cells [expr {$level <= 2 ? $::env(CLOCK_TAP_CELLS) : $::env(CLOCK_REGION_CELLS)}]
      set count [tree_level_count $items $level]
      set items [tree_level $items $count $cells ${name}_level$level]
    }
    if {$level == $levels - 3} {
      lappend items {*}$higher
    }
  }
  if {[llength $items] != 1} {
    error "region $name ends in [llength $items] taps"
  }
  return [lindex $items 0]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# A point at a share of the way from the root, north first and then east or
# west, which is the path that the trunk's wires take
proc trunk_point {root_x root_y x y share} {
  set rise [expr {abs($y - $root_y)}]
  set along [expr {$share * ($rise + abs($x - $root_x))}]
  if {$along <= $rise} {
    return [list $root_x [expr {$root_y + ($y >= $root_y ? $along : -$along)}]]
  }
  return [list [expr {$root_x + ($x >= $root_x ? 1 : -1) * ($along - $rise)}] $y]
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]] + 5), [microns [$core xMax]] - 5)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 5), [microns [$core yMax]] - 5)}]
  return [list $x $y]
}

proc inst_of {sink} {
  return [lindex [split [lindex $sink 0] /] 0]
}

# ----------------------------------------------------------------------------
# Trees of both clocks
# ----------------------------------------------------------------------------

# Every path from the root driver to a tap passes a driver of its group
# (the hub) and one of its region, at a third and two thirds of the way, so
# that every path has matched stages
set gate_mids [dict create]
set driven_gates [dict create]
set region_nodes [dict create]
set hubs [dict create]
set root_drivers [dict create]
foreach clock {core_clk apb_clk} {
  set net [[$block findBTerm $clock] getNet]
  lassign [net_sinks $net] registers gates

  set all_gates {}
  foreach gate $gates {
    if {$clock eq "core_clk"} {
      lappend all_gates {*}[split_gate $gate]
    } else {
      lappend all_gates $gate
    }
  }
  set gated 0
  foreach gate $all_gates {
    incr gated [build_gate $gate]
  }

  set region_registers [dict create]
  set region_gates [dict create]
  foreach sink $registers {
    dict lappend region_registers [region_of [lindex $sink 1] [lindex $sink 2]] $sink
  }
  foreach gate $all_gates {
    lassign [tree_center $gate] x y
    dict lappend region_gates [region_of $x $y] $gate
  }
  if {$clock eq "apb_clk"} {
    set region_registers [dict create apb $registers]
    set region_gates [dict create apb $all_gates]
  }
  set regions [lsort -unique [concat [dict keys $region_registers] [dict keys $region_gates]]]

  lassign [port_location $clock] root_x root_y
  set group_sinks [dict create]
  foreach region $regions {
    set region_sinks [expr {[dict exists $region_registers $region] ? [dict get $region_registers $region] : {}}]
    set region_gate_list [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : {}}]
    set tap [build_region $region_sinks $region_gate_list $region]
    lassign $tap pin tap_x tap_y
    lassign [trunk_point $root_x $root_y $tap_x $tap_y 0.667] x y
    set stage [tree_drive [list $tap] $x $y $::env(CLOCK_TRUNK_CELLS) ${region}_trunk]
    dict set region_nodes $region [list [inst_of $tap] [inst_of $stage]]
    dict lappend group_sinks [group_of $region] [list {*}$stage $tap_x $tap_y]
    puts [format "%s %s: %d registers, %d gates, tap at %.0f %.0f" $clock $region \
      [llength $region_sinks] [llength $region_gate_list] $tap_x $tap_y]
  }

  set heads {}
  dict for {group sinks} $group_sinks {
    set aim_x 0.0
    set aim_y 0.0
    foreach sink $sinks {
      set aim_x [expr {$aim_x + [lindex $sink 3] / [llength $sinks]}]
      set aim_y [expr {$aim_y + [lindex $sink 4] / [llength $sinks]}]
    }
    lassign [trunk_point $root_x $root_y $aim_x $aim_y 0.333] x y
    set sinks [lmap sink $sinks {lrange $sink 0 2}]
    set hub [tree_drive $sinks $x $y $::env(CLOCK_TRUNK_CELLS) ${group}_hub]
    dict set hubs $group [inst_of $hub]
    lappend heads $hub
  }
  set root [tree_drive $heads $root_x $root_y $::env(CLOCK_TRUNK_CELLS) ${clock}_root]
  dict set root_drivers $clock [inst_of $root]
  puts [format "%s: %d ungated registers, %d gates with %d registers, %d regions" $clock \
    [llength $registers] [llength $all_gates] $gated [llength $regions]]
}

foreach name $tree_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setSigType CLOCK
    }
  }
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock transitions
# ----------------------------------------------------------------------------

# Placement estimates read clock transitions low against the extracted
# figures, so the tree keeps a margin below the limit of the constraints.
# The drivers are sized up here, ahead of the balance, and the trim keeps
# within the same figure.
source flow/clock_slew.tcl
set tree_slew_limit [expr {$::env(CLOCK_MAX_SLEW) - $::env(CLOCK_SLEW_MARGIN)}]
repair_clock_slew $tree_slew_limit $::env(CLOCK_SLEW_PASSES)

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The stages are matched by construction, but regions and gates differ in
# their wires and loads. The tree is trimmed by cell size alone, from the
# regions down to the leaves: each driver takes the cell of its list that
# brings the mean arrival of its registers nearest the mean of them all.
proc registers_below {inst_name} {
  set found {}
  set nets [list]
  foreach iterm [[$::block findInst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
          lappend found "[$inst getName]/CLK"
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc sample {pins limit} {
  if {[llength $pins] <= $limit} {
    return $pins
  }
  set step [expr {double([llength $pins]) / $limit}]
  set picked {}
  for {set index 0} {$index < $limit} {incr index} {
    lappend picked [lindex $pins [expr {int($index * $step)}]]
  }
  return $picked
}

# Mean rising arrival at the slow corner, on whichever clock reaches the pins
proc mean_of {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    tee -quiet -variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# A cell whose slew at its input or loads breaks the limit is taken only where no
# cell of the list keeps within it, and then the one with the least slew.
# Of the cells that come within a few picoseconds of the best balance, the
# smallest is taken, since every cell of the tree switches with the clock.
proc trim {inst_name pins cells target} {
  set options {}
  foreach cell [lsort -unique [concat [list [get_property [get_cells $inst_name] ref_name]] $cells]] {
    replace_cell [get_cells $inst_name] $cell
    set mean [mean_of $pins]
    if {$mean eq ""} {
      error "no clock arrival at the registers below $inst_name"
    }
    set slew [clock_stage_slew [$::block findInst $inst_name]]
    lappend options [list $cell [expr {abs($mean - $target)}] $slew [expr {$slew <= $::tree_slew_limit}]]
  }
  set within [lsearch -all -inline -index 3 $options 1]
  if {[llength $within] > 0} {
    set least [lindex [lsort -real -index 1 $within] 0 1]
    set near [lsearch -all -inline -index 4 [lmap option $within {
      list {*}$option [expr {[lindex $option 1] <= $least + $::env(CLOCK_TRIM_TOLERANCE)}]
    }] 1]
    set best [lindex [lsort -integer -command {apply {{a b} {
      expr {[[[ord::get_db] findMaster [lindex $a 0]] getWidth] - [[[ord::get_db] findMaster [lindex $b 0]] getWidth]}
    }}} $near] 0]
  } else {
    set best [lindex [lsort -real -index 2 $options] 0]
  }
  replace_cell [get_cells $inst_name] [lindex $best 0]
  return [lindex $best 1]
}

# The aim of each clock is the median arrival of its registers, which
# outliers do not move
set targets [dict create]
foreach clock {core_clk apb_clk} {
  set clock_registers [registers_below [dict get $root_drivers $clock]]
  set arrivals [lsort -real [lmap pin $clock_registers {mean_of [list $pin]}]]
  dict set targets $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "balance: %d %s registers, median arrival %.3f ns slow, from %.3f to %.3f" \
    [llength $clock_registers] $clock [dict get $targets $clock] [lindex $arrivals 0] [lindex $arrivals end]]
}
set core_registers [registers_below [dict get $root_drivers core_clk]]
set apb_registers [registers_below [dict get $root_drivers apb_clk]]
set apb_set [dict create]
foreach pin $apb_registers {
  dict set apb_set $pin 1
}

# Top down, so that each level is trimmed on subtrees whose upper drivers
# stand, and twice, since a lower level's cells change the load above it
proc trim_rank {name} {
  set level [dict get $::tree_level $name]
  set bottom $::env(CLOCK_REGION_LEVELS)
  if {[regexp {_(root|hub)$|sram_branch$} $level]} {
    return -1
  }
  if {[regexp {_trunk$} $level]} {
    return 0
  }
  if {[regexp {_level([0-9]+)$} $level -> rank]} {
    return $rank
  }
  if {[regexp {_branch$|^gate_driver$} $level]} {
    return [expr {$bottom - 2}]
  }
  if {[regexp {_twig$|^gate_mid$} $level]} {
    return [expr {$bottom - 1}]
  }
  return $bottom
}

proc trim_cells {name rank} {
  if {[string match *_inv_* [[[$::block findInst $name] getMaster] getName]]} {
    return $::env(CLOCK_TRIM_INVERTERS)
  }
  if {$rank == 0} {
    return $::env(CLOCK_TRUNK_TRIM_CELLS)
  }
  if {$rank <= 2} {
    return $::env(CLOCK_TAP_CELLS)
  }
  return $::env(CLOCK_TRIM_CELLS)
}

set ranked {}
foreach name $tree_cells {
  set rank [trim_rank $name]
  if {$rank >= 0} {
    set pins [sample [registers_below $name] $::env(CLOCK_TRIM_SAMPLE)]
    if {[llength $pins] > 0} {
      set clock [expr {[dict exists $apb_set [lindex $pins 0]] ? "apb_clk" : "core_clk"}]
      lappend ranked [list $name $rank $pins $clock]
    }
  }
}
set ranked [lsort -integer -index 1 $ranked]
for {set pass 1} {$pass <= $::env(CLOCK_TRIM_PASSES)} {incr pass} {
  foreach entry $ranked {
    lassign $entry name rank pins clock
    trim $name $pins [trim_cells $name $rank] [dict get $targets $clock]
  }
  puts [format "balance: pass %d, mean arrival %.3f ns slow" $pass [mean_of $core_registers]]
}
puts [format "balance: mean arrival %.3f ns slow after the trim" [mean_of $core_registers]]

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------

# The chip's tree is balanced to the block's reference arrival, and the port
# budgets and reset bounds count from it, so a few buffers in front of the
# root driver bring the mean register arrival up to release 1.1's. The SRAM
# branches stay ahead of them.
set root_input [get_pins "[dict get $root_drivers core_clk]/A"]
set added 0
set mean [mean_of $core_registers]
while {$mean < $::env(CTS_ARRIVAL_AIM) - $::env(CTS_ROOT_DELAY_STEP) / 2.0 &&
       $added < $::env(CTS_ROOT_DELAY_MAX)} {
  insert_buffer -buffer_cell $::env(CTS_ROOT_DELAY_BUFFER) -load_pins $root_input \
    -buffer_name clock_root_delay -net_name clock_root_delay
  incr added
  estimate_parasitics -placement
  set mean [mean_of $core_registers]
}
puts [format "root delay: %d buffers, mean register arrival %.3f ns slow against an aim of %.3f" \
  $added $mean $::env(CTS_ARRIVAL_AIM)]

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

proc driver_output_net {inst_name} {
  set inst [$::block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "no output net on $inst_name"
}

# At the fast corner each SRAM must lead the earliest register of its
# inputs. Each column's branch has two drivers of its own, one at the
# column's centre and one half way to it, and is taken off
# at the latest point that gives every SRAM of the column that lead: a
# driver of its own beside the root driver, ahead of the root delay, or the
# root driver, the column's hub or a strip's trunk driver.
proc fast_lead {inst} {
  set sram_pin [get_pins "[$inst getName]/[lindex $::env(SRAM_CLOCK_PINS) 0]"]
  set earliest [earliest_arrival [sram_input_registers $inst] fast]
  return [expr {$earliest - [rise_arrival $sram_pin fast]}]
}

set port_net [[$block findBTerm core_clk] getNet]
lassign [port_location core_clk] root_x root_y
set branch_heads {}
set column_srams [dict create]
foreach column {west east} {
  foreach inst $srams {
    set west [string match $::env(MACRO_WEST_PATTERN) [$inst getName]]
    if {($column eq "west") == $west} {
      dict lappend column_srams $column $inst
    }
  }

  # One buffer a SRAM in its pin channel, clear of the keep-out
  set buffers {}
  lassign $::env(MACRO_HALO) halo_x halo_y
  foreach inst [dict get $column_srams $column] {
    set pin_x 0
    set loads {}
    foreach name $::env(SRAM_CLOCK_PINS) {
      set iterm [$inst findITerm $name]
      $iterm connect $port_net
      set box [$iterm getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend loads [get_pins "[$inst getName]/$name"]
    }
    set pin_x [microns [expr {$pin_x / [llength $::env(SRAM_CLOCK_PINS)]}]]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set buffer_y [expr {[microns [$box yMin]] - $halo_y - 2.0}]
    } else {
      set buffer_y [expr {[microns [$box yMax]] + $halo_y + 2.0}]
    }
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $loads \
                  -location [list $pin_x $buffer_y] -buffer_name sram_clock -net_name sram_clock]
    lappend buffers [list "[get_full_name $buffer]/A" $pin_x $buffer_y]
  }

  lassign [tree_centroid $buffers] branch_x branch_y
  set branch [tree_drive $buffers $branch_x $branch_y $::env(CLOCK_TRUNK_CELLS) ${column}_sram_branch]
  lassign [trunk_point $root_x $root_y $branch_x $branch_y 0.5] x y
  lappend branch_heads [tree_drive [list $branch] $x $y $::env(CLOCK_TRUNK_CELLS) ${column}_sram_branch]
}
set sram_root [tree_drive $branch_heads [expr {$root_x + 4.0}] $root_y $::env(CLOCK_TRUNK_CELLS) sram_root]
estimate_parasitics -placement

# Latest point whose smallest lead still covers the aim
set lead_table {}
foreach {column group} {west forward_column east longterm_column} head $branch_heads {
  set candidates [list [driver_output_net [inst_of $sram_root]] \
                       [driver_output_net [dict get $root_drivers core_clk]] \
                       [driver_output_net [dict get $hubs $group]]]
  dict for {region nodes} $region_nodes {
    if {[group_of $region] eq $group} {
      lappend candidates [driver_output_net [lindex $nodes 1]]
    }
  }
  set branch_input [[$block findInst [inst_of $head]] findITerm A]
  set chosen ""
  foreach net $candidates {
    $branch_input disconnect
    $branch_input connect $net
    set least 1e9
    foreach inst [dict get $column_srams $column] {
      set least [expr {min($least, [fast_lead $inst])}]
    }
    puts [format "%s SRAM branch on %s: smallest lead %.3f ns fast" $column [$net getName] $least]
    if {$least >= $::env(SRAM_CLOCK_LEAD_FAST) || $chosen eq ""} {
      set chosen $net
    }
  }
  $branch_input disconnect
  $branch_input connect $chosen
  foreach inst [dict get $column_srams $column] {
    lappend lead_table [list $inst [sram_registers $inst] [$chosen getName]]
  }
}
set sram_root_loads 0
foreach iterm [[driver_output_net [inst_of $sram_root]] getITerms] {
  if {[$iterm isInputSignal]} {
    incr sram_root_loads
  }
}
if {$sram_root_loads == 0} {
  odb::dbInst_destroy [$block findInst [inst_of $sram_root]]
}

foreach name $tree_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setSigType CLOCK
    }
  }
}
repair_clock_slew $tree_slew_limit $::env(CLOCK_SLEW_PASSES)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $lead_table {
  lassign $entry inst
  puts [format "%s: lead %.3f ns fast over its earliest input register" [$inst getName] [fast_lead $inst]]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers once the tree
# stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::flow_dir/reports/check_placement_cts.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_sram_clock_lead $::flow_dir/reports/sram_clock_lead.rpt $lead_table {slow fast}

report_clock_latency
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_cts
