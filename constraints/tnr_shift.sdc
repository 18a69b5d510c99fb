# ----------------------------------------------------------------------------
# tnr_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set core_period            20.0
set core_setup_uncertainty 0.6
set apb_period             20.0
set apb_setup_uncertainty  0.6

# The tester holds scan enable and test mode high for the whole shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [file normalize [info script]]] tnr_common.sdc]
