# ----------------------------------------------------------------------------
# report_spares.tcl  Spare groups and revision field of a layout
# ----------------------------------------------------------------------------

set failures {}
set lines {}

proc fail {message} {
  puts stderr "report_spares: $message"
  exit 1
}

proc broken {message} {
  lappend ::failures $message
  puts "report_spares: FAIL $message"
}

proc say {{text ""}} {
  lappend ::lines $text
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set db_file      [setting SPARES_DB]
set netlist_file [setting SPARES_NETLIST]
set report_file  [setting SPARES_REPORT]
set fault        [setting SPARES_FAULT]
set revision_wanted [expr {[setting SPARES_REVISION 0x02]}]
set clock_port   [setting SPARES_CLOCK core_clk]
set clock_ports  [setting SPARES_CLOCK_PORTS "core_clk apb_clk"]
set clock_fanout [setting SPARES_CLOCK_FANOUT 8]
set fences       [setting SPARES_FENCES "xbus_entry xbus_exit"]
set distance_aim [setting SPARES_DISTANCE_AIM 200]
set share_aim    [setting SPARES_SHARE_AIM "1.0 1.5"]
set used_file    [setting SPARES_USED]

# Taps for a flag near the APB registers
set apb_block    [setting SPARES_APB_BLOCK u_apb_regs]
set apb_clock    [setting SPARES_APB_CLOCK apb_clk]
set apb_sync     [setting SPARES_APB_RESET_SYNC u_apb_reset_sync]
set tap_groups   [setting SPARES_TAP_GROUPS 6]
set tap_leaves   [setting SPARES_TAP_LEAVES 3]
set tap_flop     [setting SPARES_TAP_FLOP sg13g2_sdfrbpq_1]
set clock_limit  [setting SPARES_CLOCK_LIMIT 0.21]
set data_limit   [setting SPARES_DATA_LIMIT 1.4]

set prefix       [setting SPARE_PREFIX]
set spare_cells  [setting SPARE_CELLS]
set tie_low      [setting SPARE_TIE_LOW]
set tie_high     [setting SPARE_TIE_HIGH]
set tie_fanout   [setting SPARE_TIE_FANOUT]
set revision_pattern [setting REVISION_CELL_PATTERN]

foreach {name value} [list SPARE_PREFIX $prefix SPARE_CELLS $spare_cells SPARE_TIE_LOW $tie_low \
                          SPARE_TIE_HIGH $tie_high SPARE_TIE_FANOUT $tie_fanout \
                          REVISION_CELL_PATTERN $revision_pattern SPARES_REPORT $report_file] {
  if {$value eq ""} {
    fail "no $name given"
  }
}
if {[llength $spare_cells] % 2 != 0} {
  fail "SPARE_CELLS holds an odd number of words"
}
if {![file readable $db_file]} {
  fail "no database at '$db_file'"
}
if {![file readable $netlist_file]} {
  fail "no netlist at '$netlist_file'"
}
if {$used_file ne "" && (![file isfile $used_file] || ![file readable $used_file])} {
  fail "no used spare list at '$used_file'"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $db_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Cell kinds from the Liberty views, and the pins that clock a register
array set kinds {}
array set register_clocks {}
proc kind_of {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set ::register_clocks($name) {}
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {_(decap|fill|tap)[a-z]*_[0-9]+$} $name]} {
    set kind physical
  } elseif {$lib_cell eq ""} {
    set kind other
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind register
    foreach pin [get_lib_pins -quiet */$name/*] {
      if {[get_property $pin is_register_clock]} {
        lappend ::register_clocks($name) [get_property $pin name]
      }
    }
  } elseif {[$lib_cell is_buffer]} {
    set kind buffer
  } elseif {[$lib_cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
  return $kind
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Pins on a net other than the given one
proc other_pins {net iterm} {
  set pins {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend pins $other
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# The fault run edits the database in memory here, before any check. The
# spare and revision cells and nets are dont_touch, which the database
# enforces, so the flag is cleared for the edit and set again after it.
proc touch {objects flag} {
  foreach object $objects {
    $object setDoNotTouch $flag
  }
}

proc connect_readers {from to} {
  touch [list $from $to] 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  touch [list $from $to] 1
}

proc revision_cell {bit kind} {
  foreach inst [$::block getInsts] {
    if {[string match "*g_bit?$bit?.u_$kind" [plain [$inst getName]]] &&
        [string match $::revision_pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "fault $::fault: no revision cell u_$kind of bit $bit"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc spare_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "fault $::fault: no cell $name"
  }
  return $inst
}

# Moves a pin of a dont_touch cell to another net
proc reconnect {inst pin net} {
  set nets [list $net]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  touch [list $inst {*}$nets] 0
  $iterm disconnect
  $iterm connect $net
  touch [list $inst {*}$nets] 1
}

switch $fault {
  "" {}
  revision_fold {
    set low [revision_cell 3 low]
    connect_readers [output_net $low] [output_net [revision_cell 3 high]]
    touch [list $low [output_net $low]] 0
    odb::dbInst_destroy $low
  }
  revision_value {
    connect_readers [output_net [revision_cell 0 low]] [output_net [revision_cell 0 high]]
  }
  revision_touch {
    touch [list [revision_cell 5 high]] 0
  }
  revision_unread {
    set net [output_net [revision_cell 2 low]]
    touch [list $net] 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    touch [list $net] 1
  }
  spare_clock {
    reconnect [spare_cell ${prefix}00_flop0] CLK [[$block findBTerm $clock_port] getNet]
  }
  spare_load {
    set net [odb::dbNet_create $block ${prefix}00_fault_load]
    reconnect [spare_cell ${prefix}00_inv0] Y $net
    reconnect [spare_cell ${prefix}00_inv1] A $net
  }
  spare_role {
    set inst [spare_cell ${prefix}05_xor]
    touch [list $inst] 0
    odb::dbInst_destroy $inst
  }
  spare_tie_level {
    set flop [spare_cell ${prefix}10_flop1]
    reconnect $flop RESET_B [[$flop findITerm D] getNet]
  }
  spare_unfixed {
    [spare_cell ${prefix}20_mux] setPlacementStatus PLACED
  }
  revision_next {
    connect_readers [output_net [revision_cell 0 low]] [output_net [revision_cell 0 high]]
  }
  used_ring {
    # A flop and two inverters of one group wired as a ring, the flop
    # clocked and reset like the APB reset synchronizer and an APB register
    set ring ${prefix}[setting SPARES_FAULT_GROUP 27]
    set flop [spare_cell ${ring}_flop0]
    set sync_flop ""
    set reset_net ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      set name [plain [$inst getName]]
      if {[string match "${apb_sync}.u_sync.second_stage*" $name]} {
        set sync_flop $inst
      } elseif {$reset_net eq "" && [string match "${apb_block}.*" $name] && [$inst findITerm RESET_B] ne "NULL"} {
        set reset_net [[$inst findITerm RESET_B] getNet]
      }
    }
    if {$sync_flop eq "" || $reset_net eq "" || $reset_net eq "NULL"} {
      fail "fault $fault: no last stage of $apb_sync or no reset of $apb_block"
    }
    reconnect $flop CLK [[$sync_flop findITerm CLK] getNet]
    reconnect $flop RESET_B $reset_net
    set ring_q [odb::dbNet_create $block fault_ring_q]
    set ring_inv0 [odb::dbNet_create $block fault_ring_inv0]
    set ring_inv1 [odb::dbNet_create $block fault_ring_inv1]
    reconnect $flop Q $ring_q
    reconnect [spare_cell ${ring}_inv0] A $ring_q
    reconnect [spare_cell ${ring}_inv0] Y $ring_inv0
    reconnect [spare_cell ${ring}_inv1] A $ring_inv0
    reconnect [spare_cell ${ring}_inv1] Y $ring_inv1
    reconnect $flop D $ring_inv1
  }
  default {
    fail "unknown fault '$fault'"
  }
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# One cell a line, its name first. A token tied=PIN,PIN in the rest of the
# line names the pins that stay on their tie net.
set used [dict create]
if {$used_file ne ""} {
  set handle [open $used_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    regsub {#.*$} $line "" line
    if {![regexp {^\s*(\S+)\s*(.*?)\s*$} $line -> name rest]} {
      continue
    }
    set tied {}
    foreach {all pins} [regexp -all -inline {(?:^|\s)tied=(\S+)} $rest] {
      lappend tied {*}[split $pins ,]
    }
    set inst [$block findInst $name]
    if {[dict exists $used $name]} {
      broken "used spare $name is listed twice in $used_file (line $number)"
    } elseif {$inst eq "NULL"} {
      broken "used spare $name (line $number of $used_file) is not in $db_file"
    } elseif {![regexp "^[string map {. \\.} $prefix]\\d\\d_" $name]} {
      broken "used spare $name (line $number of $used_file) is no spare cell"
    } else {
      dict set used $name [list $inst $tied $rest]
    }
  }
  close $handle
}

proc spare_only {inst} {
  set name [$inst getName]
  return [expr {[string match ${::prefix}* $name] && ![dict exists $::used $name]}]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters and clock gates (entered
# at their clock pin) down to the registers. Spare cells are never taken
# into a tree, so that a spare on a clock net shows up as a tie fault.
set tree_cells [dict create]
set core_tree {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port in the database"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $tree_cells $inst] || [spare_only $inst]} {
        continue
      }
      set kind [kind_of [$inst getMaster]]
      set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
      if {$kind ni {buffer inverter gate} ||
          ($kind eq "gate" && ($lib_pin eq "" || ![get_property $lib_pin is_clock]))} {
        continue
      }
      dict set tree_cells $inst $port
      if {$port eq $clock_port} {
        lappend core_tree [list $inst $kind]
      }
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

# A leaf is a buffer or inverter of the tree that drives register clock
# pins, and its load count is every sink on its net. Clock gates are left
# out, since a spare flop on a gate's output would be gated with its group.
set leaves {}
foreach entry $core_tree {
  lassign $entry inst kind
  set net [output_net $inst]
  if {$net eq "NULL" || $kind eq "gate"} {
    continue
  }
  set loads [llength [$net getBTerms]]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[kind_of $master] eq "register" && ![spare_only [$iterm getInst]] &&
        [[$iterm getMTerm] getName] in $register_clocks([$master getName])} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $inst $loads [centre $inst]]
  }
}
if {[llength $leaves] == 0} {
  fail "no $clock_port clock tree leaf in $db_file: no buffer or inverter of the tree drives a register clock pin"
}
set free_leaves {}
foreach leaf $leaves {
  if {[lindex $leaf 1] < $clock_fanout} {
    lappend free_leaves $leaf
  }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set wanted [dict create]
foreach {role cell} $spare_cells {
  dict set wanted $role $cell
}

set groups [dict create]
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}* $name]} {
    continue
  }
  if {![regexp "^[string map {. \\.} $prefix](\\d\\d)_(.+)\$" $name -> index role]} {
    broken "$name carries the spare prefix but no group number and role"
    continue
  }
  dict set groups ${prefix}$index $role $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr spare_count
}
if {[dict size $groups] == 0} {
  fail "no spare group in $db_file: no cell is named ${prefix}NN_ROLE"
}

proc tie_level {pin} {
  return [expr {$pin in {RESET_B SET_B} ? "high" : "low"}]
}

# Channels between two SRAMs of a column, for the kind of place
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getOrient]]
  }
}
set halo [expr {round([lindex [setting MACRO_HALO "8 8"] 0] * $dbu)}]

proc place_kind {x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict for {column_x srams} $::columns {
    set srams [lsort -integer -decreasing -index 0 $srams]
    for {set i 0} {$i < [llength $srams] - 1} {incr i} {
      lassign [lindex $srams $i] upper_bottom upper_top column_right upper_orient
      lassign [lindex $srams [expr {$i + 1}]] lower_bottom lower_top lower_right lower_orient
      set margin [expr {$::halo + ($x1 - $x0)}]
      if {$y > $lower_top && $y < $upper_bottom &&
          $x > $column_x - $margin && $x < $column_right + $margin} {
        if {$upper_orient eq "R0" && $lower_orient eq "MX"} {
          return "pin channel"
        }
        return "crossing"
      }
    }
  }
  return "open area"
}

# Spare tie cell on a net, of any group
proc spare_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [regexp "^[string map {. \\.} $::prefix]\\d\\d_tie_(low|high)\\d+\$" [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A used cell reads no spare tie net except on the pins that it keeps tied,
# drives a load, and takes its clock from a tree
proc used_problems {inst} {
  lassign [dict get $::used [$inst getName]] inst tied
  set name [$inst getName]
  set problems {}
  set pins [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]
  foreach pin $tied {
    if {$pin ni $pins} {
      lappend problems "used spare $name keeps tied=$pin, a pin that it lacks"
    }
  }
  set outputs 0
  set driving 0
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && ([llength [other_pins $net $iterm]] > 0 || [llength [$net getBTerms]] > 0)} {
        incr driving
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$net eq "NULL"} {
      lappend problems "used spare [pin_name $iterm] is open"
      continue
    }
    set tie [spare_tie $net]
    if {$pin in $tied} {
      if {$tie eq ""} {
        lappend problems "used spare [pin_name $iterm] is kept tied= but lies on net [plain [$net getName]], no spare tie net"
      }
      continue
    }
    if {$tie ne ""} {
      lappend problems "used spare [pin_name $iterm] is still on the tie net [plain [$net getName]] of $tie"
      continue
    }
    if {$pin eq "CLK"} {
      set driver [net_driver $net]
      if {$driver eq "" || ![dict exists $::tree_cells $driver]} {
        lappend problems "used spare [pin_name $iterm] on net [plain [$net getName]], no leaf net of the [join $::clock_ports { or }] tree"
      }
    }
  }
  if {$outputs > 0 && $driving == 0} {
    lappend problems "used spare $name drives no load"
  }
  return $problems
}

set group_centres {}
set group_rows {}
set spare_flops {}
dict for {group cells} [lsort -stride 2 -index 0 $groups] {
  set problems {}
  set box {}
  set fixed 0
  set untouched 0
  set clock_pins 0
  set clock_low 0
  set inputs 0
  set tied 0
  set outputs 0
  set open 0
  set tie_nets 0
  set largest_fanout 0

  # Roles and masters
  dict for {role master} $wanted {
    if {![dict exists $cells $role]} {
      lappend problems "$group lacks role $role ($master)"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
      lappend problems "$group role $role is [[[dict get $cells $role] getMaster] getName], wanted $master"
    }
  }
  dict for {role inst} $cells {
    if {[regexp {^tie_(low|high)\d+$} $role -> level]} {
      set master [expr {$level eq "low" ? $tie_low : $tie_high}]
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$group role $role is [[$inst getMaster] getName], wanted $master"
      }
    } elseif {![dict exists $wanted $role]} {
      lappend problems "$group holds [$inst getName], a role outside SPARE_CELLS"
    }
  }

  # Placement, dont_touch and extent
  dict for {role inst} $cells {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      incr fixed
    } else {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not FIXED"
    }
    if {[$inst isDoNotTouch]} {
      incr untouched
    } else {
      lappend problems "[$inst getName] is not dont_touch"
    }
    set cell_box [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
                    [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
    }
  }

  # Tie nets: driven by a tie cell of the group, loads inside the group
  dict for {role inst} $cells {
    if {![regexp {^tie_(low|high)\d+$} $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![is_signal $iterm] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      incr tie_nets
      set loads [other_pins $net $iterm]
      set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
      if {[llength $loads] > $tie_fanout} {
        lappend problems "tie net [$net getName] drives [llength $loads] pins, more than $tie_fanout"
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend problems "tie net [$net getName] reaches a port"
      }
      foreach load $loads {
        if {![string match ${group}_* [[$load getInst] getName]]} {
          lappend problems "tie net [$net getName] drives [pin_name $load] outside $group"
        }
      }
    }
  }

  # Inputs tied, clocks low, the diode and the outputs open
  dict for {role inst} $cells {
    if {[regexp {^tie_(low|high)\d+$} $role]} {
      continue
    }
    set master [$inst getMaster]
    set diode [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match *antenna* [$master getName]]}]
    if {[dict exists $used [$inst getName]]} {
      lappend problems {*}[used_problems $inst]
      continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend spare_flops $inst
    }
    foreach iterm [$inst getITerms] {
      if {![is_signal $iterm]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set others [expr {$net eq "NULL" ? {} : [other_pins $net $iterm]}]
      set ports [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
      if {[$iterm isOutputSignal] || $diode} {
        incr outputs
        if {[llength $others] == 0 && $ports == 0} {
          incr open
        } else {
          set loads [lmap other [lrange $others 0 2] {pin_name $other}]
          lappend problems "[pin_name $iterm] drives [llength $others] pins and $ports ports ([join $loads {, }]), not open"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      set level [tie_level $pin]
      if {$pin eq "CLK"} {
        incr clock_pins
      }
      if {$net eq "NULL"} {
        lappend problems "[pin_name $iterm] is open, not tied $level"
        continue
      }
      set drivers {}
      foreach other $others {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      set driver [lindex $drivers 0]
      set driver_name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
      if {[llength $drivers] != 1 || $ports > 0 ||
          ![regexp "^${group}_tie_${level}\\d+\$" $driver_name] ||
          [[[$driver getInst] getMaster] getName] ne [expr {$level eq "low" ? $tie_low : $tie_high}]} {
        lappend problems "[pin_name $iterm] on net [plain [$net getName]], not a tie-$level net of $group"
        continue
      }
      incr tied
      if {$pin eq "CLK"} {
        incr clock_low
      }
    }
  }

  lassign $box x0 y0 x1 y1
  set group_centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend group_centres [list $group $group_centre]

  # Nearest leaf with a free load slot
  set nearest ""
  foreach leaf $free_leaves {
    set reach [distance [lindex $leaf 2] $group_centre]
    if {$nearest eq "" || $reach < [lindex $nearest 1]} {
      set nearest [list $leaf $reach]
    }
  }

  lappend group_rows [list $group [place_kind $x0 $y0 $x1 $y1] $box [dict size $cells] $cells \
    [list $inputs $tied $clock_pins $clock_low $outputs $open $tie_nets $largest_fanout $fixed $untouched] \
    $nearest $problems]
  foreach problem $problems {
    broken $problem
  }
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# A register is clocked from the trees when its clock pin hangs on a tree
# cell's output or on a clock port
proc on_tree {inst} {
  foreach pin $::register_clocks([[$inst getMaster] getName]) {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $::tree_cells [$iterm getInst]]} {
        set found 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::clock_ports} {
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

set clocked 0
set revision_insts {}
set cell_area 0.0
set counted [dict create register 0 logic 0 tree 0 physical 0 revision 0]
set registers {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  if {$kind eq "block"} {
    continue
  }
  if {$kind eq "physical"} {
    dict incr counted physical
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {[spare_only $inst]} {
    continue
  }
  if {[string match $revision_pattern $name]} {
    lappend revision_insts $inst
    dict incr counted revision
    continue
  }
  if {[dict exists $tree_cells $inst]} {
    dict incr counted tree
    continue
  }
  set where [centre $inst]
  lappend logic_cells [list $inst $where]
  dict incr counted logic
  if {$kind eq "register"} {
    lappend registers [list $inst $where]
    dict incr counted register
    if {[on_tree $inst]} {
      incr clocked
    }
  }
}

# ----------------------------------------------------------------------------
# Distances to the nearest group
# ----------------------------------------------------------------------------

set fence_boxes {}
foreach name $fences {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    fail "no region $name in $db_file"
  }
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fenced {point} {
  lassign $point x y
  foreach box $::fence_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# {all outside}, each {distance cell group}
proc farthest {cells} {
  set all {-1}
  set outside {-1}
  foreach cell $cells {
    lassign $cell inst where
    set nearest ""
    foreach entry $::group_centres {
      set reach [distance $where [lindex $entry 1]]
      if {$nearest eq "" || $reach < [lindex $nearest 0]} {
        set nearest [list $reach $inst [lindex $entry 0]]
      }
    }
    if {[lindex $nearest 0] > [lindex $all 0]} {
      set all $nearest
    }
    if {![fenced $where] && [lindex $nearest 0] > [lindex $outside 0]} {
      set outside $nearest
    }
  }
  return [list $all $outside]
}

if {[llength $registers] == 0 || [llength $logic_cells] == 0} {
  fail "no registers or logic cells counted in $db_file"
}
set register_reach [farthest $registers]
set logic_reach [farthest $logic_cells]
set fenced_count 0
foreach cell $logic_cells {
  incr fenced_count [fenced [lindex $cell 1]]
}

# ----------------------------------------------------------------------------
# Revision field in the netlist
# ----------------------------------------------------------------------------

set identifier {(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
set reference  "(?:${identifier}(?:\\\[\\d+\\\])?|\\d+'\[bBhHdD\]\[0-9a-fA-FxXzZ_\]+)"

# Every statement must take one of the forms that the layout tool writes:
# declarations, assigns and cell instances of one flat module
proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set statements [split $text ";"]
  if {[string trim [lindex $statements end]] ne "endmodule"} {
    fail "netlist $path does not end in endmodule"
  }
  set count 0
  foreach statement [lrange $statements 0 end-1] {
    regsub -all {\s+} [string trim $statement] " " statement
    incr count
    if {$count == 1} {
      if {![regexp "^module $::identifier ?\\(.*\\)\$" $statement]} {
        fail "netlist $path: unread statement '[string range $statement 0 80]'"
      }
      continue
    }
    if {[regexp {^(input|output|inout|wire) (?:\[\d+:\d+\] )?(.+)$} $statement -> type names]} {
      foreach name [split $names ,] {
        if {![regexp "^$::identifier\$" [string trim $name]]} {
          fail "netlist $path: unread statement '[string range $statement 0 80]'"
        }
      }
      continue
    }
    if {[regexp "^assign ($::reference) ?= ?($::reference)\$" $statement -> target source]} {
      dict lappend ::assigned [string trim $source] [string trim $target]
      continue
    }
    if {![regexp "^($::identifier) ($::identifier) ?\\((.*)\\)\$" $statement -> master name connections]} {
      fail "netlist $path: unread statement '[string range $statement 0 80]'"
    }
    set name [plain [string trim $name]]
    set ::netlist_master($name) $master
    set rest [regsub -all {\.[A-Za-z_][A-Za-z0-9_$]*\((?:[^(){}]*|\{[^{}]*\})\)} $connections ""]
    if {[string trim $rest " ,"] ne ""} {
      fail "netlist $path: unread connections of $name: '[string range [string trim $rest] 0 80]'"
    }
    foreach {all pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_$]*)\(([^(){}]*|\{[^{}]*\})\)} $connections] {
      set value [string trim $value]
      set nets [expr {[string match "\{*" $value] ? [split [string trim $value "{}"] ,] : [list $value]}]
      foreach net $nets {
        set net [string trim $net]
        if {$net eq ""} {
          continue
        }
        if {![regexp "^$::reference\$" $net]} {
          fail "netlist $path: unread net '$net' on $name/$pin"
        }
        lappend ::netlist_pins($net) [list $name $pin [llength $nets]]
        lappend ::netlist_nets($name) $pin $net
      }
    }
  }
  return $count
}

set assigned [dict create]
set statement_count [read_netlist $netlist_file]

proc direction {master_name pin width} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "netlist cell master $master_name has no view"
  }
  set mterm [$master findMTerm [expr {$width > 1 ? "${pin}\[0\]" : $pin}]]
  if {$mterm eq "NULL"} {
    fail "netlist pin $pin of $master_name is not in its view"
  }
  return [$mterm getIoType]
}

# Input pins of gates on a net and on the nets assigned from it, and ports
proc netlist_readers {net driver} {
  set readers {}
  set blocks {}
  if {[info exists ::netlist_pins($net)]} {
    foreach entry $::netlist_pins($net) {
      lassign $entry name pin width
      if {$name eq $driver} {
        continue
      }
      set master [$::db findMaster $::netlist_master($name)]
      if {[direction $::netlist_master($name) $pin $width] eq "INPUT" && $master ne "NULL" && ![$master isBlock]} {
        lappend readers "$name/$pin ($::netlist_master($name))"
      } else {
        lappend blocks $name/$pin
      }
    }
  }
  if {[dict exists $::assigned $net]} {
    foreach target [dict get $::assigned $net] {
      lassign [netlist_readers $target ""] more more_blocks
      lappend readers {*}$more
      lappend blocks $target {*}$more_blocks
    }
  }
  return [list $readers $blocks]
}

# {bit kind} of a revision cell name
proc revision_slot {name} {
  if {[regexp {g_bit\[(\d+)\]\.u_(high|low)$} [plain $name] -> bit kind]} {
    return [list $bit $kind]
  }
  return ""
}

set netlist_pairs [dict create]
foreach name [array names netlist_master] {
  if {![string match $revision_pattern $name]} {
    continue
  }
  set slot [revision_slot $name]
  if {$slot eq ""} {
    broken "netlist cell $name matches $revision_pattern but is no revision bit cell"
    continue
  }
  lassign $slot bit kind
  set readers {}
  set blocks {}
  if {[info exists netlist_nets($name)]} {
    foreach {pin net} $netlist_nets($name) {
      if {[direction $netlist_master($name) $pin 1] eq "OUTPUT"} {
        lassign [netlist_readers $net $name] readers blocks
      }
    }
  }
  dict set netlist_pairs $bit $kind [list $name $netlist_master($name) $readers $blocks]
}

# ----------------------------------------------------------------------------
# Revision field in the database
# ----------------------------------------------------------------------------

set db_pairs [dict create]
foreach inst $revision_insts {
  set name [plain [$inst getName]]
  set slot [revision_slot $name]
  if {$slot eq ""} {
    broken "database cell $name matches $revision_pattern but is no revision bit cell"
    continue
  }
  lassign $slot bit kind
  set readers {}
  set blocks {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend readers "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
      } else {
        lappend blocks [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend blocks [$bterm getName]
    }
  }
  set state [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  dict set db_pairs $bit $kind [list $name [[$inst getMaster] getName] $readers $blocks $state]
}

# {value rows} of a side, each row {bit read readers cells held}
proc revision_value {side pairs} {
  set value 0
  set rows {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set read {}
    set readers {}
    set present 0
    set held 0
    foreach kind {high low} {
      set master [expr {$kind eq "high" ? $::tie_high : $::tie_low}]
      if {![dict exists $pairs $bit $kind]} {
        broken "$side revision bit $bit lacks its u_$kind cell"
        continue
      }
      lassign [dict get $pairs $bit $kind] name cell cell_readers blocks state
      incr present
      if {$cell ne $master} {
        broken "$side revision cell $name is $cell, wanted $master"
      }
      if {$state ne "" && ([lindex $state 0] ni {FIRM LOCKED} || ![lindex $state 1])} {
        broken "$side revision cell $name is [lindex $state 0], dont_touch [lindex $state 1], wanted FIXED and dont_touch"
      } elseif {$state ne ""} {
        incr held
      }
      if {[llength $cell_readers] > 0} {
        lappend read $kind
        lappend readers {*}$cell_readers
      } elseif {[llength $blocks] > 0} {
        broken "$side revision cell $name drives [join $blocks {, }] but no gate"
      }
    }
    if {[llength $read] == 2} {
      broken "$side revision bit $bit has both cells read"
    } elseif {[llength $read] == 0} {
      broken "$side revision bit $bit has neither cell read"
    } elseif {$read eq "high"} {
      set value [expr {$value | (1 << $bit)}]
    }
    lappend rows [list $bit $read $readers $present $held]
  }
  foreach bit [dict keys $pairs] {
    if {$bit > 7} {
      broken "$side revision bit $bit lies outside the eight-bit field"
    }
  }
  if {$value != $::revision_wanted} {
    broken [format "%s revision value 0x%02x, wanted 0x%02x" $side $value $::revision_wanted]
  }
  return [list $value $rows]
}

lassign [revision_value netlist $netlist_pairs] netlist_value netlist_rows
lassign [revision_value database $db_pairs] db_value db_rows
proc read_cells {read} {
  switch [llength $read] {
    0 {return "no cell"}
    1 {return "u_$read"}
    default {return "both cells"}
  }
}

foreach netlist_row $netlist_rows db_row $db_rows {
  if {[lindex $netlist_row 1] ne [lindex $db_row 1]} {
    broken "revision bit [lindex $netlist_row 0] reads [read_cells [lindex $netlist_row 1]] in the netlist, [read_cells [lindex $db_row 1]] in the database"
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A spare flop is off the chains when a tie-low cell of its group drives
# SCD and SCE and its output is open
set unchained 0
foreach flop $spare_flops {
  set ok 1
  regexp {^(.*_)[^_]+$} [$flop getName] -> group_prefix
  foreach pin {SCD SCE} {
    set iterm [$flop findITerm $pin]
    set driver ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [other_pins [$iterm getNet] $iterm] {
        if {[$other isOutputSignal]} {
          lappend driver [[$other getInst] getName]
        }
      }
    }
    if {[llength $driver] != 1 || ![regexp "^${group_prefix}tie_low\\d+\$" $driver]} {
      set ok 0
    }
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [other_pins [$iterm getNet] $iterm]] > 0} {
      set ok 0
    }
  }
  incr unchained $ok
}

# ----------------------------------------------------------------------------
# Taps near the APB register block
# ----------------------------------------------------------------------------

# APB block centroid
set apb_count 0
set apb_x 0.0
set apb_y 0.0
foreach inst [$block getInsts] {
  if {[string match "${apb_block}.*" [plain [$inst getName]]]} {
    lassign [centre $inst] x y
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  }
}
set tap_rows {}
set gated_rows {}
set apb_resets 0
set clock_rc {}
set reset_rc {}
if {$apb_count == 0} {
  broken "no cell of $apb_block in $db_file, so no taps near it"
} else {
  set apb_centre [list [expr {round($apb_x / $apb_count)}] [expr {round($apb_y / $apb_count)}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}

# {pin distance} of the pin of a net nearest to a point
proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![is_signal $iterm]} {
      continue
    }
    set reach [distance [pin_point $iterm] $point]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $iterm $reach]
    }
  }
  return $best
}

proc sink_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# APB clock tree, with the gate above each cell
set apb_leaves {}
set apb_counts [dict create cells 0 gates 0 leaves 0 gated 0]
set apb_port [$block findBTerm $apb_clock]
if {$apb_port eq "NULL" || [$apb_port getNet] eq "NULL"} {
  broken "no ungated $apb_clock clock tree leaf in $db_file: no clock port $apb_clock"
} else {
  set apb_cells [dict create]
  set front [list [list [$apb_port getNet] ""]]
  while {[llength $front] > 0} {
    lassign [lindex $front 0] net gate
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $apb_cells $inst] || [spare_only $inst]} {
        continue
      }
      set kind [kind_of [$inst getMaster]]
      set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
      if {$kind ni {buffer inverter gate} ||
          ($kind eq "gate" && ($lib_pin eq "" || ![get_property $lib_pin is_clock]))} {
        continue
      }
      dict set apb_cells $inst [list $kind $gate]
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend front [list $output [expr {$kind eq "gate" ? [plain [$inst getName]] : $gate}]]
      }
    }
  }
  dict for {inst entry} $apb_cells {
    lassign $entry kind gate
    set net [output_net $inst]
    dict incr apb_counts cells
    if {$kind eq "gate"} {
      dict incr apb_counts gates
    }
    if {$kind eq "gate" || $net eq "NULL"} {
      continue
    }
    set leaf_registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [kind_of $master] eq "register" && ![spare_only [$iterm getInst]] &&
          [[$iterm getMTerm] getName] in $register_clocks([$master getName])} {
        incr leaf_registers
      }
    }
    set loads [sink_count $net]
    if {$leaf_registers > 0} {
      dict incr apb_counts leaves
      dict incr apb_counts gated [expr {$gate ne ""}]
    }
    if {$leaf_registers > 0 && $loads < $clock_fanout} {
      lappend apb_leaves [list $inst $net $loads $gate]
    }
  }
  if {[llength [lsearch -all -index 3 -exact $apb_leaves ""]] == 0} {
    broken "no ungated $apb_clock clock tree leaf in $db_file with fewer than $clock_fanout loads"
  }
}

# APB reset tree, through the test bypass mux at its root
set reset_leaves {}
set sync_nets {}
foreach inst [$block getInsts] {
  if {[string match "${apb_sync}.*" [plain [$inst getName]]] && [kind_of [$inst getMaster]] eq "register" &&
      [output_net $inst] ne "NULL"} {
    lappend sync_nets [list [output_net $inst] 0]
  }
}
if {[llength $sync_nets] == 0} {
  broken "no register of $apb_sync in $db_file, so no APB reset tree"
}
set reset_nets [dict create]
set front $sync_nets
while {[llength $front] > 0} {
  lassign [lindex $front 0] net muxed
  set front [lrange $front 1 end]
  if {[dict exists $reset_nets $net]} {
    continue
  }
  dict set reset_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [spare_only $inst] || [output_net $inst] eq "NULL"} {
      continue
    }
    set kind [kind_of [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      lappend front [list [output_net $inst] $muxed]
    } elseif {!$muxed && [string match *_mux2_* [[$inst getMaster] getName]] &&
              [[$iterm getMTerm] getName] in {A0 A1}} {
      lappend front [list [output_net $inst] 1]
    }
  }
}
foreach net [dict keys $reset_nets] {
  set resets 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B} &&
        [kind_of [$inst getMaster]] eq "register" && ![spare_only $inst]} {
      incr resets
      if {[string match "${apb_block}.*" [plain [$inst getName]]]} {
        incr apb_resets
      }
    }
  }
  if {$resets > 0 && [sink_count $net] < $clock_fanout && [net_driver $net] ne ""} {
    lappend reset_leaves [list [net_driver $net] $net [sink_count $net] ""]
  }
}
if {[llength $sync_nets] > 0 && $apb_resets == 0} {
  broken "the reset tree of $apb_sync reaches no RESET_B pin of $apb_block"
}
if {[llength $sync_nets] > 0 && [llength $reset_leaves] == 0} {
  broken "no leaf of the $apb_sync reset tree with fewer than $clock_fanout loads in $db_file"
}

# Nearest groups and their leaves
set tap_groups_chosen {}
if {$apb_count > 0} {
  set ranked {}
  foreach entry $group_centres {
    lassign $entry group where
    lappend ranked [list $group $where [distance $where $apb_centre]]
  }
  set tap_groups_chosen [lrange [lsort -integer -index 2 $ranked] 0 [expr {$tap_groups - 1}]]
}
set scenarios {}
foreach entry $tap_groups_chosen {
  lassign $entry group where
  foreach kind {clock reset} candidates [list $apb_leaves $reset_leaves] {
    set ranked {}
    foreach leaf $candidates {
      lassign $leaf inst net loads gate
      if {$gate ne ""} {
        continue
      }
      lassign [nearest_pin $net $where] pin reach
      lappend ranked [list $group $kind $inst $net $loads $pin $reach]
    }
    lappend scenarios {*}[lrange [lsort -integer -index 6 $ranked] 0 [expr {$tap_leaves - 1}]]
  }
}
foreach leaf $apb_leaves {
  lassign $leaf inst net loads gate
  if {$gate eq ""} {
    continue
  }
  set best ""
  foreach entry $tap_groups_chosen {
    lassign $entry group where
    set reach [lindex [nearest_pin $net $where] 1]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $group $reach]
    }
  }
  lappend gated_rows [list $inst $loads $gate {*}$best]
}
set gated_rows [lsort -dictionary -index 0 [lmap row $gated_rows {lreplace $row 0 0 [plain [[lindex $row 0] getName]]}]]

# ----------------------------------------------------------------------------
# Tap transitions at the slow corner
# ----------------------------------------------------------------------------

# The routed wires are extracted and scaled as in the flow's timing after
# routing. A tap is one probe flop whose pin joins the leaf net, with a
# wire from the net's nearest pin to the group's centre written into that
# net's parasitics as one pi section at the flow's estimate per um.
proc spef_part {text first last} {
  set start [string first $first $text]
  if {$start < 0} {
    return ""
  }
  set end [string first $last $text $start]
  return [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
}

proc pin_slews {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [pin_name $iterm]]
    }
  }
  return $worst
}

# One net's parasitics, with couplings counted to ground as the timer
# takes them, and with the probe's wire from a pin of the net when given
proc write_net_spef {file net {near_pin ""} {kind ""} {length 0.0}} {
  set name [plain [$net getName]]
  if {![dict exists $::spef_index $name]} {
    fail "tap net $name has no parasitics in the extraction"
  }
  set index [dict get $::spef_index $name]
  set section [spef_part $::spef "*D_NET *$index " "*END"]
  if {$section eq ""} {
    fail "tap net $name has no parasitics in the extraction"
  }
  lassign [split $section \n] head
  set total [lindex $head 2]
  set conn {}
  set caps {}
  set resistors {}
  set part ""
  foreach line [lrange [split $section \n] 1 end] {
    if {$line in {*CONN *CAP *RES}} {
      set part $line
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch $part {
      *CONN {
        lappend conn $line
      }
      *CAP {
        if {[llength $words] == 4} {
          set node [expr {[string match "*$index:*" [lindex $words 2]] ? [lindex $words 2] : [lindex $words 1]}]
          lappend caps [list $node [lindex $words 3]]
        } elseif {[llength $words] == 3} {
          lappend caps [lrange $words 1 2]
        }
      }
      *RES {
        if {[llength $words] == 4} {
          lappend resistors [lrange $words 1 3]
        }
      }
    }
  }
  if {$near_pin ne ""} {
    lassign [dict get $::tap_rc $kind] ohms_per_um pf_per_um
    set wire_c [expr {$length * $pf_per_um}]
    set near [spef_node $near_pin]
    set probe_node "tap_probe:[expr {$kind eq "clock" ? "CLK" : "RESET_B"}]"
    lappend conn "*I $probe_node I *D $::tap_flop"
    lappend caps [list $near [expr {$wire_c / 2}]] [list $probe_node [expr {$wire_c / 2}]]
    lappend resistors [list $near $probe_node [expr {max($length * $ohms_per_um, 1e-3)}]]
    set total [expr {$total + $wire_c}]
  }
  set used_names [dict create $index 1]
  foreach item [concat $conn $caps $resistors] {
    foreach {all number} [regexp -all -inline {\*(\d+)(?::|\s|$)} $item] {
      dict set used_names $number 1
    }
  }
  set handle [open $file w]
  puts -nonewline $handle $::spef_header
  puts $handle "*NAME_MAP"
  foreach number [lsort -integer [dict keys $used_names]] {
    if {[dict exists $::spef_names $number]} {
      puts $handle "*$number [dict get $::spef_names $number]"
    }
  }
  puts $handle "\n*D_NET *$index $total\n*CONN"
  puts $handle [join $conn \n]
  puts $handle "*CAP"
  set count 0
  foreach cap $caps {
    puts $handle "[incr count] [join $cap { }]"
  }
  puts $handle "*RES"
  set count 0
  foreach resistor $resistors {
    puts $handle "[incr count] [join $resistor { }]"
  }
  puts $handle "*END"
  close $handle
}

proc spef_node {iterm} {
  set inst [plain [[$iterm getInst] getName]]
  if {![dict exists $::spef_index $inst]} {
    fail "tap pin [pin_name $iterm] has no name in the extraction"
  }
  return "*[dict get $::spef_index $inst]:[[$iterm getMTerm] getName]"
}

set tap_folder [file rootname $report_file]_taps
if {[llength $scenarios] > 0} {
  source flow/common.tcl
  read_constraints $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_wire_values
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  file delete -force $tap_folder
  file mkdir $tap_folder
  extract_for_timing $::env(EXTRACTION_RULES)
  write_spef $tap_folder/extracted.spef
  scale_spef_capacitance $tap_folder/extracted.spef $tap_folder/slow.spef [dict get $::env(EXTRACTION_CAP_SCALE) slow]
  read_spef $tap_folder/slow.spef
  set handle [open $tap_folder/slow.spef]
  set spef [read $handle]
  close $handle
  file delete $tap_folder/extracted.spef $tap_folder/slow.spef

  set spef_header [string range $spef 0 [expr {[string first "*NAME_MAP" $spef] - 1}]]
  set spef_names [dict create]
  set spef_index [dict create]
  foreach {all index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [spef_part $spef "*NAME_MAP" "\n*PORTS"]] {
    dict set spef_names $index $name
    dict set spef_index [string map {\\ {}} $name] $index
  }
  set corner [sta::cmd_corner]
  set clock_rc [list [expr {[est::wire_clk_resistance $corner] * 1e-6}] [expr {[est::wire_clk_capacitance $corner] * 1e6}]]
  set reset_rc [list [expr {[est::wire_signal_resistance $corner] * 1e-6}] [expr {[est::wire_signal_capacitance $corner] * 1e6}]]

  set probe_master [$db findMaster $tap_flop]
  if {$probe_master eq "NULL"} {
    fail "no view of the tap flop $tap_flop"
  }
  set probe [odb::dbInst_create $block $probe_master tap_probe]
  set probe_caps [dict create]
  foreach {kind pin} {clock CLK reset RESET_B} {
    set lib_pin [get_lib_pins -quiet */$tap_flop/$pin]
    if {$lib_pin eq ""} {
      fail "no Liberty pin $pin of the tap flop $tap_flop"
    }
    dict set probe_caps $kind [get_property $lib_pin capacitance]
  }

  set tap_rc [dict create clock $clock_rc reset $reset_rc]
  set before [dict create]
  foreach scenario $scenarios {
    lassign $scenario group kind inst net loads pin reach
    if {![dict exists $before $net]} {
      dict set before $net [pin_slews $net]
      write_net_spef $tap_folder/[plain [$net getName]].spef $net
    }
  }

  foreach scenario $scenarios {
    lassign $scenario group kind inst net loads pin reach
    set group_centre [lindex [lsearch -inline -index 0 $group_centres $group] 1]
    set probe_pin [$probe findITerm [expr {$kind eq "clock" ? "CLK" : "RESET_B"}]]
    $probe setLocation [lindex $group_centre 0] [lindex $group_centre 1]
    $probe setPlacementStatus PLACED
    set touched [$net isDoNotTouch]
    $net setDoNotTouch 0
    $probe_pin connect $net
    set name [plain [$net getName]]
    write_net_spef $tap_folder/${name}_$group.spef $net $pin $kind [um $reach]
    read_spef $tap_folder/${name}_$group.spef
    set after [pin_slews $net]
    $probe_pin disconnect
    read_spef $tap_folder/$name.spef
    set again [pin_slews $net]
    $net setDoNotTouch $touched
    if {abs([lindex $again 0] - [lindex [dict get $before $net] 0]) > 0.001} {
      broken [format "tap net %s reads %.3f ns with its own extraction rewritten, %.3f ns before" \
        $name [lindex $again 0] [lindex [dict get $before $net] 0]]
    }
    lassign [dict get $tap_rc $kind] ohms_per_um pf_per_um
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    lappend tap_rows [list $group $kind $inst $net $loads [um $reach] [lindex [dict get $before $net] 0] \
      [lindex $after 0] [lindex $after 1] $limit [expr {[um $reach] * $pf_per_um * 1000}]]
  }
  odb::dbInst_destroy $probe
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc point {value} {
  return [format %.2f [um $value]]
}

proc met {ok} {
  return [expr {$ok ? "met" : "missed"}]
}

say "Spare cells and revision field"
say ""
say "Database  $db_file"
say "Netlist   $netlist_file ($statement_count statements read)"
say ""

say "1 Spare groups"
say ""
say "Each group is listed with the lower left corner and size of its cells' bounding box."
say ""
say [format "%-10s %-12s %9s %9s %7s %7s %6s  %s" Group Place "x um" "y um" "w um" "h um" Cells Check]
foreach row $group_rows {
  lassign $row group kind box count cells checks nearest problems
  lassign $box x0 y0 x1 y1
  say [format "%-10s %-12s %9s %9s %7s %7s %6d  %s" $group $kind [point $x0] [point $y0] \
    [point [expr {$x1 - $x0}]] [point [expr {$y1 - $y0}]] $count [expr {[llength $problems] ? "FAIL" : "PASS"}]]
}
say ""
say "The cells of each group and the checks on them follow. Inputs must be tied to a tie net"
say "of their own group (RESET_B high, all others low, clock pins low), the diode pin and every"
say "output must be open, every cell FIXED and dont_touch, and no tie net may drive more than"
say "$tie_fanout pins."
foreach row $group_rows {
  lassign $row group kind box count cells checks nearest problems
  lassign $checks inputs tied clock_pins clock_low outputs open tie_nets largest_fanout fixed untouched
  say ""
  say "$group"
  set entries {}
  dict for {role inst} [lsort -stride 2 -dictionary -index 0 $cells] {
    lappend entries "$role: [[$inst getMaster] getName]"
  }
  for {set i 0} {$i < [llength $entries]} {incr i 4} {
    say "  [join [lrange $entries $i [expr {$i + 3}]] {, }]"
  }
  say [format "  roles %d of %d, inputs tied %d of %d, clock pins low %d of %d, outputs and diode open %d of %d" \
    [expr {[dict size $wanted] - [llength [lsearch -all $problems "* lacks role *"]]}] [dict size $wanted] \
    $tied $inputs $clock_low $clock_pins $open $outputs]
  say [format "  tie nets %d, largest tie fanout %d, FIXED %d of %d, dont_touch %d of %d" \
    $tie_nets $largest_fanout $fixed $count $untouched $count]
  foreach problem $problems {
    say "  FAIL $problem"
  }
}
say ""

say "2 Clock taps"
say ""
say [format "The %s tree has %d cells and %d leaves (buffers and inverters that drive register" \
  $clock_port [llength $core_tree] [llength $leaves]]
say [format "clock pins), %d of them with fewer than %d loads." [llength $free_leaves] $clock_fanout]
say [format "Of the %d registers, %d have their clock pin on the traced trees of %s." \
  [dict get $counted register] $clocked [join $clock_ports " and "]]
say "The table gives the nearest leaf with a free slot to each group, by x plus y from the"
say "group's centre."
say ""
say [format "%-10s %-40s %-18s %6s %10s" Group Leaf Cell Loads "Dist. um"]
foreach row $group_rows {
  lassign $row group kind box count cells checks nearest
  if {$nearest eq ""} {
    say [format "%-10s %-40s" $group "none"]
    continue
  }
  lassign $nearest leaf reach
  lassign $leaf inst loads
  say [format "%-10s %-40s %-18s %6d %10.1f" $group [plain [$inst getName]] [[$inst getMaster] getName] $loads [um $reach]]
}
say ""

say "3 Distance to the nearest group"
say ""
say "Distances run by x plus y from a cell's centre to the centre of the nearest group."
say [format "Registers are the %d sequential cells outside the clock gates. Logic cells are the %d" \
  [dict get $counted register] [dict get $counted logic]]
say "standard cells left when spares, revision cells, fill, decap and tap cells and the"
say [format "clock trees' %d buffers, inverters and clock gates are taken out, with the registers," \
  [dict get $counted tree]]
say [format "tie cells and diodes of the logic counted in. %d logic cells lie inside the fences %s." \
  $fenced_count [join $fences " and "]]
say ""
say [format "%-10s %-8s %9s %-7s %-10s %9s %9s  %s" Cells Scope "Dist. um" Aim Group "x um" "y um" Cell]
foreach {label reach} [list Registers $register_reach Logic $logic_reach] {
  foreach scope {all outside} entry $reach {
    lassign $entry value inst group
    if {$inst eq ""} {
      say [format "%-10s %-8s %9s" $label $scope none]
      continue
    }
    lassign [centre $inst] x y
    say [format "%-10s %-8s %9.1f %-7s %-10s %9s %9s  %s" $label $scope [um $value] \
      [met [expr {[um $value] <= $distance_aim}]] $group [point $x] [point $y] [plain [$inst getName]]]
  }
}
say ""
say "The scope outside leaves out the cells whose centre lies in one of the fences. The aim"
say "is $distance_aim um, and x and y give the centre of the farthest cell."
say ""

set share [expr {100.0 * $spare_area / $cell_area}]
lassign $share_aim share_low share_high
say "4 Spare count and area"
say ""
say "Standard-cell area is that of every standard cell, spares included, without the decap"
say "(sg13g2_decap_*) and fill (sg13g2_fill_*) cells. The kit has no tap cells."
say ""
say [format "%-28s %12s" Figure Value]
say [format "%-28s %12d" "Groups" [dict size $groups]]
say [format "%-28s %12d" "Spare cells" $spare_count]
say [format "%-28s %12d" "Spare flops" [llength $spare_flops]]
say [format "%-28s %12.1f" "Spare area um2" $spare_area]
say [format "%-28s %12.1f" "Standard-cell area um2" $cell_area]
say [format "%-28s %12.2f" "Spare share %" $share]
say [format "%-28s %12s" "Aim $share_low to $share_high %" \
  [met [expr {$share >= $share_low && $share <= $share_high}]]]
say ""

say "5 Revision field"
say ""
say "Each bit must have both cells of its pair in the netlist and the database, FIXED and"
say "dont_touch, and exactly one of them read by a gate of the read multiplexer. The table"
say "gives the cells found in the netlist and the database, those FIXED and dont_touch, the"
say "cell read in either and the gate that reads it in the database."
say ""
say [format "%-4s %-6s %-6s %-8s %-8s %-6s %s" Bit Cells Held Netlist Database Value Reader]
foreach netlist_row $netlist_rows db_row $db_rows {
  lassign $netlist_row bit netlist_read netlist_readers netlist_present
  lassign $db_row bit db_read readers db_present held
  say [format "%-4s %-6s %-6s %-8s %-8s %-6s %s" $bit $netlist_present/$db_present $held \
    [expr {[llength $netlist_read] == 1 ? "u_$netlist_read" : "-"}] \
    [expr {[llength $db_read] == 1 ? "u_$db_read" : "-"}] \
    [expr {$db_read eq "high" ? 1 : $db_read eq "low" ? 0 : "-"}] [join $readers ", "]]
}
say ""
say [format "Value 0x%02x in the netlist and 0x%02x in the database, wanted 0x%02x." \
  $netlist_value $db_value $revision_wanted]
say ""

say "6 Scan"
say ""
say [format "%d spare flops (cells with an SCD pin and the prefix %s), %d of them off every" \
  [llength $spare_flops] $prefix $unchained]
say "scan chain with SCD and SCE tied low and Q open."
if {[dict size $used] > 0} {
  say "Used spares are left out of these and checked in section 8."
}
say ""

say "7 Taps near the APB register block"
say ""
if {$apb_count > 0} {
  lassign $apb_centre x y
  say [format "The %d cells named %s.* have their centroid at %s, %s um. The %d groups nearest" \
    $apb_count $apb_block [point $x] [point $y] [llength $tap_groups_chosen]]
  say "to it by x plus y from the group's centre are taken, each with its $tap_leaves nearest leaves of the"
} else {
  say "No cell of $apb_block was found, so no group is taken. Each group would get its $tap_leaves nearest"
  say "leaves of the"
}
say "$apb_clock tree and of the $apb_sync reset tree that have fewer than $clock_fanout loads. A clock leaf"
say "is a buffer or inverter of the tree that drives register clock pins with no clock gate between"
say "it and the port, so a flag clocked there sees every cycle. A reset leaf is a net of the tree"
say "from the synchronizer's flops through its bypass mux, buffers and inverters that drives reset"
say [format "pins of registers. The %s tree has %d cells, %d of them clock gates, and %d leaves, %d of" \
  $apb_clock [dict get $apb_counts cells] [dict get $apb_counts gates] [dict get $apb_counts leaves] \
  [dict get $apb_counts gated]]
say [format "them gated. %d leaves are ungated with fewer than %d loads. The reset tree has %d nets, %d" \
  [llength [lsearch -all -index 3 -exact $apb_leaves ""]] $clock_fanout [dict size $reset_nets] [llength $reset_leaves]]
say [format "of them leaves with fewer than %d loads, and reaches %d reset pins of %s registers." \
  $clock_fanout $apb_resets $apb_block]
say ""
say [format "%-10s %9s %9s %10s" Group "x um" "y um" "Dist. um"]
foreach entry $tap_groups_chosen {
  lassign $entry group where reach
  say [format "%-10s %9s %9s %10.1f" $group [point [lindex $where 0]] [point [lindex $where 1]] [um $reach]]
}
say ""
if {[llength $tap_rows] > 0} {
  lassign $clock_rc clock_ohms clock_pf
  lassign $reset_rc reset_ohms reset_pf
  say "Transitions are the worst of the leaf net's load pins at the slow corner, on the routed wires"
  say [format "extracted and scaled by %s as in the flow's timing after routing. After holds one more %s" \
    [dict get $::env(EXTRACTION_CAP_SCALE) slow] $tap_flop]
  say [format "pin (CLK %.2f fF, RESET_B %.2f fF from Liberty) at the group's centre, with a wire from the" \
    [expr {[dict get $probe_caps clock] * 1000}] [expr {[dict get $probe_caps reset] * 1000}]]
  say "net's nearest pin whose length is the distance given, by x plus y. The wire is one pi section"
  say [format "in that net's parasitics at the flow's estimate per um, %.3f ohm and %.4f fF for clock wires" \
    $clock_ohms [expr {$clock_pf * 1000}]]
  say [format "and %.3f ohm and %.4f fF for signal wires, its capacitance scaled as the extraction's. The" \
    $reset_ohms [expr {$reset_pf * 1000}]]
  say "limits are $clock_limit ns on clock pins and $data_limit ns on reset pins."
  say ""
  say [format "%-10s %-6s %-34s %-26s %-16s %5s %8s %7s %7s %7s %6s %-6s %s" Group Kind Net Driver Cell \
    Loads "Dist. um" "Wire fF" "Before" "After" Limit Check Reason]
  foreach row $tap_rows {
    lassign $row group kind inst net loads reach before after worst limit wire_ff
    say [format "%-10s %-6s %-34s %-26s %-16s %5d %8.1f %7.2f %7.3f %7.3f %6.2f %-6s %s" $group $kind \
      [plain [$net getName]] [plain [$inst getName]] [[$inst getMaster] getName] $loads $reach $wire_ff \
      $before $after $limit [expr {$after <= $limit ? "pass" : "miss"}] [expr {$kind eq "clock" ? "ungated" : "reset leaf"}]]
  }
  say ""
}
if {[llength $gated_rows] > 0} {
  say "Gated leaves of $apb_clock with fewer than $clock_fanout loads are not chosen. A flag there would be"
  say "clocked only while its gate is enabled, and whether that enable covers each set and clear of"
  say "the flag is not shown here. The distance is from the leaf net's nearest pin to the nearest"
  say "group above."
  say ""
  say [format "%-34s %5s %-40s %-10s %10s" Leaf Loads Gate Group "Dist. um"]
  foreach row $gated_rows {
    lassign $row name loads gate group reach
    say [format "%-34s %5d %-40s %-10s %10.1f" $name $loads $gate $group [um $reach]]
  }
} else {
  say "No gated leaf of $apb_clock has fewer than $clock_fanout loads."
}
say ""

say "8 Used spares"
say ""
if {$used_file eq ""} {
  say "No list of used spares was given (SPARES_USED), so every spare is checked as unused."
} else {
  say "The list of used spares names [dict size $used] cells. It was read from"
  say "$used_file."
  say "A used cell is checked as a functional cell. No input may stay on a spare tie net unless the"
  say "list keeps it with tied=PIN, an output must drive a load, and a clock pin must hang on a net"
  say "driven by a cell of the [join $clock_ports { or }] tree."
  say ""
  dict for {name entry} [lsort -stride 2 -dictionary -index 0 $used] {
    lassign $entry inst tied
    say "$name ([[$inst getMaster] getName])[expr {[llength $tied] ? ", kept tied: [join $tied {, }]" : ""}]"
    set entries {}
    foreach iterm [$inst getITerms] {
      if {[is_signal $iterm]} {
        set net [$iterm getNet]
        lappend entries "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [plain [$net getName]]}]"
      }
    }
    for {set i 0} {$i < [llength $entries]} {incr i 3} {
      say "  [join [lrange $entries $i [expr {$i + 2}]] {, }]"
    }
  }
  say ""
  say "Spares left unused in each group, of the cells other than its ties:"
  say ""
  say [format "%-10s %6s %6s %6s" Group Cells Used Unused]
  dict for {group cells} [lsort -stride 2 -index 0 $groups] {
    set total 0
    set taken 0
    dict for {role inst} $cells {
      if {[regexp {^tie_(low|high)\d+$} $role]} {
        continue
      }
      incr total
      incr taken [dict exists $used [$inst getName]]
    }
    say [format "%-10s %6d %6d %6d" $group $total $taken [expr {$total - $taken}]]
  }
}
say ""

say "9 Result"
say ""
if {[llength $failures] == 0} {
  say "PASS"
} else {
  say "FAIL, [llength $failures] broken items:"
  foreach failure $failures {
    say "  $failure"
  }
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures] > 0} {
  puts stderr "report_spares: [llength $failures] broken items, first: [lindex $failures 0]"
  exit 1
}
