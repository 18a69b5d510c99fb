# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 6_global_place

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL" &&
    [llength [$master getMTerms]] == 4}]
}

# Synthesis shares one tie cell between the scan outputs and constant
# inputs elsewhere, and placement may buffer it. Once the port is gone, the
# buffers are taken out and their loads moved onto the tie net. The net
# still carries the port's name, which the written netlist would turn into
# a second driver of the port, so a net with loads left is renamed and one
# without is removed with its tie cell.
proc release_tie_net {net port_name} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    }
  }
  while {[llength $buffers] > 0} {
    set buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set out_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$out_net eq "NULL"} {
      continue
    }
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $net
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      }
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbNet_destroy $out_net
  }

  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    puts "$port_name: tie cell removed"
  } elseif {[$::block findBTerm [$net getName]] ne "NULL"} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_tie"
    puts "$port_name: tie net kept for $loads loads as [$net getName]"
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# Spare flops have their clock tied low and stay off the chains
set flops [dict create]
set spares_skipped 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spares_skipped
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has clocks {$clocks}, not one"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [lindex $clocks 0] [list $inst $x $y]
}

puts "scan stitch: $spares_skipped spare flops skipped"

set chains [dict create]
set index 0
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  dict lappend chains $clock $index
  incr index
}

foreach clock [dict keys $flops] {
  if {![dict exists $chains $clock]} {
    error "[llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each clock's flops are cut into vertical slices of equal count, west to
# east, one slice a chain. A chain snakes up and down four columns of its
# slice, so it starts and ends near its ports on the south edge.
set columns_per_chain 4
set order [dict create]
foreach clock [dict keys $chains] {
  if {![dict exists $flops $clock]} {
    error "chains on $clock, which clocks no scan flop"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set chain_list [dict get $chains $clock]

  set ports {}
  foreach chain $chain_list {
    set pin [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getBBox]
    lappend ports [list $chain [$pin xMin]]
  }
  set chain_list {}
  foreach entry [lsort -integer -index 1 $ports] {
    lappend chain_list [lindex $entry 0]
  }

  set count [llength $members]
  set slices [llength $chain_list]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $count / $slices}]
    set last  [expr {($slice + 1) * $count / $slices - 1}]
    set slice_members [lrange $members $first $last]

    set sequence {}
    set slice_count [llength $slice_members]
    for {set column 0} {$column < $columns_per_chain} {incr column} {
      set column_members [lrange $slice_members \
        [expr {$column * $slice_count / $columns_per_chain}] \
        [expr {($column + 1) * $slice_count / $columns_per_chain - 1}]]
      if {$column % 2 == 0} {
        set column_members [lsort -integer -index 2 $column_members]
      } else {
        set column_members [lsort -integer -decreasing -index 2 $column_members]
      }
      foreach member $column_members {
        lappend sequence [lindex $member 0]
      }
    }

    # A chain must not end on the first stage of a synchronizer, so the
    # nearest other flop is moved to the end.
    for {set position [expr {[llength $sequence] - 1}]} {$position >= 0} {incr position -1} {
      if {![string match $::env(SYNC_FIRST_STAGE) [[lindex $sequence $position] getName]]} {
        break
      }
    }
    if {$position < 0} {
      error "chain [lindex $chain_list $slice] holds only synchronizer first stages"
    }
    set tail [lindex $sequence $position]
    set sequence [lreplace $sequence $position $position]
    lappend sequence $tail

    dict set order [lindex $chain_list $slice] $sequence
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::flow_dir/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $order]] {
  set sequence [dict get $order $chain]
  set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  foreach inst $sequence {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The scan output is tied low in the RTL until it is stitched
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    release_tie_net $tie_net [$out_port getName]
  }
  $out_port connect $previous

  set clock [lindex $::env(SCAN_CHAIN_CLOCKS) $chain]
  puts [format "chain %d: %s, %d flops, ends at %s" $chain $clock \
    [llength $sequence] [[lindex $sequence end] getName]]
  puts $report "chain $chain $clock [llength $sequence]"
  foreach inst $sequence {
    puts $report "  [$inst getName]"
  }
}
close $report

# Scan data pins are timed only from here on
check_constraints

save_stage 7_stitch
