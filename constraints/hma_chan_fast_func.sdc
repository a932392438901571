# hma_chan release 2.0, functional mode: release 1.0's constraints with core_clk at 115 MHz

# Core clock
create_clock -name core_clk -period 8.6956 [get_ports core_clk]
set_clock_uncertainty -setup 0.2913 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls are low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset bypass and memory-enable hold are off in functional operation
set_case_analysis 0 [get_ports test_mode]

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
# Every signal that crosses the partition edge is registered on both sides. Of the
# 8.4043 ns left after setup uncertainty at 115 MHz, the top keeps 4.0 ns for its register and
# the wire across the spine, and the partition gets 4.0 ns for its own port paths, which
# leaves 0.4043 ns for the skew between the two registers (release 2.0 timing budget,
# section Partition crossings).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {bg_* sc_* cfg_* ro_req ro_row_parity ro_addr* scan_in* scan_en test_mode}]
set data_outputs [get_ports {st_* ro_data* scan_out*}]
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Reset
# rst_n comes from the top's reset synchronizer, which releases it on a core clock edge, so
# the release is timed both ways (recovery and removal) in the same share as the other
# inputs. Assertion is asynchronous and needs no timing.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
