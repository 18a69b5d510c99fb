# ----------------------------------------------------------------------------
# write_views.tcl  Abstract LEF and netlists of the hand-off
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl
source flow/lef_antenna.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $final_odb

set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer up to TopMetal1 is blocked over the whole die, and TopMetal2
# stays free for the chip's grid. The abstract states no antenna area for an
# input that drives nothing, so each missing area is added from the database.
write_abstract_lef -bloat_occupied_layers $work_dir/$design.raw.lef
complete_lef_antenna $work_dir/$design.raw.lef $work_dir/$design.antenna.lef [ord::get_db_block]
write_with_header $work_dir/$design.antenna.lef $views_dir/$design.lef \
  [view_header $design.lef "Abstract of the $design block"]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog $work_dir/$design.raw.v
write_with_header $work_dir/$design.raw.v $views_dir/$design.v \
  [view_header $design.v "Netlist of $design with scan chains and every cell" //]

# Fill and decap cells have no signal pin. The antenna diodes stay, because
# they load their nets and the SPEF names their pins.
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $work_dir/${design}_logic.raw.v
write_with_header $work_dir/${design}_logic.raw.v $views_dir/${design}_logic.v \
  [view_header ${design}_logic.v "Netlist of $design without fill and decap cells" //]
