# ----------------------------------------------------------------------------
# write_sdc.tcl  Plain SDC of one mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl
source flow/views_common.tcl

set mode   $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)

# The port budgets name the register nearest the mean clock arrival, so the
# constraints are read once the clock nets are extracted
load_corner slow
read_extracted_parasitics $work_dir/${design}_extracted_$mode slow
read_constraints constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 6 $work_dir/${design}_$mode.raw.sdc

# Another tool must read the file alone
set in [open $work_dir/${design}_$mode.raw.sdc r]
set text [read $in]
close $in
if {[regexp -line {^\s*source\s.*$} $text line]} {
  error "the written constraints of mode $mode source a file: $line"
}
foreach word [list $::env(SIGNOFF_SDC_DIR) [pwd] at_mean_arrival] {
  if {[string first $word $text] >= 0} {
    error "the written constraints of mode $mode still hold '$word'"
  }
}

write_with_header $work_dir/${design}_$mode.raw.sdc $views_dir/${design}_$mode.sdc \
  [view_header ${design}_$mode.sdc "Constraints of $design in mode $mode"]
