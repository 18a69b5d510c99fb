# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed and extracted design
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common.tcl

load_stage 11_detail_route {slow fast}

set reports $::flow_dir/reports/12_eco
file mkdir $reports

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The flow's constraints leave scan enable free, so these figures cover the
# paths of both modes. Each mode alone is reported a corner a session.
proc report_eco {name} {
  set file [open $::reports/$name.rpt w]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      tee -quiet -variable text [list report_checks -path_delay $delay -corner $corner \
        -format end -group_path_count 3 -digits 3]
      puts $file "$check $corner\n$text"
    }
  }
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  puts $file "transition and capacitance\n$text"
  close $file
}

# The parasitics come from a session of their own, so that extraction
# keeps its hands off this database
read_corner_parasitics $::flow_dir/11_detail_route {slow fast}
report_eco before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------

# A net is routed again if any of its pins changed, moved or changed cell
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# Decap cells were laid before detailed routing, where they stay clean of
# rule M1.b. They go back where no new cell took their place, and only the
# gaps left take plain fill.
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [string match sg13g2_decap_* [$master getName]]} {
    lappend spacers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set original_cells [dict create]
set original_places [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [[$inst getMaster] getName]
  dict set original_places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Next larger drive of a cell's family, or none
proc next_drive {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> family drive]} {
    return ""
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $lib_cell] -> size] && $size > $drive &&
        [lsearch $::env(DONT_USE_CELLS) [get_name $lib_cell]] < 0} {
      lappend sizes $size
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return ${family}_[lindex [lsort -integer $sizes] 0]
}

global_route -start_incremental

# The flow's timing takes the nets of tie cells as logic constants and
# checks no transition on them, while sign-off times their wires. Every
# buffer and inverter that a tie cell drives, directly or through others,
# is sized by the extracted capacitance of its output net instead, at most
# 0.15 pF per unit of drive (an inv_1 reaches 1.4 ns at about 0.22 pF at the
# slow corner).
set tie_load_per_drive 0.15

proc size_tie_trees {} {
  set found [dict create]
  set frontier {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![$cell isDoNotTouch] && ![dict exists $found [$cell getName]] &&
            [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} {
          dict set found [$cell getName] 1
          lappend frontier $cell
        }
      }
    }
  }
  set resized 0
  foreach name [dict keys $found] {
    set inst [$::block findInst $name]
    regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> family drive
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getName]
      }
    }
    if {$output eq ""} {
      continue
    }
    tee -quiet -variable text [list report_net -corner slow -digits 3 $output]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> load] &&
        ![regexp {Total capacitance: *([0-9.]+)} $text -> load]} {
      error "no capacitance for tie tree net $output: $text"
    }
    set needed $drive
    foreach size {1 2 4 8} {
      if {$size >= $drive} {
        set needed $size
        if {$load <= $size * $::tie_load_per_drive} {
          break
        }
      }
    }
    if {$needed > $drive} {
      replace_cell [get_cells $name] ${family}_$needed
      puts [format "tie trees: %s %s_%d to _%d for %.3f pF" $name $family $drive $needed $load]
      incr resized
    }
  }
  puts [format "tie trees: %d buffers and inverters, %d resized" [dict size $found] $resized]
}
size_tie_trees

repair_design

# Clock transitions on the extracted wires, ahead of the hold repair
source flow/clock_slew.tcl
repair_clock_slew $::env(CLOCK_MAX_SLEW) $::env(CLOCK_SLEW_PASSES)

# Drive: a cell that takes longer than the limit on one of the worst setup
# paths gets the next larger drive of its kind, or a buffer on its output
# where it has none, a few rounds over
proc slow_stages {} {
  tee -quiet -variable text [list report_checks -path_delay max -corner slow \
    -group_path_count $::env(DRIVE_PATHS) -endpoint_path_count 1 -format full -fields {input_pin} -digits 3]
  set found [dict create]
  set input_delay 0.0
  set input ""
  foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line]} {
      set input ""
    }
    if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin cell]} {
      continue
    }
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] ||
        [[$inst getMaster] isBlock]} {
      set input ""
      continue
    }
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $pin
      set input_delay $delay
    } elseif {$input ne ""} {
      if {$input_delay + $delay > $::env(DRIVE_STAGE_LIMIT)} {
        dict set found $inst_name [expr {$input_delay + $delay}]
      }
      set input ""
    }
  }
  return $found
}

proc drive {} {
  set drive_resized 0
  set drive_buffered 0
  set block $::block
  for {set round 1} {$round <= $::env(DRIVE_ROUNDS)} {incr round} {
    set stages [slow_stages]
    puts [format "drive: round %d, %d stages over %.2f ns" $round [dict size $stages] $::env(DRIVE_STAGE_LIMIT)]
    if {[dict size $stages] == 0} {
      break
    }
    dict for {name delay} $stages {
      set inst [$block findInst $name]
      set larger [next_drive [[$inst getMaster] getName]]
      if {$larger ne ""} {
        replace_cell [get_cells $name] $larger
        incr drive_resized
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            insert_buffer -buffer_cell $::env(DRIVE_BUFFER) -net [get_nets [[$iterm getNet] getName]] \
              -buffer_name drive -net_name drive
            incr drive_buffered
          }
        }
      }
    }
  }
  puts "drive: $drive_resized cells resized, $drive_buffered buffers added"
}

# Setup repair can leave buffers of its own that are slow stages, so the
# drive runs again after it
drive
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
drive
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that kept their size stay where they are, so only new and resized
# cells take legal sites
proc legalize_changed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::original_cells $name] &&
        [dict get $::original_cells $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_changed_cells

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    incr added
  } elseif {[dict get $original_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $original_cells] + $added - [llength [$block getInsts]]}]
puts [format "ECO: %d cells added, %d resized, %d removed, %d nets routed again" \
  $added $resized $removed $touched]

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_changed_cells
  detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}

set changed_rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name] ||
      [dict get $original_cells $name] ne [[$inst getMaster] getName] ||
      [dict get $original_places $name] ne [$inst getLocation]} {
    set box [$inst getBBox]
    dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set restored 0
foreach spacer $spacers {
  lassign $spacer name master location orient
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $changed_rows $y]} {
    foreach span [dict get $changed_rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts [format "ECO: %d of %d decap cells back in place" $restored [llength $spacers]]

# Fill laid after routing is plain, since decap cells would break rule M1.b
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/check_placement.rpt

check_routed_wiring
detailed_route -check_only -output_drc $reports/detail_route_drc_final.rpt
if {[file size $reports/detail_route_drc_final.rpt] > 0} {
  error "the router leaves markers after the ECO, see $reports/detail_route_drc_final.rpt"
}

if {$antennas > 0} {
  error "$antennas antenna violations remain after the ECO"
}

save_stage 12_eco

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# After the database is written, since extraction drops the router's patches
read_extracted_parasitics $reports/12_eco {slow fast}
report_eco after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set summary [open $reports/summary.txt w]
foreach {name value} [list cells_added $added cells_resized $resized cells_removed $removed \
                           nets_routed $touched antenna_violations $antennas] {
  puts $summary [format "%-20s %d" $name $value]
}
close $summary
