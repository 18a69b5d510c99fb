# ----------------------------------------------------------------------------
# save_final_image.tcl  Picture of the routed layout without fill
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def

# Metal fill
# The fill covers most of every layer and hides the placement and the
# wires, so its shapes are dropped from the picture. Filler cells stay.
set block [ord::get_db_block]
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}
if {$fill_count == 0} {
  error "no metal fill in $::env(FINAL_DIR)/$::env(DESIGN_NAME).def"
}
puts "picture: $fill_count fill shapes left out"

# Display controls take effect only with the GUI, which writes no image when
# offscreen, so the picture shows every layer
save_image -width $::env(IMAGE_WIDTH) $::env(FINAL_DIR)/$::env(DESIGN_NAME).png
