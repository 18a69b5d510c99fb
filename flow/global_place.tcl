# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 5_1_spares

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Hold copies
# ----------------------------------------------------------------------------

# Each copy of the registered stall goes to the spot of its own region that
# lies nearest the centroid of the enables that it drives, clear of the
# keep-outs, and the placement is done again around the four. Left to the
# placer, all four sat together by the south edge, up to 700 um from their
# enables.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Regions from the SRAM columns: the columns, the lanes between them, and
# the blend and output below the long-term column
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set column_south [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set column_south [expr {min($column_south, [$box yMin])}]
}
set regions [dict create \
  hold_fwd_q   [list [$core xMin] $column_south $west_edge   [$core yMax]] \
  hold_ltr_q   [list $east_edge   $column_south [$core xMax] [$core yMax]] \
  hold_lanes_q [list $west_edge   $column_south $east_edge   [$core yMax]] \
  hold_blend_q [list $east_edge   [$core yMin]  [$core xMax] $column_south]]

# Keep-outs, two rows wider: SRAMs, blockages and fences
set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend keep_outs {*}[$region getBoundaries]
}
set keep_outs [lmap box $keep_outs {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]

proc clear {x y} {
  foreach box $::keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 0
    }
  }
  return 1
}

set copies {}
foreach inst [$block getInsts] {
  if {[string match $::env(HOLD_COPY_PATTERN) [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend copies $inst
  }
}
if {[llength $copies] != 4} {
  error "[llength $copies] instances match $::env(HOLD_COPY_PATTERN), wanted 4"
}
set copy_names [lmap inst $copies { $inst getName }]

foreach inst $copies {
  set key ""
  foreach name [dict keys $regions] {
    if {[string match *.${name}* [$inst getName]]} {
      set key $name
    }
  }
  if {$key eq ""} {
    error "no region for [$inst getName]"
  }

  # Enables: clock gates, SRAM read enables and register inputs
  set xs {}
  set ys {}
  foreach pin [get_fanout -from [get_pins [$inst getName]/Q] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {GATE B_MEN B_REN D}} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] getName] in $copy_names} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "no pin shape for [get_full_name $pin]"
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] drives no enable"
  }
  set centroid_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centroid_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

  # Nearest clear spot of the region, on a grid of two rows
  lassign [dict get $regions $key] x_min y_min x_max y_max
  set best {}
  for {set x [expr {$x_min + $margin}]} {$x <= $x_max - $margin} {incr x $margin} {
    for {set y [expr {$y_min + $margin}]} {$y <= $y_max - $margin} {incr y $margin} {
      set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
      if {($best eq "" || $distance < [lindex $best 2]) && [clear $x $y]} {
        set best [list $x $y $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no clear spot in the region of [$inst getName]"
  }
  lassign $best x y distance
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus FIRM
  puts [format "%-36s %4d enables, centroid %8.2f %8.2f, placed at %8.2f %8.2f, %6.1f um away" \
    [$inst getName] [llength $xs] [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Legalized with the rest from here on
foreach inst $copies {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
