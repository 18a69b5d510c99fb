# ----------------------------------------------------------------------------
# common.tcl  Views, constraints and stage files
# ----------------------------------------------------------------------------

set flow_dir    $::env(FLOW_DIR)

source $::env(ROUTER_STEPS_TCL)
set stage_start [clock seconds]

# Placement times the slow corner alone. From the clock tree on, both
# corners are loaded, so that repair sees hold at the fast one.
proc load_views {{corners slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $::env(SLOW_LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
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

# Spare flops have their clock pins tied low, so they are the one kind of
# unclocked register that may stand
proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose}
  set spare_pins 0
  foreach block [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $setup_log] {
    set lines [split $block \n]
    set gap [lindex $lines 0]
    if {![regexp {unclocked register/latch pins} $gap]} {
      error "check_setup finds gaps in the constraints: $gap"
    }
    foreach pin [lrange $lines 1 end] {
      set pin [string trim $pin]
      if {![string match "$::env(SPARE_PREFIX)*/CLK" $pin]} {
        error "check_setup finds gaps in the constraints: $gap, such as $pin"
      }
      incr spare_pins
    }
  }
  if {$spare_pins > 0} {
    puts "check_setup: $spare_pins unclocked pins, all on spare flops"
  }
}

# A stage behind the tree sets clock_tree_built before it loads, so that
# the port delays count from the tree's mean arrival
proc load_stage {name {corners slow}} {
  load_views $corners
  read_db $::flow_dir/$name.odb
  read_constraints $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_wire_values
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # From the tree on, estimates follow the extraction rules. With the
  # per-layer values alone, fast-corner hold on global routes read up to
  # 40 ps away from the extracted figure, and hold repair stopped short.
  if {[llength $corners] > 1} {
    estimate_from_extraction_rules $::env(EXTRACTION_RULES)
  }
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  write_verilog $::flow_dir/$name.v
  puts [format "stage %s: %d s" $name [expr {[clock seconds] - $::stage_start}]]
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

# Copy of a SPEF file whose capacitance unit is scaled
proc scale_spef_capacitance {source target scale} {
  set in [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    error "no *C_UNIT line in the header of $source"
  }
  fcopy $in $out
  close $in
  close $out
}

# Sign-off extracts the layout once and scales the capacitance for its slow
# and fast corners. Timing after routing does the same, one SPEF a corner.
proc read_extracted_parasitics {prefix corners} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $prefix.spef
  foreach corner $corners {
    set scale [dict get $::env(EXTRACTION_CAP_SCALE) $corner]
    scale_spef_capacitance $prefix.spef ${prefix}_$corner.spef $scale
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${prefix}_$corner.spef
    } else {
      read_spef ${prefix}_$corner.spef
    }
  }
}

proc read_corner_parasitics {prefix corners} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${prefix}_$corner.spef
    } else {
      read_spef ${prefix}_$corner.spef
    }
  }
}

# Resistance of each cut layer in the technology LEF
proc lef_cut_resistances {} {
  set file [open $::env(TECH_LEF)]
  regsub -all -line {#.*$} [read $file] {} text
  close $file
  set values {}
  foreach {block name body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\M} $text] {
    if {[regexp {\mTYPE\s+CUT\s*;} $body] && [regexp {\mRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      lappend values $name $ohms
    }
  }
  if {[llength $values] == 0} {
    error "no cut layer with a resistance in $::env(TECH_LEF)"
  }
  return $values
}

# The platform's wire values give each via a tenth of the technology LEF's
# resistance, while sign-off extracts with the LEF's. Estimates and
# extraction take the LEF's values here too.
proc read_wire_values {} {
  source $::env(SET_RC_TCL)
  set tech [ord::get_db_tech]
  foreach {layer ohms} [lef_cut_resistances] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    set stored [[$tech findLayer $layer] getResistance]
    if {abs($stored - $ohms) > 1e-6 * $ohms} {
      error "via $layer holds $stored ohms after set_layer_rc, not the LEF's $ohms"
    }
  }
}
