# ----------------------------------------------------------------------------
# route_branches.tcl  New connections routed around held wiring
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# Branches stay on Metal1 to Metal3, so that Via3 and the layers above keep
# the masks of the base
set_routing_layers -signal Metal2-Metal3
global_route -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -output_drc $::env(ECO_WORK_DIR)/branches_drc.rpt -verbose 1

write_def $::env(ECO_SCRATCH_ROUTED)
