# ----------------------------------------------------------------------------
# save_image.tcl  Picture of the placed layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/8_detail_place.def

file mkdir $::env(FLOW_DIR)/images
# Display controls take effect only with the GUI, which writes no image when
# offscreen, so the picture shows every layer
save_image -resolution 1.0 $::env(FLOW_DIR)/images/8_detail_place.png
