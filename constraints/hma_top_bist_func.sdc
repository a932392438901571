# hma_top release 2.2, functional mode: release 2.0's clocks and budgets, with each reset bounded
# only into its synchronizers

# Clocks
create_clock -name core_clk -period 8.6956 [get_ports core_clk]
set_clock_uncertainty -setup 0.2913 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lite_clk is core_clk divided by two outside the block, rising edges aligned. Its period is
# written as exactly twice the core period so that the timer sees the edges coincide.
create_clock -name lite_clk -period 17.3912 -waveform {0 8.6956} [get_ports lite_clk]
set_clock_uncertainty -setup 0.5825 [get_clocks lite_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lite_clk]

create_clock -name pt_clk -period 8.0 [get_ports pt_clk]
set_clock_uncertainty -setup 0.24 [get_clocks pt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pt_clk]

# pt_clk is asynchronous to core_clk and lite_clk, but no signal passes between the
# pass-through stages and the rest, so no clock groups are declared. A path that appeared
# between them would then be timed and reported rather than hidden.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off: reset synchronizers act and memory enables are free.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]
set pt [at_mean_arrival pt_clk]

# Samples
set_input_delay {*}$core -max 3.9 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core -max 3.9 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# Readout stream
set_input_delay {*}$core -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 5.3 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# Configuration
set lite_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$lite -max 9.7 $lite_inputs
set_input_delay {*}$lite -min 0.0 $lite_inputs
set_output_delay {*}$lite -max 9.7 $lite_outputs
set_output_delay {*}$lite -min 0.0 $lite_outputs
# No logic reads the byte-offset bits of the addresses, so they are held, to leave no port
# untimed.
set_case_analysis 0 [get_ports {s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]}]

# Pass-through
set_input_delay {*}$pt -max 3.6 [get_ports {pt_in[*]}]
set_input_delay {*}$pt -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$pt -max 3.6 [get_ports {pt_out[*]}]
set_output_delay {*}$pt -min 0.0 [get_ports {pt_out[*]}]

# Scan ports
# Chains 0 to 19 shift on core_clk, 20 on lite_clk and 21 on pt_clk. In this mode the flops'
# scan inputs are deselected and the ports carry no functional data, so they take the shift
# mode's share of the period (10 ns in 50) as their budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 1.9 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 1.9 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$lite -max 3.9 [get_ports {scan_in[20]}]
set_input_delay {*}$lite -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$lite -max 3.9 [get_ports {scan_out[20]}]
set_output_delay {*}$lite -min 0.0 [get_ports {scan_out[20]}]
set_input_delay {*}$pt -max 1.6 [get_ports {scan_in[21]}]
set_input_delay {*}$pt -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$pt -max 1.6 [get_ports {scan_out[21]}]
set_output_delay {*}$pt -min 0.0 [get_ports {scan_out[21]}]

# Resets
# Each reset is asynchronous and enters two-stage synchronizers in its own domain, and only
# those. The input delay of zero ties each to its domain's clock, a bound of one period keeps
# the wire to the synchronizers short, and the zero minimum delay stands in for hold, which
# does not apply. The bounds name the synchronizers' pins, so any other path from a reset pin
# would be timed as an ordinary input and show up.
set core_reset_ends [get_pins {u_reset.u_core_sync.stage*/RESET_B u_reset.u_core_crossing_sync.stage1*/D}]
set lite_reset_ends [get_pins {u_reset.u_lite_sync.stage1*/D}]
set pt_reset_ends [get_pins {u_reset.u_pt_sync.stage*/RESET_B}]
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_max_delay 8.6956 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ends
set_min_delay 0.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ends
set_input_delay {*}$lite 0.0 [get_ports lite_rst_n]
set_max_delay 17.3912 -ignore_clock_latency -from [get_ports lite_rst_n] -to $lite_reset_ends
set_min_delay 0.0 -ignore_clock_latency -from [get_ports lite_rst_n] -to $lite_reset_ends
set_input_delay {*}$pt 0.0 [get_ports pt_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pt_rst_n] -to $pt_reset_ends
set_min_delay 0.0 -ignore_clock_latency -from [get_ports pt_rst_n] -to $pt_reset_ends
