# ----------------------------------------------------------------------------
# tree_power.tcl  Clock tree power of a tree-stage layout
# ----------------------------------------------------------------------------

source flow/common.tcl

proc fail {message} {
  puts stderr "tree_power: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

set stage          [setting TREE_POWER_ODB]
set run            [setting TREE_POWER_RUN]
set report         [setting TREE_POWER_REPORT]
set summary        [setting TREE_POWER_SUMMARY]
set cell_table     [setting TREE_POWER_CELLS]
set routed         [setting TREE_POWER_ROUTED]
set threads        [setting TREE_POWER_THREADS]
set tree_pins_mode [setting TREE_POWER_TREE_PINS]

if {$report eq "" || $summary eq "" || $cell_table eq ""} {
  fail "no report, summary or cell table named"
}
if {![string is integer -strict $threads] || $threads < 1} {
  fail "thread count '$threads' is no positive integer"
}
if {![file readable $stage]} {
  fail "no database at '$stage'"
}
if {![file isdirectory $run]} {
  fail "no sign-off run folder at '$run'"
}
set activity_file $run/activity/activity.tcl
set power_script  $run/power/power.tcl
set port_file     $run/power/ports.sdc
if {![file readable $activity_file]} {
  fail "no activity file at '$activity_file'"
}
if {![file readable $power_script]} {
  fail "no power check script at '$power_script'"
}
if {![file readable $port_file]} {
  fail "no port constraints of the power check at '$port_file'"
}
if {$tree_pins_mode ni {propagate apply}} {
  fail "tree pin mode '$tree_pins_mode' is neither propagate nor apply"
}
if {$routed ne "" && ![file readable $routed]} {
  fail "no routed power table at '$routed'"
}

set sections {}
set figures {}

proc add_section {title header rows} {
  if {[llength $rows] == 0} {
    fail "empty section $title"
  }
  lappend ::sections [list $title $header $rows]
}

proc figure {key value} {
  lappend ::figures [list $key $value]
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# ----------------------------------------------------------------------------
# Liberty of the power check
# ----------------------------------------------------------------------------

set stream [open $power_script r]
set text [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> words] || [llength $words] == 0} {
  fail "$power_script names no Liberty files"
}
set libraries $words
foreach lib $libraries {
  if {![file readable $lib]} {
    fail "no Liberty file at '$lib', which $power_script names"
  }
}
set corner ""
foreach lib $libraries {
  regexp {^sg13g2_stdcell_(\S+)\.lib$} [file tail $lib] -> corner
}
if {$corner eq ""} {
  fail "$power_script names no standard-cell Liberty"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Lines of the form set "::so::activity(NAME)" {DENSITY DUTY}, with the
# density in transitions per second, and then the code that sets them
array set activity {}
set stream [open $activity_file r]
set number 0
set trailer 0
while {[gets $stream line] >= 0} {
  incr number
  if {$trailer == 0 && [string match "set *" $line]} {
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      fail "$activity_file line $number: unread activity line '[string range $line 0 79]'"
    }
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "$activity_file line $number: unread activity values '[string range $line 0 79]'"
    }
    if {$density < 0 || $duty < 0 || $duty > 1} {
      fail "$activity_file line $number: activity out of range '[string range $line 0 79]'"
    }
    regsub -all {\\(.)} $name {\1} name
    set activity($name) [list $density $duty]
  } elseif {$trailer == 0} {
    set trailer $number
  } elseif {[string match "set *" $line]} {
    fail "$activity_file line $number: activity line after the setting code at line $trailer"
  }
}
close $stream
if {[array size activity] == 0} {
  fail "$activity_file holds no activity lines"
}
if {$trailer == 0} {
  fail "$activity_file ends before its setting code, so it is cut short"
}

