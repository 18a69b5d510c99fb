# ----------------------------------------------------------------------------
# finish.tcl  Changed layout refilled and written out
# ----------------------------------------------------------------------------

source $::env(ROUTER_STEPS_TCL)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)

set block [ord::get_db_block]

# The DEF holds no dont_touch, so spares and revision pairs get it again, as
# in the base database
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(SPARE_PREFIX)* $name] || [string match $::env(REVISION_CELL_PATTERN) $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
  if {[string match $::env(REVISION_CELL_PATTERN) $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "dont_touch cells: $kept"

# ----------------------------------------------------------------------------
# Fill of the changed layers
# ----------------------------------------------------------------------------

# Fill is redone on the branch layers alone. The layers above keep the fill
# of the base, shape for shape.
set removed 0
foreach fill [$block getFills] {
  if {[lsearch -exact $::env(ECO_FILL_LAYERS) [[$fill getTechLayer] getName]] >= 0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill removed on $::env(ECO_FILL_LAYERS): $removed shapes"

set ::env(FILL_SRAM_LAYERS) $::env(ECO_FILL_LAYERS)
source flow/metal_fill.tcl

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(ECO_DIR)/antenna.rpt]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir
write_db      $final_dir/$::env(DESIGN_NAME).odb
write_def     $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_layout_gds $::env(GDS_TECH) $::env(GDS_FILES) \
  {^RM_IHPSG13_2P_BITKIT_16x2_.*$} \
  $final_dir/$::env(DESIGN_NAME).gds
