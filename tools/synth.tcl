# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the tnr netlist
# ----------------------------------------------------------------------------

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cell Liberty first, since the first file sets the units
foreach lib $env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(SC_LEF)

set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_slang $env(RTL_SOURCES)

# Registers stay one for one with the RTL, so that the four hold copies and
# the lane pipelines are not merged before the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $env(DESIGN_NAME)

# Instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == $env(CLOCK_GATE_CELL)"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# The revision's tie pairs and their nets stay, or the constant is folded
# into the read multiplexer and the unread cell of each pair is dropped
set revision_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"] {
  if {[string match $env(REVISION_CELL_PATTERN) [get_full_name $cell]]} {
    lappend revision_cells $cell
  }
}
if {[llength $revision_cells] != 16} {
  error "[llength $revision_cells] tie cells match $env(REVISION_CELL_PATTERN), wanted 16"
}
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_cells -filter "direction == output"]]
puts "revision cells kept: [llength $revision_cells]"

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort high -goal balanced -stages $env(SYNTH_DIR)/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -noattr $env(SYNTH_DIR)/tnr.v
write_register_record $env(SYNTH_DIR)/registers.txt

report_results
report_cell_usage -flat

# Buffers are removed and rebuilt in the floorplan, so both counts are kept
set cells [get_cells -hierarchical *]
set buffers [get_cells -hierarchical -filter "ref_name =~ $env(BUFFER_CELLS)"]
puts [format "cells %d  buffers %d  cells without buffers %d" \
  [llength $cells] [llength $buffers] [expr {[llength $cells] - [llength $buffers]}]]

report_checks -path_count 20 -group_path_count 5
