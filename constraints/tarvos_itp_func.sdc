# Tarvos-ITP functional mode

# Units are ps and fF.

# Define the clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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

# Hold scan and test mode off, as the system does in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The port budget helper lies one folder above the signoff command on PATH.
source [file join [file dirname [file normalize [auto_execok signoff]/..]] sdc.tcl]

# Budget the fetch and history inputs
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 420 [get_ports fetch_*]
set_input_delay {*}$core -min 0 [get_ports fetch_*]
set_input_delay {*}$core -max 470 [get_ports hist_*]
set_input_delay {*}$core -min 0 [get_ports hist_*]

# Budget the prediction outputs
set_output_delay {*}$core -max 530 [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# Budget the resolve and redirect inputs
set_input_delay {*}$core -max 640 [get_ports {resolve_* redirect_*}]
set_input_delay {*}$core -min 0 [get_ports {resolve_* redirect_*}]

# Budget the register port
set port [at_mean_arrival cfg_clk]
set_input_delay {*}$port -max 2500 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$port -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$port -max 2500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Bound the scan ports
# The chains carry data only in shift, and the limits give scan ports no budget in this mode. Their
# first and last links still exist here, so bound them to half a core period, as the resets below.
set_max_delay -ignore_clock_latency 588 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 588 -to [get_ports scan_out*]

# Bound the asynchronous resets
# Each reset pin only clears its two-flop synchronizer in this mode. Bound the pin to the clear
# pins, and drop the removal check, which the synchronizer makes harmless.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Bound the clock-domain crossings
# The register handshake crosses as request and acknowledge levels through two-flop synchronizers,
# with address, data and read data held stable until the synchronized level qualifies them. Bound
# every crossing path to one core period without clock latency, and drop its hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
