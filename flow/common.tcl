# ----------------------------------------------------------------------------
# common.tcl  Views, constraints and stage files
# ----------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)

proc load_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# A constraint that matches nothing, or a path that nothing constrains,
# stops the flow here rather than at sign-off.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose}
  if {[regexp -line {^Warning:.*$} $setup_log gap]} {
    error "check_setup finds gaps in the constraints: $gap"
  }
}

proc load_stage {name} {
  load_views
  read_db $::flow_dir/$name.odb
  read_constraints $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no library has the site $name"
}
