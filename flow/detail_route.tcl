# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routes and antenna repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

load_stage 10_global_route {slow fast}

set reports $::flow_dir/reports

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router cures antennas with bridges where it can. What is left gets
# diodes in place of fill, and a second route.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
}

check_routed_wiring
detailed_route -check_only -output_drc $reports/detail_route_drc_final.rpt

save_stage 11_detail_route
