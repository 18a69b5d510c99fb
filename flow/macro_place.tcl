# ----------------------------------------------------------------------------
# macro_place.tcl  SRAM columns along the north edge
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core       [$block getCoreArea]
set core_left  [$core xMin]
set core_right [$core xMax]
set core_top   [$core yMax]

set site       [find_site $::env(PLACE_SITE)]
set row_height [$site getHeight]
set site_width [$site getWidth]

# ----------------------------------------------------------------------------
# SRAMs by master
# ----------------------------------------------------------------------------

# Each column lists its SRAMs in RTL order, which is also the strip order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [list [$inst getName] $inst]
  }
}

set columns [dict create west {} east {}]
foreach entry [lsort -dictionary -index 0 $srams] {
  lassign $entry name inst
  if {[string match $::env(MACRO_WEST_PATTERN) $name]} {
    dict lappend columns west $inst
  } elseif {[string match $::env(MACRO_EAST_PATTERN) $name]} {
    dict lappend columns east $inst
  } else {
    error "SRAM $name belongs to neither column"
  }
}
foreach side {west east} {
  if {[llength [dict get $columns $side]] != 4} {
    error "the $side column has [llength [dict get $columns $side]] SRAMs, not 4"
  }
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

set master       [$db findMaster $::env(SRAM_MASTER)]
set sram_width   [$master getWidth]
set sram_height  [$master getHeight]
set pin_channel  [expr {round($::env(MACRO_PIN_CHANNEL) * $dbu)}]
set crossing     [expr {round($::env(MACRO_CROSSING_CHANNEL) * $dbu)}]

# Bottom edges from the top, snapped down onto a row boundary
set strip_gaps   [list $pin_channel $crossing $pin_channel]
set orientations {R0 MX R0 MX}
set bottoms {}
set top $core_top
for {set strip 0} {$strip < 4} {incr strip} {
  set bottom [expr {$top - $sram_height}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
  lappend bottoms $bottom
  if {$strip < 3} {
    set top [expr {$bottom - [lindex $strip_gaps $strip]}]
  }
}

set west_x $core_left
set east_x [expr {$core_left + (($core_right - $sram_width - $core_left) / $site_width) * $site_width}]

foreach side {west east} x [list $west_x $east_x] {
  foreach inst [dict get $columns $side] bottom $bottoms orient $orientations {
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-2s at %.3f %.3f" [$inst getName] $orient \
      [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard blockage over each SRAM and its halo keeps cells off its pins
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [concat [dict get $columns west] [dict get $columns east]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo_x)}] \
    [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] \
    [expr {min([$core yMax], [$box yMax] + $halo_y)}]
}

# ----------------------------------------------------------------------------
# Crossing channels
# ----------------------------------------------------------------------------

# The first bus stage is fenced in at the west mouth and the second at the
# east mouth. A soft blockage keeps other logic out of the rest of both
# channels, whose tracks the bus and its repeaters need.
set channel_low  [expr {[lindex $bottoms 2] + $sram_height + $halo_y}]
set channel_high [expr {[lindex $bottoms 1] - $halo_y}]
set stage_width  [expr {round($::env(XBUS_STAGE_WIDTH) * $dbu / $site_width) * $site_width}]

set west_mouth [expr {$west_x + $sram_width + $halo_x}]
set east_mouth [expr {$east_x - $halo_x}]
set fences [list \
  xbus_entry $::env(XBUS_ENTRY_PATTERN) $core_left [expr {$core_left + $stage_width}] \
  xbus_exit  $::env(XBUS_EXIT_PATTERN)  [expr {$core_right - $stage_width}] $core_right]

foreach {name pattern left right} $fences {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $channel_low $right $channel_high
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "$name: [llength [$group getInsts]] flops in [expr {double($right - $left) / $dbu}] um"
  if {[llength [$group getInsts]] == 0} {
    error "no crossing-bus flop matches $pattern"
  }
}

set west_blockage [odb::dbBlockage_create $block \
  [expr {$core_left + $stage_width}] $channel_low $west_mouth $channel_high]
set east_blockage [odb::dbBlockage_create $block \
  $east_mouth $channel_low [expr {$core_right - $stage_width}] $channel_high]
$west_blockage setSoft
$east_blockage setSoft

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

# Every SRAM inside the core, on the manufacturing grid and clear of the others
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set placed [concat [dict get $columns west] [dict get $columns east]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "SRAM [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}

cut_rows -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y [lindex $::env(MACRO_HALO) 1]

save_stage 2_macros