# Instances of the routed layout, from the pins that the activity names
array set routed_insts {}
foreach name [array names activity] {
  set dot [string last . $name]
  if {$dot > 0} {
    set routed_insts([string range $name 0 [expr {$dot - 1}]]) 1
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set_thread_count $threads
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

# The roles and the tree walk are those of the layout count, so that the
# cells counted here are the ones counted in the routed layout
array set roles {}
proc master_role {master} {
  set name [$master getName]
  if {[info exists ::roles($name)]} {
    return $::roles($name)
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set role block
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} ||
            [regexp {_(decap|fill|tap)[a-z]*_[0-9]+$} $name]} {
    set role physical
  } elseif {[$master getType] eq "CORE_ANTENNACELL" || [string match *antenna* $name]} {
    set role antenna
  } elseif {[llength $lib_cell] == 0} {
    set role physical
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set role gate
  } elseif {[get_property $lib_cell is_sequential]} {
    set role register
  } elseif {[[lindex $lib_cell 0] is_buffer]} {
    set role buffer
  } elseif {[[lindex $lib_cell 0] is_inverter]} {
    set role inverter
  } else {
    set role logic
  }
  set ::roles($name) $role
  return $role
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# {root cells gates} of a clock net: the clock port, the buffers and
# inverters from the port down, and the clock gates passed
array set clock_paths {}
proc clock_path {net} {
  set key [$net getName]
  if {[info exists ::clock_paths($key)]} {
    return $::clock_paths($key)
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set path [list [$driver getName] {} {}]
  } elseif {$kind eq "inst"} {
    set inst [$driver getInst]
    set role [master_role [$inst getMaster]]
    if {$role ni {buffer inverter gate}} {
      fail "clock net $key is driven by [$inst getName] ([[$inst getMaster] getName]), no tree cell"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$role ne "gate" || [[$iterm getMTerm] getName] eq "CLK"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      fail "tree cell [$inst getName] has no clock input"
    }
    lassign [clock_path [$input getNet]] root cells gates
    if {$role eq "gate"} {
      lappend gates [$inst getName]
    } else {
      lappend cells [$inst getName]
    }
    set path [list $root $cells $gates]
  } else {
    fail "clock net $key has no driver"
  }
  set ::clock_paths($key) $path
  return $path
}

# Register clock pins and SRAM clock pins, and the tree cells above them
set sink_count 0
set register_clock_pins {}
set gate_insts {}
foreach inst [$block getInsts] {
  set role [master_role [$inst getMaster]]
  if {$role eq "register"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        clock_path [$iterm getNet]
        lappend register_clock_pins $iterm
        incr sink_count
      }
    }
  } elseif {$role eq "block"} {
    foreach name $::env(SRAM_CLOCK_PINS) {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "SRAM clock pin [$inst getName]/$name is not connected"
      }
      clock_path [$iterm getNet]
      incr sink_count
    }
  } elseif {$role eq "gate"} {
    lappend gate_insts $inst
  }
}
if {$sink_count == 0} {
  fail "no register clock pin in $stage"
}

# A cell below a clock gate switches at the gate's rate, so the classes
# part the cells above the gates from those below them
set tree_class [dict create]
foreach {key path} [array get clock_paths] {
  lassign $path root cells gates
  foreach name [concat $cells $gates] {
    dict set tree_class $name ""
  }
}
if {[dict size $tree_class] == 0} {
  fail "no clock tree in $stage: no buffer, inverter or gate on a clock path"
}
set class_names {ungated_buffer ungated_inverter clock_gate gated_buffer gated_inverter}
foreach name [dict keys $tree_class] {
  set inst [$block findInst $name]
  set role [master_role [$inst getMaster]]
  if {$role eq "gate"} {
    dict set tree_class $name clock_gate
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "tree cell $name has no input A"
  }
  set gates [lindex [clock_path [$input getNet]] 2]
  dict set tree_class $name [expr {[llength $gates] > 0 ? "gated" : "ungated"}]_$role
}

# ----------------------------------------------------------------------------
# Parasitics and port constraints
# ----------------------------------------------------------------------------

