# hma_chan release 2.0, scan shift mode: release 1.0's, since shift stays at 20 MHz

# Core clock at the tester's shift rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# Clock gates open, resets bypassed and memory enables held low while shifting
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# The chains run straight to the top's scan ports, whose budget is 10 ns in shift. We
# allow another 10 ns for the wires and repeaters across the top, so 20 ns each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {bg_* sc_* cfg_* ro_req ro_row_parity ro_addr* scan_in* scan_en test_mode}]
set data_outputs [get_ports {st_* ro_data* scan_out*}]
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Reset
# rst_n comes from the top's reset synchronizer, released on a core clock edge, and takes
# the same budget as the other inputs.
set_input_delay {*}$outside -max 20.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
