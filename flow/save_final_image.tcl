# ----------------------------------------------------------------------------
# save_final_image.tcl  Picture of the routed layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def

# Display controls take effect only with the GUI, which writes no image when
# offscreen, so the picture shows every layer
save_image -width $::env(IMAGE_WIDTH) $::env(FINAL_DIR)/$::env(DESIGN_NAME).png
