# ----------------------------------------------------------------------------
# tnr_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

set core_period            7.042
set core_setup_uncertainty 0.2113
set apb_period             20.0
set apb_setup_uncertainty  0.6

# Scan shift and test mode are held off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [file normalize [info script]]] tnr_common.sdc]
