# clocks
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional use keeps scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# The chains carry no data in functional use. Their ports get a short outside delay so that no
# path is left unconstrained, and the shift mode gives them their real budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# clock crossings
# clk and ring_clk are asynchronous. Each crossing passes a two-flop synchronizer or is held
# under a synchronized request, so its data must settle within one clk period and has no hold
# relation to the other clock.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# The reset pins are asynchronous and pass a two-flop synchronizer on both edges. Each must
# reach its synchronizer within one period of its own clock, and carries no hold relation.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
