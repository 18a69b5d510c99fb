# ----------------------------------------------------------------------------
# check_stall_stage.tcl  One register stage from out_tready to every enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist_walk.tcl]

read_netlist $::env(CHECK_NETLIST)
set block [ord::get_db_block]

set faults {}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Hold copies
# ----------------------------------------------------------------------------

set hold_pattern u_hold_ctrl.hold_*_q*
set hold_copies {}
foreach inst [$block getInsts] {
  if {[string match $hold_pattern [$inst getName]] && [inst_role $inst] eq "sequential"} {
    lappend hold_copies $inst
  }
}
if {[llength $hold_copies] != 4} {
  lappend faults "[llength $hold_copies] registers match $hold_pattern, wanted 4"
}
foreach inst $hold_copies {
  lassign [clock_source [$inst findITerm CLK]] port gate
  if {$port ne "core_clk" || $gate ne ""} {
    lappend faults "[$inst getName] not clocked straight from core_clk"
  }
}

# ----------------------------------------------------------------------------
# Stage from out_tready
# ----------------------------------------------------------------------------

# The skid pops on the same cycle's out_tready, as AXI4-Stream requires, so
# its count, head and spare see the port without a register
set skid_patterns {
  u_out_skid.count_q*
  u_out_skid.head_*
  u_out_skid.spare_*
  u_out_skid.u_head_gate.*
  u_out_skid.u_spare_gate.*
}

set ready_port [$block findBTerm out_tready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} {
  error "no out_tready port"
}
set ready_cone [combinational_loads [list [$ready_port getNet]]]

set loaded [dict create]
set skid_loads 0
foreach iterm [dict get $ready_cone pins] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[lsearch $hold_copies $inst] >= 0 && $pin eq "D"} {
    dict set loaded [$inst getName] 1
  } elseif {[matches [$inst getName] $skid_patterns]} {
    incr skid_loads
  } else {
    lappend faults "out_tready reaches [pin_name $iterm] without a register"
  }
}
foreach bterm [dict get $ready_cone ports] {
  lappend faults "out_tready reaches port [$bterm getName] without a register"
}
foreach inst $hold_copies {
  if {![dict exists $loaded [$inst getName]]} {
    lappend faults "[$inst getName] is not loaded from out_tready in the same cycle"
  }
}

# ----------------------------------------------------------------------------
# Stage from the hold copies
# ----------------------------------------------------------------------------

set kinds {clock_gate sram_B_MEN sram_B_REN register sram_other other scan}
set counts [dict create]
set reached [dict create]
foreach inst $hold_copies {
  set cone [combinational_loads [list [[$inst findITerm Q] getNet]]]
  set row [dict create]
  foreach kind $kinds {
    dict set row $kind 0
  }
  foreach iterm [dict get $cone pins] {
    set kind [load_kind $iterm]
    dict incr row $kind
    dict set reached [pin_name $iterm] $kind
  }
  dict set counts [$inst getName] $row
  foreach bterm [dict get $cone ports] {
    lappend faults "[$inst getName] reaches port [$bterm getName]"
  }
}

# ----------------------------------------------------------------------------
# Enables that must freeze
# ----------------------------------------------------------------------------

# Every pipeline register, SRAM read and table lookup freezes. The current
# store input, the window writers, the settings, APB, the crossing bus and
# the skid keep running.
set frozen_patterns {
  g_fwd_lane*
  g_ltr_lane*
  u_fwd_reader.*
  u_ltr_reader.*
  u_fwd_select.*
  u_ltr_select.*
  u_fwd_fetch.*
  u_ltr_fetch.*
  u_blend.*
  u_block_seq.*
  u_cur_store.u_line_gate.*
  u_cur_store.fwd_line_q*
  u_cur_store.ltr_line_q*
  u_out_skid.u_pack_gate.*
  u_out_skid.packed_pairs*
}

set missing [dict create]
set required [dict create clock_gate 0 sram 0 register 0]
set frozen_registers 0
set pattern_hits [dict create]
foreach pattern $frozen_patterns {
  dict set pattern_hits $pattern 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $frozen_patterns {
    if {[string match $pattern $name]} {
      dict incr pattern_hits $pattern
    }
  }
  switch [inst_role $inst] {
    macro {
      foreach pin {B_MEN B_REN} {
        dict incr required sram
        if {![dict exists $reached $name/$pin]} {
          dict lappend missing sram $name/$pin
        }
      }
    }
    sequential {
      if {[$inst findITerm GCLK] ne "NULL"} {
        if {[matches $name $frozen_patterns]} {
          dict incr required clock_gate
          if {![dict exists $reached $name/GATE]} {
            dict lappend missing clock_gate $name/GATE
          }
        }
        continue
      }

      # A register freezes by its clock gate or by its D input
      lassign [clock_source [$inst findITerm CLK]] port gate
      set frozen [expr {[dict exists $reached $name/D] ||
        ($gate ne "" && [dict exists $reached [$gate getName]/GATE])}]
      if {$frozen} {
        incr frozen_registers
      }
      if {[matches $name $frozen_patterns]} {
        dict incr required register
        if {!$frozen} {
          dict lappend missing register $name
        }
      }
    }
  }
}

set missing_text {
  sram       "SRAM read enables not driven"
  clock_gate "pipeline clock gates not enabled"
  register   "pipeline registers neither gated nor enabled"
}
dict for {pattern hits} $pattern_hits {
  if {$hits == 0} {
    lappend faults "no instance matches $pattern"
  }
}
dict for {kind names} $missing {
  lappend faults "[llength $names] [dict get $missing_text $kind] from a hold copy, such as [lindex $names 0]"
}
if {[dict get $required sram] == 0 || [dict get $required clock_gate] == 0} {
  lappend faults "no SRAM or no pipeline clock gate found"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-36s %s" "out_tready loads" \
  "[dict size $loaded] hold copies, $skid_loads skid pins"]
puts ""
puts [format "%-36s %10s %10s %10s %10s %10s %10s" "Hold copy" clock_gate B_MEN B_REN register other scan]
set totals [dict create]
foreach inst $hold_copies {
  set row [dict get $counts [$inst getName]]
  set other [expr {[dict get $row sram_other] + [dict get $row other]}]
  puts [format "%-36s %10d %10d %10d %10d %10d %10d" [$inst getName] \
    [dict get $row clock_gate] [dict get $row sram_B_MEN] [dict get $row sram_B_REN] \
    [dict get $row register] $other [dict get $row scan]]
}
set union [dict create]
foreach kind $kinds {
  dict set union $kind 0
}
dict for {pin kind} $reached {
  dict incr union $kind
}
puts [format "%-36s %10d %10d %10d %10d %10d %10d" "all copies, distinct pins" \
  [dict get $union clock_gate] [dict get $union sram_B_MEN] [dict get $union sram_B_REN] \
  [dict get $union register] [expr {[dict get $union sram_other] + [dict get $union other]}] \
  [dict get $union scan]]
puts ""
puts [format "%-36s %d clock gates, %d SRAM enables, %d registers" "must freeze" \
  [dict get $required clock_gate] [dict get $required sram] [dict get $required register]]
puts [format "%-36s %d" "registers frozen" $frozen_registers]

foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults] > 20} {
  puts "fault: [expr {[llength $faults] - 20}] more"
}

if {[llength $faults] > 0} {
  puts "stall stage check: FAIL, [llength $faults] faults"
  exit 1
}
puts "stall stage check: PASS, out_tready to every enable through one register stage"
exit 0
