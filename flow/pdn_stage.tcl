# ----------------------------------------------------------------------------
# pdn_stage.tcl  Power grid and its supply checks
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 4_scan

source $::env(PDN_TCL)
pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

# A supply pin without a net escapes the grid check, so each is looked up
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins are not connected: [join [lrange $open_pins 0 9] {, }]"
}

check_power_grid -net VDD -error_file $::flow_dir/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $::flow_dir/reports/grid_vss.rpt

save_stage 5_pdn