# The wire values of the tree stage, and the port loads and drives of the
# power check. Sign-off's power check defines no clock, so no pin takes the
# full clock rate that a clock would give it.
read_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_from_extraction_rules $::env(EXTRACTION_RULES)
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_constraints $port_file
if {[llength [all_clocks]] > 0} {
  fail "$port_file defines clocks"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity on the tree stage
# ----------------------------------------------------------------------------

proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# A tree builder names its cells by level and count, so a name in another
# tree may stand for another cell. Unless told to apply them, the pins of the
# tree's buffers and inverters take their activity from the ports and the
# gate outputs above them.
array set held_back {}
if {$tree_pins_mode eq "propagate"} {
  dict for {name class} $tree_class {
    if {$class ne "clock_gate"} {
      set held_back([string map {\\ {}} $name]) 1
    }
  }
}

# One setting for each pair of values, in transitions per nanosecond
set by_value [dict create]
set port_values [dict create]
array set applied {}
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists held_back([string range $name 0 [expr {[string last . $name] - 1}]])]} {
    continue
  }
  if {[info exists activity($name)]} {
    dict lappend by_value $activity($name) $pin
    set applied($name) 1
  }
}
foreach port [all_inputs] {
  set name [activity_name $port]
  if {[info exists activity($name)]} {
    dict lappend port_values $activity($name) $port
    set applied($name) 1
  }
}
if {[array size applied] == 0} {
  fail "no pin of $stage is named in $activity_file"
}
dict for {value pins} $by_value {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
dict for {value ports} $port_values {
  lassign $value density duty
  set_power_activity -input_ports $ports -density [expr {$density * 1e-9}] -duty $duty
}
set applied_pins 0
dict for {value pins} $by_value {
  incr applied_pins [llength $pins]
}
set applied_ports 0
dict for {value ports} $port_values {
  incr applied_ports [llength $ports]
}

# A pin named in the activity must carry it, to the unit
proc check_applied {pin name} {
  lassign [get_property $pin activity] density duty origin
  lassign $::activity($name) want_density want_duty
  if {$origin ne "user" || abs($density - $want_density) > 1e-4 * $want_density + 1.0} {
    fail "activity of $name is $density $origin after setting $want_density"
  }
}

# Registers and gates that the routed layout holds must have their clock
# pins and gate pins in the activity, or the tree below them is guessed
proc inst_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

set register_checked 0
set register_new 0
foreach iterm $register_clock_pins {
  set inst [$iterm getInst]
  set inst_name [string map {\\ {}} [$inst getName]]
  set name "$inst_name.[[$iterm getMTerm] getName]"
  if {![info exists routed_insts($inst_name)]} {
    incr register_new
    continue
  }
  if {![info exists activity($name)]} {
    fail "no activity for register clock pin $name, although the routed layout holds its register"
  }
  check_applied [inst_pin $inst [[$iterm getMTerm] getName]] $name
  incr register_checked
}
set gate_checked 0
set gate_new 0
foreach inst $gate_insts {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {![info exists routed_insts($inst_name)]} {
    incr gate_new
    continue
  }
  foreach pin {CLK GATE GCLK} {
    if {![info exists activity($inst_name.$pin)]} {
      fail "no activity for clock gate pin $inst_name.$pin, although the routed layout holds its gate"
    }
    check_applied [inst_pin $inst $pin] $inst_name.$pin
    incr gate_checked
  }
}
if {$register_checked == 0} {
  fail "no register clock pin of $stage has activity"
}

# A gate that the run does not hold, such as a copy that the tree builder
# made of a gate, takes the output activity of a gate of the run on the
# same enable net and clock, since the two pass the same pulses. Left to
# propagation, its output would switch as the timer's gate model guesses.
set partners [dict create]
foreach inst $gate_insts {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[info exists routed_insts($inst_name)]} {
    set key [list [[[$inst findITerm GATE] getNet] getName] [lindex [clock_path [[$inst findITerm CLK] getNet]] 0]]
    dict set partners $key $inst_name
  }
}
array set borrowed {}
foreach inst $gate_insts {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[info exists routed_insts($inst_name)]} {
    continue
  }
  set key [list [[[$inst findITerm GATE] getNet] getName] [lindex [clock_path [[$inst findITerm CLK] getNet]] 0]]
  if {![dict exists $partners $key]} {
    continue
  }
  set partner [dict get $partners $key]
  lassign $activity($partner.GCLK) density duty
  set_power_activity -pins [inst_pin $inst GCLK] -density [expr {$density * 1e-9}] -duty $duty
  check_applied [inst_pin $inst GCLK] $partner.GCLK
  set borrowed($inst_name.GCLK) $partner
}

