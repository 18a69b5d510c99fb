# ----------------------------------------------------------------------------
# report_timing.tcl  Placed timing in mode func and route estimate
# ----------------------------------------------------------------------------

source flow/common.tcl

load_views
read_db $::flow_dir/8_detail_place.odb
read_constraints $::env(FUNC_SDC_FILE)
read_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Slow corner with on-chip variation on cells and wires
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late  [expr {1.0 + $::env(OCV_DERATE)}]

estimate_parasitics -placement

set reports $::flow_dir/reports
report_worst_slack -max -digits 3 > $reports/timing_summary.rpt
report_tns -digits 3 >> $reports/timing_summary.rpt
report_worst_slack -min -digits 3 >> $reports/timing_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/timing_func_slow.rpt
report_checks -path_delay max -group_path_count 200 -format end \
  > $reports/timing_func_slow_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/electrical.rpt

# Register paths apart from the SRAM reads, whose length is set in the RTL
set logic_starts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER)} {
    lappend logic_starts $pin
  }
}
report_checks -path_delay max -from $logic_starts -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack -digits 3 > $reports/timing_func_slow_logic.rpt

report_worst_slack -max -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Route estimate
# ----------------------------------------------------------------------------

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
