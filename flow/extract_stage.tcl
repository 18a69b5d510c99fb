# ----------------------------------------------------------------------------
# extract_stage.tcl  Parasitics of a routed stage as SPEF
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

# A session of its own, because extraction drops the router's patches from
# the database it reads
set stage $::env(EXTRACT_STAGE)
load_stage $stage

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::flow_dir/$stage.spef
foreach corner {slow fast} {
  scale_spef_capacitance $::flow_dir/$stage.spef $::flow_dir/${stage}_$corner.spef \
    [dict get $::env(EXTRACTION_CAP_SCALE) $corner]
}
