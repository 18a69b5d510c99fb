# ----------------------------------------------------------------------------
# model_wrapper.tcl  Timing model under the block's port budgets
# ----------------------------------------------------------------------------

set reset_pins {core_rst_n apb_rst_n}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# {clock {pin early late}}: the register whose clock arrival each clock's
# port budgets count from
proc reference_arrivals {} {
  set references [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
      error "no reference register for $name"
    }
    set pin [lindex $words 3]
    dict set references $name [list [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $references
}

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# {{pin clock} {setup hold}} of each reset pin against each clock that
# captures it, with INF where no path is timed
proc reset_slacks {clocks} {
  set slacks [dict create]
  foreach pin $::reset_pins {
    foreach clock $clocks {
      set worst {INF INF}
      foreach index {0 1} delay {max min} {
        set paths [find_timing_paths -from [get_ports $pin] -to [get_clocks $clock] \
                     -path_delay $delay -group_path_count 1]
        foreach path $paths {
          set slack [get_property $path slack]
          set known [lindex $worst $index]
          if {$known eq "INF" || $slack < $known} {
            lset worst $index $slack
          }
        }
      }
      if {$worst ne {INF INF}} {
        dict set slacks [list $pin $clock] $worst
      }
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# Links the model under a top level that has the ports of the netlist view
proc link_model_wrapper {corner model wrapper} {
  set design $::env(DESIGN_NAME)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $model

  set ports {}
  set declarations {}
  set in [open $::views_dir/$design.v r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations " $direction $range$name;"
    } elseif {[llength $declarations] > 0} {
      break
    }
  }
  close $in
  if {[llength $ports] == 0} {
    error "no port declarations in $::views_dir/$design.v"
  }

  set out [open $wrapper w]
  puts $out "module ${design}_model_check ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out " $design u_$design ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${design}_model_check
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets count from the reference register's clock arrival, which the
# model has no pin for. The helper's procs are replaced once the constraints
# have sourced them, so that the port delays refer to virtual clocks that
# carry the flat design's reference arrival, and the virtual clocks take the
# real clocks' uncertainty.
namespace eval wrapper {
  variable references {}
  variable uncertainties {}
  variable helper_replaced 0
}

proc wrapper::port_clock {clock} {
  variable references
  set name ${clock}_ports
  if {[llength [get_clocks -quiet $name]] == 0} {
    create_clock -name $name -period [get_property [get_clocks $clock] period]
    lassign [dict get $references $clock] early late
    set_clock_latency -min $early [get_clocks $name]
    set_clock_latency -max $late  [get_clocks $name]
  }
  return [list -clock $name]
}

proc wrapper::replace_helper {command code result op} {
  variable helper_replaced
  if {[file normalize [lindex $command end]] eq [file normalize $::env(SIGNOFF_SDC_DIR)/sdc.tcl]} {
    proc ::at_mean_arrival {clock} { wrapper::port_clock $clock }
    incr helper_replaced
  }
}

proc wrapper::record_uncertainty {command code result op} {
  variable uncertainties
  lappend uncertainties [lrange $command 1 end]
}

# references: {clock {early late}}
proc read_wrapper_constraints {references} {
  set wrapper::references $references
  set wrapper::uncertainties {}
  set wrapper::helper_replaced 0

  trace add execution source leave wrapper::replace_helper
  trace add execution set_clock_uncertainty leave wrapper::record_uncertainty
  read_sdc $::env(FUNC_SDC_FILE)
  trace remove execution source leave wrapper::replace_helper
  trace remove execution set_clock_uncertainty leave wrapper::record_uncertainty
  if {$wrapper::helper_replaced == 0} {
    error "the constraints sourced no helper from $::env(SIGNOFF_SDC_DIR)"
  }

  set_propagated_clock [lmap clock [dict keys $references] { get_clocks $clock }]
  foreach arguments $wrapper::uncertainties {
    foreach clock [get_clocks [lindex $arguments end]] {
      set_clock_uncertainty {*}[lrange $arguments 0 end-1] [get_clocks [get_name $clock]_ports]
    }
  }
}
