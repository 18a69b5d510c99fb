# ----------------------------------------------------------------------------
# metal_fill.tcl  Metal fill of the routed block
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The SRAM's GDS holds more metal on its own layers than its LEF
# obstructions show, so fill keeps off the whole footprint there, with the
# rules' spacing to other metal as margin
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set region [list \
    [expr {[$box xMin] / double($dbu) - $::env(FILL_SRAM_MARGIN)}] \
    [expr {[$box yMin] / double($dbu) - $::env(FILL_SRAM_MARGIN)}] \
    [expr {[$box xMax] / double($dbu) + $::env(FILL_SRAM_MARGIN)}] \
    [expr {[$box yMax] / double($dbu) + $::env(FILL_SRAM_MARGIN)}]]
  foreach layer $::env(FILL_SRAM_LAYERS) {
    lappend keep_outs [create_obstruction -fill -layer $layer -region $region]
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill stays in the core, so the pins in the die margin keep their clearance
density_fill -rules $::env(FILL_RULES)

# The keep-outs served the fill alone and would read as routing obstructions
# in the DEF
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set fill_count {}
set fill_area  {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect  [$fill getRect]
  if {![dict exists $fill_count $layer]} {
    dict set fill_count $layer 0
    dict set fill_area  $layer 0.0
  }
  dict incr fill_count $layer
  dict set fill_area $layer [expr {[dict get $fill_area $layer] \
    + [$rect dx] * double([$rect dy]) / ($dbu * $dbu)}]
}
foreach layer [dict keys $fill_count] {
  puts [format "fill %-10s %8d shapes %12.0f um2" $layer \
    [dict get $fill_count $layer] [dict get $fill_area $layer]]
}

