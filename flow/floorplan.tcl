# ----------------------------------------------------------------------------
# floorplan.tcl  Outline from the netlist area, rows and tracks
# ----------------------------------------------------------------------------

source flow/common.tcl

load_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
check_constraints
read_wire_values

# Synthesis buffers are rebuilt by repair once cells have places
remove_buffers

# The revision's tie pairs and their nets stay in every stage
set revision_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(REVISION_CELL_PATTERN) [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 16} {
  error "[llength $revision_cells] cells match $::env(REVISION_CELL_PATTERN), wanted 16"
}
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Area after scan replacement
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_twin [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site        [find_site $::env(PLACE_SITE)]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]

set core_sites  $::env(CORE_SITES)
set core_rows   $::env(CORE_ROWS)
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $site_height}]

lassign $::env(CORE_MARGIN) margin_x margin_y
set core_box [list $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_box [list 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "netlist: %d cells %.0f um2, %d flops, macros %.0f um2" \
  [llength [$block getInsts]] $cell_area $flop_count $macro_area]
puts [format "core: %.2f x %.2f um (%d rows of %d sites), utilization %.2f %%" \
  $core_width $core_height $core_rows $core_sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Both directions on one grid that the cells' pins share
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage 1_floorplan
