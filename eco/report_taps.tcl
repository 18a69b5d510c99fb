# ----------------------------------------------------------------------------
# report_taps.tcl  Taps and shift hold of the changed layout
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source scripts/netlist_walk.tcl
source flow/common.tcl

set corner $::env(TAPS_CORNER)
set mode   $::env(TAPS_MODE)
set report [open $::env(TAPS_REPORT) w]

read_views $::env([string toupper $corner]_LIB_FILES)
read_def $::env(TAPS_DEF)
read_constraints constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
read_wire_values
read_extracted_parasitics [file rootname $::env(TAPS_SPEF)] $corner

set block [ord::get_db_block]
puts $report "Taps of the change, mode $mode, corner $corner, flow extraction"
puts $report ""

# ----------------------------------------------------------------------------
# Nets that gained a pin
# ----------------------------------------------------------------------------

# Worst transition over each net's load pins, with the limit of its kind
set limits {clock 0.21 data 1.4}
if {[info exists ::env(TAPS_LIMITS)] && $::env(TAPS_LIMITS) ne ""} {
  set limits $::env(TAPS_LIMITS)
}
set worst_over 0
puts $report [format "%-28s %-6s %6s %10s %8s" Net Kind Loads "Slew (ns)" Limit]
set connections [open $::env(TAPS_CONNECTIONS)]
while {[gets $connections line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the changed layout"
  }
  set kind data
  set slew 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins [$iterm getName]]
    if {[get_property $pin is_clock] || [[$iterm getMTerm] getName] eq "CLK"} {
      set kind clock
    }
    foreach rise_fall {rise fall} {
      set value [get_property $pin slew_max_$rise_fall]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  set limit [dict get $limits $kind]
  if {$slew > $limit} {
    incr worst_over
  }
  puts $report [format "%-28s %-6s %6d %10.3f %8.2f" $name $kind $loads $slew $limit]
}
close $connections
puts $report ""
puts $report "Nets over their limit: $worst_over"

# ----------------------------------------------------------------------------
# Flag
# ----------------------------------------------------------------------------

set flag $::env(TAPS_FLAG)
puts $report ""
foreach pin {CLK RESET_B SCE SCD D} {
  set slew [get_property [get_pins $flag/$pin] slew_max_rise]
  puts $report [format "%-24s slew %.3f ns" $flag/$pin $slew]
}
foreach {from to} [list "" $flag/SCD $flag/Q ""] {
  if {$from eq ""} {
    set paths [find_timing_paths -path_delay min -to [get_pins $to] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -from [get_pins $flag/CLK] -group_path_count 1]
  }
  foreach path $paths {
    puts $report [format "hold %-40s to %-40s slack %.3f ns" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
foreach path [find_timing_paths -path_delay max -through [get_pins $flag/Q] -group_path_count 1] {
  puts $report [format "setup through %s/Q to %-40s slack %.3f ns" $flag \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $report
puts "report_taps: written $::env(TAPS_REPORT), $worst_over nets over their limit"
if {$worst_over > 0} {
  exit 1
}
