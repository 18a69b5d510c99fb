# ----------------------------------------------------------------------------
# write_timing_model.tcl  Liberty model and SPEF at one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl
source flow/views_common.tcl

set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)

load_corner $corner

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_extracted_parasitics $work_dir/${design}_extracted_$corner $corner
write_with_header $work_dir/${design}_extracted_${corner}_$corner.spef $views_dir/${design}_$corner.spef \
  [view_header ${design}_$corner.spef "Parasitics of $design at the $corner corner" //]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model counts the clock port's driving cell into every arc, so it is
# written from a copy of the mode func constraints without set_driving_cell
read_constraints $::env(VIEWS_WORK)/sdc/tnr_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/${design}_$corner.raw.lib

# The written model has no leakage, and its area is that of the cells and
# fill. The chip pays for the whole die, so the area becomes the die's.
tee -quiet -variable power_text {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power_text -> leakage_watts]} {
  error "no total leakage in report_power:\n$power_text"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set in [open $work_dir/${design}_$corner.raw.lib r]
set model [read $in]
close $in
if {![regexp {leakage_power_unit : 1pW;} $model]} {
  error "the model's leakage unit is not 1pW"
}
if {[regsub {\n(\s*)area : [0-9.]+;\n} $model \
       [format "\n\\1area : %.3f;\n\\1cell_leakage_power : %.3f;\n" $die_area [expr {$leakage_watts * 1e12}]] \
       model] != 1} {
  error "no cell area in the model"
}
set out [open $work_dir/${design}_$corner.lib w]
puts -nonewline $out $model
close $out

# The reset pins' arcs are set from flat timing before the model becomes a view
set lib_names [lmap lib $::env([string toupper $corner]_LIB_FILES) { file rootname [file tail $lib] }]
write_with_header $work_dir/${design}_$corner.lib $work_dir/${design}_$corner.written.lib \
  [view_header ${design}_$corner.lib "Timing model of $design, mode func, [join $lib_names {, }]" /*]

puts [format "views %s: leakage %.3f uW, area %.0f um2, %d s" $corner [expr {$leakage_watts * 1e6}] \
  $die_area [expr {[clock seconds] - $stage_start}]]
