# ----------------------------------------------------------------------------
# final.tcl  Final DEF, netlist and GDS
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

load_stage 12_eco

source flow/metal_fill.tcl

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# The files are written before any extraction, which drops the router's
# patches
write_db      $final_dir/$::env(DESIGN_NAME).odb
write_def     $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
# The SRAM's GDS holds four empty edge and corner cells of its bit array
write_layout_gds $::env(GDS_TECH) $::env(GDS_FILES) \
  {^RM_IHPSG13_2P_BITKIT_16x2_.*$} \
  $final_dir/$::env(DESIGN_NAME).gds
