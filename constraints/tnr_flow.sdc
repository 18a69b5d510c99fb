# ----------------------------------------------------------------------------
# tnr_flow.sdc  Synthesis and layout constraints
# ----------------------------------------------------------------------------

# Functional clocks with scan enable and test mode left free, so that
# repair also sees the scan shift paths and the reset bypass.
set core_period            7.042
set core_setup_uncertainty 0.2113
set apb_period             20.0
set apb_setup_uncertainty  0.6

source [file join [file dirname [file normalize [info script]]] tnr_common.sdc]

# Test mode selects the APB reset bypass, which drives apb_pready. Only the
# apb_clk launch of test_mode is a real path to that port. The core_clk launch
# exists for the core registers, and is no crossing.
set_false_path -from [get_clocks core_clk] -through [get_ports test_mode] -to [get_ports apb_pready]
