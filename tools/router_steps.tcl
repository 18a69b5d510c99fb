# ----------------------------------------------------------------------------
# router_steps.tcl  Layout steps that use the router's own commands
# ----------------------------------------------------------------------------

# Extraction for timing with the platform's rules
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Opens, shorts and dangling wires of the routed design
proc check_routed_wiring {} {
  check_wiring
}

# GDS of the layout, merged with the cells' and the SRAM's own GDS
proc write_layout_gds {tech cells allow_empty file} {
  write_gds -tech $tech -cells $cells -allow_empty $allow_empty $file
}

# Wire estimates that follow the extraction rules rather than the
# per-layer values of set_layer_rc
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}
