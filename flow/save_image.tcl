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
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 1.0 $::env(FLOW_DIR)/images/8_detail_place.png
