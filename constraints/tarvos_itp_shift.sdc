# Tarvos-ITP scan shift mode

# Units are ps and fF.

# Define the clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros twice as much, because they have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Give the macros' setup and hold checks the same 10%
# OpenSTA scales a hold check by the early factor and a setup check by the
# late one, so both are above 1.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]

# Hold scan enable and test mode on, as the tester does while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The helper lies one folder above the signoff command on PATH.
source [file join [file dirname [file normalize [auto_execok signoff]/..]] sdc.tcl]

# Budget the ports on clk
# In test mode the reset pins reach the flops directly, so rst_n is an ordinary input here.
set core [at_mean_arrival clk]
set core_inputs [get_ports {fetch_* hist_* resolve_* redirect_* rst_n
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pred_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Budget the ports on cfg_clk
# Chain 7 holds the cfg_clk flops.
set port [at_mean_arrival cfg_clk]
set port_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rst_n scan_in[7]}]
set port_outputs [get_ports {cfg_ack cfg_rdata* scan_out[7]}]
set_input_delay {*}$port -max 2500 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 2500 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

# Bound the clock-domain crossings
# No chain crosses between the clocks, and the functional crossings stay two-flop synchronizers
# beside held data. Bound them as in functional mode, to one core period without clock latency,
# and drop their hold checks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
