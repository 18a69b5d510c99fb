# ----------------------------------------------------------------------------
# tnr_common.sdc  Clocks, port budgets and crossings of tnr
# ----------------------------------------------------------------------------

# Periods, setup uncertainties and case analysis come from the mode file

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $apb_setup_uncertainty  [get_clocks apb_clk]
set_clock_uncertainty -hold  0.05                    [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Bound every crossing by one functional
# core_clk period, the shorter receiving period, so that shadow settings and
# status bits settle at least a cycle before the two-flop synchronized
# request or acknowledge reads them.
set_max_delay -ignore_clock_latency 7.042 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.042 -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Hold between asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# A fifth of the core period on data nets, and the tree's own aim on clocks
set_max_transition 1.4 [current_design]
set_max_transition -clock_path 0.21 [all_clocks]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# core_clk: window feeds
# ----------------------------------------------------------------------------

set feed_inputs  [get_ports {fwd_tdata* fwd_tvalid fwd_tlast fwd_tuser* ltr_tdata* ltr_tvalid ltr_tlast ltr_tuser*}]
set feed_outputs [get_ports {fwd_tready ltr_tready}]

set_input_delay  {*}$core_outside -max 3.8 $feed_inputs
set_input_delay  {*}$core_outside -min 0.0 $feed_inputs
set_output_delay {*}$core_outside -max 2.8 $feed_outputs
set_output_delay {*}$core_outside -min 0.0 $feed_outputs

# ----------------------------------------------------------------------------
# core_clk: current blocks
# ----------------------------------------------------------------------------

set current_inputs  [get_ports {cur_tdata* cur_tvalid cur_tlast cur_tuser*}]
set current_outputs [get_ports cur_tready]

set_input_delay  {*}$core_outside -max 2.8 $current_inputs
set_input_delay  {*}$core_outside -min 0.0 $current_inputs
set_output_delay {*}$core_outside -max 2.8 $current_outputs
set_output_delay {*}$core_outside -min 0.0 $current_outputs

# ----------------------------------------------------------------------------
# core_clk: output
# ----------------------------------------------------------------------------

set output_inputs  [get_ports out_tready]
set output_outputs [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]

set_input_delay  {*}$core_outside -max 2.8 $output_inputs
set_input_delay  {*}$core_outside -min 0.0 $output_inputs
set_output_delay {*}$core_outside -max 2.8 $output_outputs
set_output_delay {*}$core_outside -min 0.0 $output_outputs

# ----------------------------------------------------------------------------
# core_clk: crossing bus
# ----------------------------------------------------------------------------

set bus_inputs  [get_ports {xb_in_data* xb_in_be* xb_in_valid}]
set bus_outputs [get_ports {xb_out_data* xb_out_be* xb_out_valid}]

set_input_delay  {*}$core_outside -max 3.5 $bus_inputs
set_input_delay  {*}$core_outside -min 0.0 $bus_inputs
set_output_delay {*}$core_outside -max 3.5 $bus_outputs
set_output_delay {*}$core_outside -min 0.0 $bus_outputs

# ----------------------------------------------------------------------------
# apb_clk: APB
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 7 run on core_clk and chain 8 on apb_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs   [get_ports {scan_in[8]}]
set apb_scan_outputs  [get_ports {scan_out[8]}]

set_input_delay  {*}$core_outside -max 2.8 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.8 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay  {*}$apb_outside -max 2.8 $apb_scan_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max 2.8 $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs

# The scan enable and test mode reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_outside -max 2.8 $test_inputs
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_input_delay  {*}$apb_outside  -max 2.8 -add_delay $test_inputs
set_input_delay  {*}$apb_outside  -min 0.0 -add_delay $test_inputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# apb_rst_n falls under the APB port budget by its name
set_input_delay {*}$core_outside -max 2.8 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside  -max 9.0 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside  -min 0.0 [get_ports apb_rst_n]

# The reset pins are asynchronous. Bound the spread of each one to the
# registers, through the reset synchronizers and the test bypass, by one
# functional period of the clock that it resets, in place of recovery.
set_max_delay -ignore_clock_latency 7.042 -from [get_ports core_rst_n] -to [all_registers]
set_max_delay -ignore_clock_latency 20.0  -from [get_ports apb_rst_n]  -to [all_registers]

# Removal from the pins has no edge to check against, because release is
# synchronized in functional operation and the pins stay high in scan shift
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers]
