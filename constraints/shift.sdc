# vector_rename, scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 100 MHz from one tester clock, so they are timed
# together in the same phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a typical view only, so their delays carry
# twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Test
# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {dispatch_valid* dispatch_instr* uop_ready writeback_* retire_* branch_* scan_en scan_in*}]
set core_outputs [get_ports {dispatch_ready* vl_result_* uop_valid* uop_data* uop_scalar_* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Asynchronous inputs
# Each raw reset is asynchronous and enters only the first stage of its
# two-flop reset synchroniser, so it is bounded like a crossing. Its input
# delay keeps that register's input a constrained endpoint.
set_input_delay {*}$core -max 500 [get_ports core_rst_n]
set_input_delay {*}$ring -max 500 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronisers take a reset edge at any time, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings
# In shift every flop loads its scan input, so a functional path from one
# clock into the other ends on a D pin that captures nothing. These are the
# crossings that the functional mode bounds with set_max_delay. Scan paths
# between the clocks end on SI pins and keep their hold checks.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ring.free_copy*_reg/D u_ring.log_copy*_reg/D u_ring.queue_copy*_reg/D u_ring.u_core_running_sync.first_stage*_reg/D u_ring.u_count_acknowledge_sync.first_stage*_reg/D u_ring.u_ring_running_echo_sync.first_stage*_reg/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring.dispatch_hold_reg/D u_ring.rename_width*_reg/D u_ring.u_core_running_echo_sync.first_stage*_reg/D u_ring.u_count_request_sync.first_stage*_reg/D u_ring.u_mode_toggle_sync.first_stage*_reg/D u_ring.u_ring_running_sync.first_stage*_reg/D}]
