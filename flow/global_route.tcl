# ----------------------------------------------------------------------------
# global_route.tcl  Global routes, repair on their wires and fill
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

load_stage 9_cts {slow fast}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $::flow_dir/reports/congestion_global_route.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

source flow/size_down.tcl
size_down_cells $::env(RECOVER_SETUP_MARGIN)

# A smaller driver on a long crossing-bus wire came out 0.6 fF over its
# limit at sign-off, whose slow corner scales the capacitance, so repair
# keeps a share of each limit in hand
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells laid ahead of detailed routing stay clean of rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::flow_dir/reports/check_placement_global_route.rpt

save_stage 10_global_route
