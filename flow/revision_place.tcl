# ----------------------------------------------------------------------------
# revision_place.tcl  Revision tie pairs beside the read multiplexer
# ----------------------------------------------------------------------------

# Each bit's tie-high and tie-low cell go side by side next to the gate of
# the APB read multiplexer that reads the pair, and stay there, so that a
# metal-only change moves one short connection. Sourced before the
# detailed placement, which legalizes the other cells around them.
set revision_block [ord::get_db_block]
set revision_site  [find_site $::env(PLACE_SITE)]
set revision_row   [$revision_site getHeight]

set revision_fixed {}
foreach inst [$revision_block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend revision_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$revision_block getBlockages] {
  set box [$blockage getBBox]
  lappend revision_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc revision_clear {box} {
  lassign $box x0 y0 x1 y1
  foreach other $::revision_fixed {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

set pairs [dict create]
foreach inst [$revision_block getInsts] {
  if {[string match $::env(REVISION_CELL_PATTERN) [$inst getName]] &&
      [regexp {g_bit\[(\d+)\]\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit kind]} {
    dict set pairs $bit $kind $inst
  }
}
if {[dict size $pairs] != 8} {
  error "[dict size $pairs] revision bits in the netlist, wanted 8"
}

dict for {bit cells} [lsort -stride 2 -integer -index 0 $pairs] {
  if {![dict exists $cells high] || ![dict exists $cells low]} {
    error "revision bit $bit lacks one cell of its pair"
  }
  set high [dict get $cells high]
  set low  [dict get $cells low]

  # The cell whose output is read, and the gate that reads it
  set reader ""
  foreach cell [list $high $low] {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set reader [$load getInst]
        }
      }
    }
  }
  if {$reader eq ""} {
    error "revision bit $bit drives no gate"
  }

  # The row of the gate, left of it or else right of it, moving outwards
  lassign [$reader getLocation] reader_x reader_y
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set site_width [$revision_site getWidth]
  set spot ""
  for {set step 0} {$step < 200 && $spot eq ""} {incr step} {
    foreach x [list [expr {$reader_x - $width - $step * $site_width}] \
                    [expr {$reader_x + [[$reader getMaster] getWidth] + $step * $site_width}]] {
      set box [list $x $reader_y [expr {$x + $width}] [expr {$reader_y + $revision_row}]]
      if {[revision_clear $box]} {
        set spot $x
        lappend revision_fixed $box
        break
      }
    }
  }
  if {$spot eq ""} {
    error "no room for revision bit $bit beside [$reader getName]"
  }
  $high setOrient [$reader getOrient]
  $low  setOrient [$reader getOrient]
  $high setLocation $spot $reader_y
  $low  setLocation [expr {$spot + [[$high getMaster] getWidth]}] $reader_y
  foreach cell [list $high $low] {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
  }
  puts [format "revision bit %d: pair at %.2f %.2f beside %s" $bit \
    [expr {double($spot) / [$revision_block getDbUnitsPerMicron]}] \
    [expr {double($reader_y) / [$revision_block getDbUnitsPerMicron]}] [$reader getName]]
}
