# ----------------------------------------------------------------------------
# scan_replace.tcl  Every flop swapped for its scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 3_pins

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flops have two more pins, so each flop is made anew under its
# own name, with its nets and its fence. Scan data pins stay open until
# the chains are stitched after global placement.
set swapped 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" &&
        [$master findMTerm SCE] eq "NULL"} {
      lappend plain_flops "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [dict get $scan_twin $master_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

puts "scan replacement: $swapped flops swapped"

if {[llength $plain_flops] > 0} {
  error "flops without a scan twin: [join [lrange $plain_flops 0 9] {, }]"
}

save_stage 4_scan
