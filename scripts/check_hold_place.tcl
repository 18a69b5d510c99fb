# ----------------------------------------------------------------------------
# check_hold_place.tcl  Hold copies placed in the regions they drive
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist_walk.tcl]

set def $::env(HOLD_DEF)
if {![file readable $def]} {
  error "no DEF at $def"
}
read_views $::env(SLOW_LIB_FILES)
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set faults {}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The columns run from the core's side edges to the SRAMs' inner edges, and
# from the lowest SRAM's south edge to the core's north edge. The strip below
# them is split at the same two lines.
set west_srams {}
set east_srams {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {[[$inst getBBox] xMax] < $middle} {
    lappend west_srams $inst
  } elseif {[[$inst getBBox] xMin] > $middle} {
    lappend east_srams $inst
  }
}
if {[llength $west_srams] != 4 || [llength $east_srams] != 4} {
  error "[llength $west_srams] SRAMs west and [llength $east_srams] east of the core's middle, wanted 4 and 4"
}

set west_edge [$core xMin]
set east_edge [$core xMax]
set column_south [$core yMax]
foreach inst $west_srams {
  set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
  set column_south [expr {min($column_south, [[$inst getBBox] yMin])}]
}
foreach inst $east_srams {
  set east_edge [expr {min($east_edge, [[$inst getBBox] xMin])}]
  set column_south [expr {min($column_south, [[$inst getBBox] yMin])}]
}

set regions [dict create \
  "forward column"    [list [$core xMin] $column_south $west_edge   [$core yMax]] \
  "centre lanes"      [list $west_edge   $column_south $east_edge   [$core yMax]] \
  "long-term column"  [list $east_edge   $column_south [$core xMax] [$core yMax]] \
  "current store"     [list [$core xMin] [$core yMin]  $west_edge   $column_south] \
  "sequencer and APB" [list $west_edge   [$core yMin]  $east_edge   $column_south] \
  "blend and output"  [list $east_edge   [$core yMin]  [$core xMax] $column_south]]

proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $name
    }
  }
  return "off core"
}

puts "DEF $def"
puts ""
puts [format "%-18s %10s %10s %10s %10s" Region x_min y_min x_max y_max]
dict for {name box} $regions {
  lassign $box x_min y_min x_max y_max
  puts [format "%-18s %10.2f %10.2f %10.2f %10.2f" $name \
    [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max]]
}
puts ""

# ----------------------------------------------------------------------------
# Copies and their enables
# ----------------------------------------------------------------------------

set copy_regions {
  hold_fwd_q   "forward column"
  hold_ltr_q   "long-term column"
  hold_lanes_q "centre lanes"
  hold_blend_q "blend and output"
}

# A copy outside its region passes only within one pin channel's height
# (100 um) of the centroid of its enables, Manhattan. The readers' registers
# spill over the column edges, so the best spot for a copy can lie just
# outside.
set bound [expr {$::env(MACRO_PIN_CHANNEL) * $dbu}]

set enable_kinds {clock_gate sram_B_MEN sram_B_REN register}

# The blend copy loads all four copies through the skid term. Their inputs
# are left out, so that the centroid does not follow the copies.
set copy_names [dict create]
foreach inst [$block getInsts] {
  if {[string match u_hold_ctrl.hold_*_q* [$inst getName]]} {
    dict set copy_names [$inst getName] 1
  }
}

set rows {}
dict for {copy wanted} $copy_regions {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match u_hold_ctrl.${copy}* [$inst getName]] && [inst_role $inst] eq "sequential"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    lappend faults "[llength $found] registers match u_hold_ctrl.${copy}*, wanted 1"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # Enable pins by their shapes
  set xs {}
  set ys {}
  set cone [combinational_loads [list [[$inst findITerm Q] getNet]]]
  foreach iterm [dict get $cone pins] {
    if {[load_kind $iterm] ni $enable_kinds || [dict exists $copy_names [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
      error "no pin shape for [pin_name $iterm]"
    }
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set count [llength $xs]
  if {$count == 0} {
    lappend faults "[$inst getName] drives no enable"
    continue
  }

  set centroid_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
  set centroid_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin_x $xs pin_y $ys {
    set sum_x [expr {$sum_x + ($pin_x - $centroid_x) ** 2}]
    set sum_y [expr {$sum_y + ($pin_y - $centroid_y) ** 2}]
  }
  set spread_x [expr {sqrt($sum_x / $count)}]
  set spread_y [expr {sqrt($sum_y / $count)}]
  set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]

  set region [region_of $x $y]
  if {$region eq $wanted} {
    set verdict "PASS in region"
  } elseif {$distance <= $bound} {
    set verdict "PASS near centroid"
  } else {
    set verdict FAIL
    lappend faults [format "%s outside its region, in %s, wanted %s, %.1f um from the centroid of its enables, bound %.1f um" \
      [$inst getName] $region $wanted [microns $distance] [microns $bound]]
  }
  lappend rows [list $copy $x $y $region $count $centroid_x $centroid_y $spread_x $spread_y $distance $verdict]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-13s %9s %9s  %-17s %7s %9s %9s %8s %8s %9s  %s" \
  Copy x y Region Enables centroid_x centroid_y spread_x spread_y distance Verdict]
foreach row $rows {
  lassign $row copy x y region count centroid_x centroid_y spread_x spread_y distance verdict
  puts [format "%-13s %9.2f %9.2f  %-17s %7d %9.2f %9.2f %8.2f %8.2f %9.2f  %s" \
    $copy [microns $x] [microns $y] $region $count [microns $centroid_x] [microns $centroid_y] \
    [microns $spread_x] [microns $spread_y] [microns $distance] $verdict]
}
puts ""

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] > 0} {
  puts "hold placement check: FAIL, [llength $faults] faults"
  exit 1
}
puts [format "hold placement check: PASS, every copy in its region or within %.0f um of its enables" \
  [microns $bound]]
exit 0
