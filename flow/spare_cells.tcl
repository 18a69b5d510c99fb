# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 5_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set site        [find_site $::env(PLACE_SITE)]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set prefix      $::env(SPARE_PREFIX)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Roles and cells, with the level that each input is tied to. The flops'
# and the clock gate's clock pins are tied low, so that no spare loads the
# clock tree. The diode's pin is left open until a change needs it.
set roles {}
foreach {role cell} $::env(SPARE_CELLS) {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no view of spare cell $cell"
  }
  lappend roles $role $master
}

proc tie_level {master pin} {
  set cell [$master getName]
  if {$pin eq "RESET_B" || $pin eq "SET_B"} {
    return high
  }
  if {[string match *antenna* $cell]} {
    return open
  }
  return low
}

# The fanout limit of eight holds for tie nets too, so a group takes as
# many tie cells as its tied pins need
set fanout $::env(SPARE_TIE_FANOUT)
set tied [dict create low 0 high 0]
foreach {role master} $roles {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set level [tie_level $master [$mterm getName]]
    if {$level ne "open"} {
      dict incr tied $level
    }
  }
}
set tie_count [dict create \
  low  [expr {([dict get $tied low] + $fanout - 1) / $fanout}] \
  high [expr {([dict get $tied high] + $fanout - 1) / $fanout}]]
set tie_master [dict create \
  low  [$db findMaster $::env(SPARE_TIE_LOW)] \
  high [$db findMaster $::env(SPARE_TIE_HIGH)]]

set group_cells {}
foreach {role master} $roles {
  lappend group_cells $role $master
}
foreach level {low high} {
  for {set i 0} {$i < [dict get $tie_count $level]} {incr i} {
    lappend group_cells tie_${level}$i [dict get $tie_master $level]
  }
}