# Tree pins left to propagation, by the origin that they end with
set tree_pins 0
set tree_applied 0
set tree_borrowed 0
set origins [dict create]
dict for {name class} $tree_class {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name "[string map {\\ {}} $name].[[$iterm getMTerm] getName]"
    incr tree_pins
    if {[info exists applied($pin_name)]} {
      incr tree_applied
      continue
    }
    if {[info exists borrowed($pin_name)]} {
      incr tree_borrowed
      continue
    }
    set origin [lindex [get_property [inst_pin $inst [[$iterm getMTerm] getName]] activity] 2]
    dict incr origins $origin
  }
}
set tree_left [expr {$tree_pins - $tree_applied - $tree_borrowed}]

set rows {}
lappend rows [list "pins named in the activity file" [array size activity]]
lappend rows [list "pins of $stage given activity" $applied_pins]
lappend rows [list "input ports given activity" $applied_ports]
lappend rows [list "register clock pins given activity" $register_checked]
lappend rows [list "register clock pins of registers not routed" $register_new]
lappend rows [list "clock gate pins given activity" $gate_checked]
lappend rows [list "clock gates not routed" $gate_new]
lappend rows [list "tree cell pins" $tree_pins]
lappend rows [list "tree cell pins given activity" $tree_applied]
lappend rows [list "gate outputs given a gate's on the same enable" $tree_borrowed]
lappend rows [list "tree cell pins left to propagation" $tree_left]
foreach origin [lsort [dict keys $origins]] {
  lappend rows [list "  of which ending $origin" [dict get $origins $origin]]
}
add_section "Activity ($activity_file, tree pins: $tree_pins_mode)" {pins count} $rows
figure activity_pins_applied $applied_pins
figure activity_ports_applied $applied_ports
figure activity_register_clock_pins $register_checked
figure activity_gate_pins $gate_checked
figure tree_pins $tree_pins
figure tree_pins_applied $tree_applied
figure tree_gate_outputs_borrowed $tree_borrowed
figure tree_pins_propagated $tree_left

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set tree_insts [get_cells [dict keys $tree_class]]
if {[llength $tree_insts] != [dict size $tree_class]} {
  fail "[llength $tree_insts] timing cells for [dict size $tree_class] tree cells"
}
tee -quiet -variable text [list report_power -instances $tree_insts -digits 6]

# Rows of internal, switching, leakage and total watts and the escaped name
set estimate [dict create]
set header_seen 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Internal|Power)\M} $line]} {
    incr header_seen [regexp {^Internal\M} $line]
    continue
  }
  set value {-?[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "^($value) +($value) +($value) +($value) +(\\S+)$" $line -> internal switching leakage total name]} {
    fail "unread power report line '$line'"
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-12 + 1e-5 * (abs($internal) + abs($switching) + abs($leakage))} {
    fail "power report parts do not add up to the total: '$line'"
  }
  if {![dict exists $tree_class $name]} {
    fail "power report names $name, which is no tree cell"
  }
  dict set estimate $name [list $internal $switching $leakage $total]
}
if {!$header_seen} {
  fail "power report has no header: [string range $text 0 200]"
}
if {[dict size $estimate] != [dict size $tree_class]} {
  fail "power report gives [dict size $estimate] of [dict size $tree_class] tree cells"
}

