# ----------------------------------------------------------------------------
# detail_place.tcl  Repair and legal placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 7_stitch
check_constraints

# Every port that switches gets a buffer of its own, which repair keeps
set_opt_config -keep_port_buffers 1
buffer_ports

# Reset trees
source flow/reset_tree.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup

source flow/revision_place.tcl

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::flow_dir/reports/check_placement.rpt

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_detail_place
