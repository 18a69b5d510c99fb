# ----------------------------------------------------------------------------
# netlist_walk.tcl  Cones and repeater chains of a linked design
# ----------------------------------------------------------------------------

proc read_views {libraries} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
}

proc read_netlist {path} {
  if {![file readable $path]} {
    error "no netlist at $path"
  }
  read_views $::env(SLOW_LIB_FILES)
  read_verilog $path
  link_design $::env(DESIGN_NAME)
}

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

# Liberty functions decide every role, because a DEF alone leaves the
# masters' sequential flags unset. An output without a function of the
# inputs alone, such as a flop's IQ, marks a register or a clock gate.
proc cell_role {master} {
  set name [$master getName]
  if {[info exists ::cell_roles($name)]} {
    return $::cell_roles($name)
  }

  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }

  if {[$master isBlock]} {
    set role macro
  } elseif {[llength $outputs] == 0} {
    set role physical
  } else {
    set functions {}
    foreach output $outputs {
      set lib_pin [get_lib_pins -quiet "$name/$output"]
      if {$lib_pin eq ""} {
        error "no Liberty view of $name/$output"
      }
      lappend functions [string map {( "" ) "" " " ""} [$lib_pin function]]
    }
    set role logic
    foreach function $functions {
      if {$function eq ""} {
        set role sequential
      }
      foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$pin ni $inputs} {
          set role sequential
        }
      }
    }
    set function [lindex $functions 0]
    if {$role eq "logic" && [llength $outputs] == 1} {
      if {$function eq "1"} {
        set role tie_high
      } elseif {$function eq "0"} {
        set role tie_low
      } elseif {[llength $inputs] == 1 && $function eq [lindex $inputs 0]} {
        set role buffer
      } elseif {[llength $inputs] == 1 && $function eq "![lindex $inputs 0]"} {
        set role inverter
      }
    }
  }
  set ::cell_roles($name) $role
  return $role
}

proc inst_role {inst} {
  return [cell_role [$inst getMaster]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# ----------------------------------------------------------------------------
# Combinational cones
# ----------------------------------------------------------------------------

# Inputs of registers and macros, and output ports, that the nets reach
# through combinational cells alone. Returns a dict of pins, ports and nets.
proc combinational_loads {nets} {
  set pins {}
  set ports {}
  set visited [dict create]
  set queue $nets
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [inst_role $inst] {
        sequential -
        macro {
          lappend pins $iterm
        }
        logic -
        buffer -
        inverter {
          foreach output [output_iterms $inst] {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict create pins $pins ports $ports nets [dict values $visited]]
}

# Kind of a register or macro input that a cone reaches
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[inst_role $inst] eq "macro"} {
    return [expr {$pin in {B_MEN B_REN} ? "sram_$pin" : "sram_other"}]
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [expr {$pin eq "GATE" ? "clock_gate" : "other"}]
  }
  switch $pin {
    D       { return register }
    SCD     { return scan }
    default { return other }
  }
}

# ----------------------------------------------------------------------------
# Repeater chains
# ----------------------------------------------------------------------------

# Loads of a net through buffers and inverters. Each entry is the load pin
# or port and the number of inverters on its way.
proc repeater_loads {net {inversions 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set role [inst_role $inst]
    if {$role eq "buffer" || $role eq "inverter"} {
      set step [expr {$role eq "inverter" ? 1 : 0}]
      foreach output [output_iterms $inst] {
        lappend loads {*}[repeater_loads [$output getNet] [expr {$inversions + $step}]]
      }
    } elseif {$role ne "physical"} {
      lappend loads [list pin $iterm $inversions]
    }
  }
  return $loads
}

# Source of a net back through buffers and inverters: the input port, the
# tie cell or the output pin of any other cell, with the inverters passed
proc repeater_source {net {inversions 0}} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set role [inst_role $inst]
    if {$role eq "tie_high" || $role eq "tie_low"} {
      return [list $role $driver $inversions]
    }
    if {$role ne "buffer" && $role ne "inverter"} {
      return [list pin $driver $inversions]
    }
    if {$role eq "inverter"} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
  }
  error "repeater chain of [$net getName] longer than 256 cells"
}

# Clock of a register pin: the port and the clock gate on the way, if any
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list none ""]
  }
  lassign [repeater_source $net] kind object inversions
  if {$inversions % 2 != 0} {
    return [list inverted ""]
  }
  if {$kind eq "port"} {
    return [list [$object getName] ""]
  }
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "GCLK"} {
    set gate [$object getInst]
    lassign [clock_source [$gate findITerm CLK]] port
    return [list $port $gate]
  }
  return [list none ""]
}
