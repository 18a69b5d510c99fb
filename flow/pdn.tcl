# ----------------------------------------------------------------------------
# pdn.tcl  Power grid on Metal5 and TopMetal1
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

# Metal5 runs parallel to the rails and leaves no room for their stacks,
# so the cells take their supply straight from TopMetal1 and Metal5 is
# kept for signals outside the SRAMs.
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 60.0 -offset 15.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 pins VDD!, VDDARRAY! and VSS!. The
# pitch reaches both the periphery and the array band in R0 and in MX, and
# the offset keeps every strap clear of the band ends, where a strap that
# grazes a pin gets no via.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTER) \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 2.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
