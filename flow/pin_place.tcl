# ----------------------------------------------------------------------------
# pin_place.tcl  Pins by edge and interface prefix
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Landmarks of the SRAM columns
# ----------------------------------------------------------------------------

set west_srams {}
set east_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  if {[string match $::env(MACRO_WEST_PATTERN) [$inst getName]]} {
    lappend west_srams $entry
  } else {
    lappend east_srams $entry
  }
}
set west_srams [lsort -integer -decreasing -index 0 $west_srams]
set east_srams [lsort -integer -decreasing -index 0 $east_srams]

set west_edge    [microns [lindex $west_srams 0 3]]
set east_edge    [microns [lindex $east_srams 0 2]]
set middle       [expr {($west_edge + $east_edge) / 2.0}]
set band_top     [microns [lindex $west_srams 3 0]]
set channel_low  [microns [lindex $west_srams 2 1]]
set channel_high [microns [lindex $west_srams 1 0]]
set die_width    [microns [$die xMax]]

# ----------------------------------------------------------------------------
# Crossing bus
# ----------------------------------------------------------------------------

# Bit for bit at the same height on both edges, two tracks apart, centred
# on the crossing channel
set entry_ports [concat [ports_matching {xb_in_data*}] [ports_matching {xb_in_be*}] \
  [ports_matching {xb_in_valid}]]
set exit_ports  [concat [ports_matching {xb_out_data*}] [ports_matching {xb_out_be*}] \
  [ports_matching {xb_out_valid}]]
if {[llength $entry_ports] != [llength $exit_ports]} {
  error "crossing bus: [llength $entry_ports] entry and [llength $exit_ports] exit ports"
}

set pitch  [expr {$::env(TRACK_PITCH_Y) * $::env(CROSSING_PIN_TRACKS)}]
set span   [expr {$pitch * ([llength $entry_ports] - 1)}]
set first  [expr {($channel_low + $channel_high - $span) / 2.0}]
set first  [expr {round($first / $::env(TRACK_PITCH_Y)) * $::env(TRACK_PITCH_Y)}]
puts [format "crossing bus: %d pins each side from %.2f to %.2f um, channel %.2f to %.2f um" \
  [llength $entry_ports] $first [expr {$first + $span}] $channel_low $channel_high]

foreach entry $entry_ports exit $exit_ports {
  place_pin -pin_name $entry -layer $::env(CROSSING_PIN_LAYER) \
    -location [list 0 $first] -force_to_die_boundary
  place_pin -pin_name $exit -layer $::env(CROSSING_PIN_LAYER) \
    -location [list $die_width $first] -force_to_die_boundary
  set first [expr {$first + $pitch}]
}

# ----------------------------------------------------------------------------
# Other interfaces
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching {fwd_*}] \
  -region [format "top:%.2f-%.2f" $west_edge $middle]
set_io_pin_constraint -pin_names [ports_matching {ltr_*}] \
  -region [format "top:%.2f-%.2f" $middle $east_edge]
set_io_pin_constraint -pin_names [ports_matching {cur_*}] \
  -region [format "left:0-%.2f" $band_top]
set_io_pin_constraint -pin_names [ports_matching {out_*}] \
  -region [format "right:0-%.2f" $band_top]
set_io_pin_constraint \
  -pin_names [ports_matching {apb_* *_clk *_rst_n scan_* test_mode}] \
  -region "bottom:*"

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

save_stage 3_pins
