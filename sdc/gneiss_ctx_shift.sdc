# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift mode selects the scan inputs of every flop and hands both reset pins straight to their
# domains, so that the tester controls the resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files have a typical view only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# pipeline interface
set pipe_inputs [get_ports -filter "direction == input" pipe_*]
set pipe_outputs [get_ports -filter "direction == output" pipe_*]
set_input_delay {*}$core -max 390 $pipe_inputs
set_input_delay {*}$core -min 0 $pipe_inputs
set_output_delay {*}$core -max 390 $pipe_outputs
set_output_delay {*}$core -min 0 $pipe_outputs

# load return and snoop interface
set south_inputs [get_ports {lret_valid lret_tag* lret_data* snoop_*}]
set_input_delay {*}$core -max 555 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 555 [get_ports lret_credit]
set_output_delay {*}$core -min 0 [get_ports lret_credit]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains
# Chains 0 to 7 shift on clk and chain 8 on ring_clk, so no chain crosses between the clocks.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# clock crossings
# clk and ring_clk are asynchronous in shift mode too. The functional crossings keep the bound of
# one shift period, and no chain crosses between the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# With test_mode held, each reset pin drives the reset of every register in its domain directly.
# It must settle within one shift period and carries no hold relation to the shift clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