# Routed power of the same cells, by the names of the power table
set routed_power [dict create]
if {$routed ne ""} {
  set wanted [dict create]
  foreach name [dict keys $tree_class] {
    dict set wanted [string map {\\ {}} $name] $name
  }
  set stream [open $routed r]
  set header [gets $stream]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$routed: unknown header '$header'"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "$routed line $number: [llength $fields] fields, wanted 6"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "$routed line $number: '$value' is no number"
      }
    }
    if {[dict exists $wanted $name]} {
      dict set routed_power [dict get $wanted $name] [list $internal $switching $leakage $total $cell]
    }
  }
  close $stream
  if {$number == 1} {
    fail "$routed has no instance line"
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Sums of {cells internal switching leakage total}, and for the cells that
# the routed table holds, the estimate and the routed figures side by side
proc add_to {sums key values} {
  if {![dict exists $sums $key]} {
    dict set sums $key [lmap value $values { expr 0 }]
  }
  dict set sums $key [lmap sum [dict get $sums $key] value $values { expr {$sum + $value} }]
  return $sums
}

set sums [dict create]
set matched [dict create]
set stream [open $cell_table w]
puts $stream [join {instance cell class internal_w switching_w leakage_w total_w
  routed_cell routed_internal_w routed_switching_w routed_total_w} \t]
foreach name [lsort [dict keys $tree_class]] {
  set class [dict get $tree_class $name]
  lassign [dict get $estimate $name] internal switching leakage total
  set routed_values {{} {} {} {}}
  foreach key [list $class total] {
    set sums [add_to $sums $key [list 1 $internal $switching $leakage $total]]
  }
  if {[dict exists $routed_power $name]} {
    lassign [dict get $routed_power $name] routed_internal routed_switching - routed_total routed_cell
    set routed_values [list $routed_cell $routed_internal $routed_switching $routed_total]
    foreach key [list $class total] {
      set matched [add_to $matched $key [list 1 $internal $switching $total \
        $routed_internal $routed_switching $routed_total]]
    }
  }
  puts $stream [join [list [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName] $class \
    $internal $switching $leakage $total {*}$routed_values] \t]
}
close $stream

set rows {}
foreach class [concat $class_names total] {
  if {![dict exists $sums $class]} {
    continue
  }
  lassign [dict get $sums $class] count internal switching leakage total
  lappend rows [list $class $count [mw $internal] [mw $switching] [format %.4f [expr {$leakage * 1e3}]] [mw $total]]
  figure power_${class}_mw [mw $total]
  figure cells_$class $count
}
add_section "Clock tree power at $corner, parasitics estimated from placement" \
  {class cells internal_mw switching_mw leakage_mw total_mw} $rows

proc error_pct {estimate routed} {
  if {$routed == 0} {
    return -
  }
  return [format %+.1f [expr {100.0 * ($estimate - $routed) / $routed}]]
}

if {$routed ne ""} {
  if {![dict exists $matched total]} {
    fail "$routed holds none of the tree cells of $stage"
  }
  set rows {}
  foreach class [concat $class_names total] {
    if {![dict exists $matched $class]} {
      continue
    }
    lassign [dict get $matched $class] count internal switching total routed_internal routed_switching routed_total
    lappend rows [list $class $count [mw $routed_internal] [mw $routed_switching] [mw $routed_total] \
      [error_pct $internal $routed_internal] [error_pct $switching $routed_switching] [error_pct $total $routed_total]]
    figure routed_${class}_mw [mw $routed_total]
    figure routed_cells_$class $count
    figure error_${class}_pct [error_pct $total $routed_total]
  }
  add_section "Routed power of the same cells ($routed) and the error of the estimate" \
    {class cells internal_mw switching_mw total_mw internal_error_pct switching_error_pct total_error_pct} $rows
}

lassign [dict get $sums total] count internal switching leakage total
if {!($total > 0)} {
  fail "clock tree power of $stage is $total W"
}
figure stage $stage
figure activity_run $run
figure tree_pin_activity $tree_pins_mode
figure liberty_corner $corner
figure routed_table [expr {$routed eq "" ? "none" : $routed}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rule [string repeat - 78]
set stream [open $report w]
puts $stream "# $rule"
puts $stream "# Clock tree power: $stage"
puts $stream "# Activity: $activity_file"
puts $stream "# Liberty: [join $libraries {, }]"
puts $stream "# Routed power: [expr {$routed eq "" ? "none given" : $routed}]"
puts $stream "# $rule"
foreach section $sections {
  lassign $section title header rows
  set widths [lmap word $header { string length $word }]
  foreach row $rows {
    set widths [lmap width $widths word $row { expr {max($width, [string length $word])} }]
  }
  puts $stream ""
  puts $stream "# $rule"
  puts $stream "# $title"
  puts $stream "# $rule"
  puts $stream ""
  set formats [lmap word [lindex $rows 0] {
    expr {[regexp {^[-+]?[0-9.]+$} $word] ? "%*s" : "%-*s"}
  }]
  foreach row [list $header {*}$rows] {
    set words {}
    foreach word $row width $widths format $formats {
      lappend words [format $format $width $word]
    }
    puts $stream [string trimright [join $words "  "]]
  }
}
close $stream

set stream [open $summary w]
foreach entry $figures {
  lassign $entry key value
  puts $stream [format "%-32s %s" $key $value]
}
close $stream
puts "tree_power: [mw $total] mW in [dict size $tree_class] tree cells of $stage, report in $report"
