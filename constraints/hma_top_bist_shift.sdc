# hma_top release 2.2, scan shift mode: release 2.0's, with each reset bounded only into its
# synchronizers

# Clocks
# Every clock shifts at 20 MHz from its own port, edges aligned.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name lite_clk -period 50.0 [get_ports lite_clk]
create_clock -name pt_clk -period 50.0 [get_ports pt_clk]
set_clock_uncertainty -setup 1.5 [get_clocks {core_clk lite_clk pt_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lite_clk pt_clk}]

# pt_clk is asynchronous to core_clk and lite_clk, but no signal passes between the
# pass-through stages and the rest, so no clock groups are declared. A path that appeared
# between them would then be timed and reported rather than hidden.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: reset synchronizers bypassed and memory enables held low.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]
set pt [at_mean_arrival pt_clk]

# Core ports and chains
set core_inputs [get_ports {smp_valid smp_data[*] m_axis_tready scan_en test_mode}]
set core_outputs [get_ports {smp_ready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Lite ports and chain
set lite_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready scan_in[20]}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] scan_out[20]}]
set_input_delay {*}$lite -max 10.0 $lite_inputs
set_input_delay {*}$lite -min 0.0 $lite_inputs
set_output_delay {*}$lite -max 10.0 $lite_outputs
set_output_delay {*}$lite -min 0.0 $lite_outputs
# No logic reads the byte-offset bits of the addresses, so they are held, to leave no port
# untimed.
set_case_analysis 0 [get_ports {s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]}]

# Pass-through ports and chain
set_input_delay {*}$pt -max 10.0 [get_ports {pt_in[*] scan_in[21]}]
set_input_delay {*}$pt -min 0.0 [get_ports {pt_in[*] scan_in[21]}]
set_output_delay {*}$pt -max 10.0 [get_ports {pt_out[*] scan_out[21]}]
set_output_delay {*}$pt -min 0.0 [get_ports {pt_out[*] scan_out[21]}]

# Resets
# The resets stay asynchronous in shift: test mode holds the synchronized resets inactive, but
# the raw resets still reach the synchronizers. Each is tied to its domain's clock by an input
# delay of zero, bounded into its synchronizers' pins by the shift port budget, and given a
# zero minimum delay in place of hold, which does not apply.
set core_reset_ends [get_pins {u_reset.u_core_sync.stage*/RESET_B u_reset.u_core_crossing_sync.stage1*/D}]
set lite_reset_ends [get_pins {u_reset.u_lite_sync.stage1*/D}]
set pt_reset_ends [get_pins {u_reset.u_pt_sync.stage*/RESET_B}]
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ends
set_min_delay 0.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ends
set_input_delay {*}$lite 0.0 [get_ports lite_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports lite_rst_n] -to $lite_reset_ends
set_min_delay 0.0 -ignore_clock_latency -from [get_ports lite_rst_n] -to $lite_reset_ends
set_input_delay {*}$pt 0.0 [get_ports pt_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports pt_rst_n] -to $pt_reset_ends
set_min_delay 0.0 -ignore_clock_latency -from [get_ports pt_rst_n] -to $pt_reset_ends
