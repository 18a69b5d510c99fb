# ----------------------------------------------------------------------------
# em_power.tcl  Block power at one corner, and the nets' loads
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "em_power: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

set corner    [setting EM_CORNER]
set libraries [setting EM_LIBS]
set lefs      [setting EM_LEFS]
set layout    [setting EM_DEF]
set spef      [setting EM_SPEF]
set ports     [setting EM_PORTS_SDC]
set activity  [setting EM_ACTIVITY]
set power_out [setting EM_POWER_OUT]
set nets_out  ""
if {[info exists ::env(EM_NETS_OUT)]} {
  set nets_out [string trim $::env(EM_NETS_OUT)]
}

foreach file [list {*}$libraries {*}$lefs $layout $spef $ports $activity] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no input file at '$file'"
  }
}

# ----------------------------------------------------------------------------
# Design and annotation
# ----------------------------------------------------------------------------

# The layout is read from DEF and LEF, as sign-off builds its database
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $layout

# Names in the SPEF are read with the design's own divider
if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
  fail "$spef divides its names by other than /"
}
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# The activity file fills an array and sets the pins from it with a command
# that the router lacks. The array lines alone are read here, and the same
# values go on the same pins and ports by set_power_activity, which counts
# density per nanosecond where the file counts per second.
namespace eval ::so {}
set stream [open $activity]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string match {set "::so::activity(*} $line]} {
    if {[catch {eval $line} message]} {
      fail "$activity:$number: unread activity line: $message"
    }
  }
}
close $stream
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  fail "no activity lines in $activity"
}

set applied 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
      incr applied
    }
  }
}
puts "em_power: activity set on $applied pins and ports"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# A pin whose activity is not the annotated one would be guessed by the
# timer, and the two corners would no longer see the same workload
set pins 0
set unannotated 0
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    incr physical
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "em_power: no annotated activity on [get_full_name $pin]"
      }
    }
  }
}
if {$pins == 0} {
  fail "no pins found"
}

lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {!([string is double -strict $total] && $total > 0)} {
  fail "design power '$total' is no positive figure"
}

set stream [open $power_out w]
puts $stream "corner $corner"
puts $stream "internal_w $internal"
puts $stream "switching_w $switching"
puts $stream "leakage_w $leakage"
puts $stream "total_w $total"
puts $stream "pins $pins"
puts $stream "unannotated $unannotated"
puts $stream "no_liberty $physical"
close $stream
puts [format "em_power: %s total %.6e W over %d pins, %d without annotation, %d cells without Liberty" \
        $corner $total $pins $unannotated $physical]

if {$nets_out eq ""} {
  exit 0
}

# ----------------------------------------------------------------------------
# Clock networks and net loads
# ----------------------------------------------------------------------------

set sdc [setting EM_SDC]
set clock_names [setting EM_CLOCKS]
with_output_to_variable sdc_log { read_sdc $sdc }
set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {[llength $unmatched] > 0} {
  fail "constraints in $sdc match nothing:\n[join $unmatched \n]"
}

set clock_of [dict create]
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "no clock $name in $sdc"
  }
  set found [sta::find_clk_nets $clock]
  if {[llength $found] == 0} {
    fail "no nets in the clock network of $name"
  }
  foreach net $found {
    dict lappend clock_of [string map {\\ {}} [$net getName]] $name
  }
  puts "em_power: [llength $found] nets in the clock network of $name"
}

# Driver pins are named as in the activity file
set stream [open $nets_out w]
puts $stream "net\tclocks\tdrivers\tpin_cap_f"
set count 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [string map {\\ {} / .} [get_full_name $pin]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend drivers [string map {\\ {}} [get_full_name $port]]
  }
  set clocks "-"
  if {[dict exists $clock_of $name]} {
    set clocks [join [lsort -unique [dict get $clock_of $name]] ,]
  }
  set pin_cap [sta::Net_pin_capacitance $net [sta::cmd_scene] max]
  puts $stream "$name\t$clocks\t[join $drivers ,]\t$pin_cap"
  incr count
}
close $stream
puts "em_power: $count nets written"