set group_area 0.0
foreach {role master} $group_cells {
  set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Group footprint
# ----------------------------------------------------------------------------

# Widest first into the shortest of a few rows, a site apart for pin access
set rows_per_group $::env(SPARE_GROUP_ROWS)
set lines {}
set line_width {}
for {set i 0} {$i < $rows_per_group} {incr i} {
  lappend lines {}
  lappend line_width 0
}
set by_width [lsort -integer -decreasing -index 2 [lmap {role master} $group_cells {
  list $role $master [$master getWidth]
}]]
foreach entry $by_width {
  lassign $entry role master width
  set shortest 0
  for {set i 1} {$i < $rows_per_group} {incr i} {
    if {[lindex $line_width $i] < [lindex $line_width $shortest]} {
      set shortest $i
    }
  }
  lset lines $shortest [concat [lindex $lines $shortest] [list [list $role $master]]]
  lset line_width $shortest [expr {[lindex $line_width $shortest] + $width + $site_width}]
}
set footprint_width  [expr {[tcl::mathfunc::max {*}$line_width] + $site_width}]
set footprint_height [expr {$rows_per_group * $row_height}]

puts [format "spare group: %d cells, %.1f um2, footprint %.2f x %.2f um (%d tie-low, %d tie-high)" \
  [expr {[llength $group_cells] / 2}] $group_area [um $footprint_width] [um $footprint_height] \
  [dict get $tie_count low] [dict get $tie_count high]]

# ----------------------------------------------------------------------------
# Open area
# ----------------------------------------------------------------------------

# Keep-outs: SRAMs with their halos (hard blockages), the bus's blockages
# and the bus fences
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Row spans that cells can take, by height: the rows after the SRAMs cut them
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# A footprint is legal where each of its rows lies on one row span and it
# touches no keep-out and no group placed before
set placed_boxes {}
proc legal {x y} {
  set box [list $x $y [expr {$x + $::footprint_width}] [expr {$y + $::footprint_height}]]
  if {[overlaps $box $::keep_outs] || [overlaps $box $::placed_boxes]} {
    return 0
  }
  for {set line 0} {$line < $::rows_per_group} {incr line} {
    set line_y [expr {$y + $line * $::row_height}]
    set found 0
    if {[dict exists $::row_spans $line_y]} {
      foreach span [dict get $::row_spans $line_y] {
        lassign $span x0 x1
        if {$x0 <= $x && $x + $::footprint_width <= $x1} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Nearest legal footprint to a point, on the site and row grid, searched in
# rings out to a limit
proc nearest_legal {x y limit} {
  set x [expr {$x - $::footprint_width / 2}]
  set y [expr {$y - $::footprint_height / 2}]
  set step_x [expr {4 * $::site_width}]
  set best {}
  for {set ring 0} {$ring * $::row_height <= $limit} {incr ring} {
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      set try_y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height + $dy) * $::row_height}]
      set reach [expr {$limit - abs($dy) * $::row_height}]
      for {set dx 0} {$dx * $step_x <= $reach} {incr dx} {
        foreach sign {1 -1} {
          set try_x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width + $sign * $dx * $step_x}]
          if {[legal $try_x $try_y]} {
            set distance [expr {abs($try_x - $x) + abs($try_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
              set best [list $try_x $try_y $distance]
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Channels beside the SRAM columns
# ----------------------------------------------------------------------------

# Pin channels are the gaps between two SRAMs whose pin edges face each
# other; the crossing channel is the gap between two back edges.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getOrient]]
  }
}
lassign $::env(MACRO_HALO) halo_x halo_y
set channel_points {}
dict for {column_x srams} $columns {
  set srams [lsort -integer -decreasing -index 0 $srams]
  for {set i 0} {$i < [llength $srams] - 1} {incr i} {
    lassign [lindex $srams $i] upper_bottom upper_top column_right upper_orient
    lassign [lindex $srams [expr {$i + 1}]] lower_bottom lower_top lower_right lower_orient
    set centre_y [expr {($upper_bottom + $lower_top) / 2}]
    set length [expr {$column_right - $column_x}]
    if {$upper_orient eq "R0" && $lower_orient eq "MX"} {
      for {set k 0} {$k < $::env(SPARE_PIN_CHANNEL_GROUPS)} {incr k} {
        set x [expr {$column_x + round($length * (2 * $k + 1) / (2.0 * $::env(SPARE_PIN_CHANNEL_GROUPS)))}]
        lappend channel_points [list pin_channel $x $centre_y]
      }
    } else {
      # Just outside the bus blockage, at the channel's inner mouth
      if {$column_x == [lindex [lsort -integer [dict keys $columns]] 0]} {
        set x [expr {$column_right + [dbu $halo_x] + $footprint_width / 2 + $site_width}]
      } else {
        set x [expr {$column_x - [dbu $halo_x] - $footprint_width / 2 - $site_width}]
      }
      lappend channel_points [list crossing $x $centre_y]
    }
  }
}

# ----------------------------------------------------------------------------
# Staggered grid
# ----------------------------------------------------------------------------

# Samples of the open area, where logic can be placed
set sample_step [dbu $::env(SPARE_SAMPLE_STEP)]
set samples {}
for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
  for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
    if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keep_outs]} {
      lappend samples [list $x $y]
    }
  }
}

proc farthest_sample {points} {
  set largest -1
  set where {}
  foreach sample $::samples {
    lassign $sample x y
    set nearest 1e18
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $largest} {
      set largest $nearest
      set where $sample
    }
  }
  return [list $largest {*}$where]
}

proc add_group {kind spot} {
  lassign $spot x y
  lappend ::placed_boxes [list $x $y [expr {$x + $::footprint_width}] [expr {$y + $::footprint_height}]]
  lappend ::points [list $kind [expr {$x + $::footprint_width / 2}] [expr {$y + $::footprint_height / 2}]]
}

# The area cap sets the number of groups
set area_cap [expr {$::env(SPARE_AREA_SHARE) / 100.0 * $::env(SPARE_AREA_BASE)}]
set group_limit [expr {int($area_cap / $group_area)}]

# Channel groups first, since they are placed whatever the grid
set points {}
foreach point $channel_points {
  lassign $point kind x y
  set spot [nearest_legal $x $y [dbu $::env(SPARE_SNAP_LIMIT)]]
  if {$spot eq ""} {
    error [format "no legal spot for the %s group at %.1f %.1f" $kind [um $x] [um $y]]
  }
  add_group $kind $spot
}
set channel_boxes $placed_boxes
set channel_groups $points

# A grid point that falls on a keep-out moves to the nearest legal spot
# within half a pitch. The SRAM columns leave the open area in pieces
# narrower than a pitch, where a dropped point would leave a hole.
proc grid_groups {pitch offset_x offset_y} {
  set ::placed_boxes $::channel_boxes
  set ::points $::channel_groups
  set start_x [expr {[$::core xMin] + round($offset_x * $pitch)}]
  set start_y [expr {[$::core yMin] + round($offset_y * $pitch)}]
  foreach shift {0 1} {
    for {set x [expr {$start_x + $shift * $pitch / 2}]} {$x < [$::core xMax]} {incr x $pitch} {
      for {set y [expr {$start_y + $shift * $pitch / 2}]} {$y < [$::core yMax]} {incr y $pitch} {
        set spot [nearest_legal $x $y [expr {$pitch / 2}]]
        if {$spot eq ""} {
          continue
        }
        set crowded 0
        foreach point $::points {
          if {abs([lindex $point 1] - [lindex $spot 0]) + abs([lindex $point 2] - [lindex $spot 1]) < $pitch / 2} {
            set crowded 1
          }
        }
        if {!$crowded} {
          add_group grid $spot
        }
      }
    }
  }
}

# Groups left within the cap go, one at a time, to the legal spot nearest
# the point of the open area that lies farthest from any group
proc fill_groups {limit} {
  while {[llength $::points] < $limit} {
    lassign [farthest_sample $::points] largest x y
    set spot [nearest_legal $x $y [dbu $::env(SPARE_SNAP_LIMIT)]]
    if {$spot eq ""} {
      break
    }
    add_group fill $spot
  }
}

# Of the pitches and offsets that keep within the cap, the one that leaves
# the smallest largest distance from the open area to a group is taken
set best {}
foreach pitch_um $::env(SPARE_GRID_PITCHES) {
  set pitch [dbu $pitch_um]
  foreach offset_x {0.0 0.25 0.5 0.75} {
    foreach offset_y {0.0 0.25 0.5 0.75} {
      grid_groups $pitch $offset_x $offset_y
      if {[llength $points] > $group_limit} {
        continue
      }
      set grid_count [llength $points]
      fill_groups $group_limit
      lassign [farthest_sample $points] largest
      if {$best eq "" || $largest < [lindex $best 0]} {
        set best [list $largest $pitch_um $offset_x $offset_y $grid_count]
      }
    }
  }
}
if {$best eq ""} {
  error "no grid pitch of $::env(SPARE_GRID_PITCHES) keeps within $group_limit groups"
}
lassign $best largest pitch_um offset_x offset_y grid_count
grid_groups [dbu $pitch_um] $offset_x $offset_y
fill_groups $group_limit
lassign [farthest_sample $points] largest x y
puts [format "spare groups: %d channel, %d grid at pitch %.1f um and offset %.2f %.2f, %d fill; %d of %d allowed" \
  [llength $channel_groups] [expr {$grid_count - [llength $channel_groups]}] $pitch_um $offset_x $offset_y \
  [expr {[llength $points] - $grid_count}] [llength $points] $group_limit]
puts [format "largest distance from the open area to a group: %.1f um, at %.1f %.1f" [um $largest] [um $x] [um $y]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

set index 0
set spare_area 0.0
foreach point $points box $placed_boxes {
  lassign $point kind
  lassign $box x0 y0
  set group [format "%s%02d" $prefix $index]

  set tie_nets [dict create]
  set next_load [dict create low 0 high 0]
  foreach level {low high} {
    for {set i 0} {$i < [dict get $tie_count $level]} {incr i} {
      dict set tie_nets $level $i [new_net ${group}_${level}$i]
    }
  }

  # Each row of the footprint left to right
  set line_y $y0
  foreach line $lines {
    set x $x0
    set orient [dict get $row_orient $line_y]
    foreach entry $line {
      lassign $entry role master
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient $orient
      $inst setLocation $x $line_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth] + $site_width}]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set line_y [expr {$line_y + $row_height}]
  }

  # Tie outputs, then every tied input at most eight to a tie net
  foreach level {low high} {
    for {set i 0} {$i < [dict get $tie_count $level]} {incr i} {
      set tie [$block findInst ${group}_tie_${level}$i]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect [dict get $tie_nets $level $i]
        }
      }
    }
  }
  foreach {role master} $roles {
    set inst [$block findInst ${group}_$role]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set level [tie_level $master [$mterm getName]]
      if {$level eq "open"} {
        continue
      }
      set load [dict get $next_load $level]
      dict set next_load $level [expr {$load + 1}]
      $iterm connect [dict get $tie_nets $level [expr {$load / $fanout}]]
    }
  }

  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "%s  %-11s at %8.2f %8.2f" $group $kind [um $x0] [um $y0]]
  incr index
}

global_connect

# Utilization as the floorplan counts it, cells and SRAMs over the core
set base_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ${prefix}* [$inst getName]]} {
    set base_area [expr {$base_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spares: %d groups, %.0f um2, %.2f %% of the %.0f um2 budget base" \
  $index $spare_area [expr {100.0 * $spare_area / $::env(SPARE_AREA_BASE)}] $::env(SPARE_AREA_BASE)]
puts [format "utilization: %.2f %% without spares, %.2f %% with them" \
  [expr {100.0 * $base_area / $core_area}] [expr {100.0 * ($base_area + $spare_area) / $core_area}]]

save_stage 5_1_spares
