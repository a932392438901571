# Gaillardia-HMA top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.7087
uncertainty_ns = [0.05, 0.2913]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 19.4175
uncertainty_ns = [0.05, 0.5825]

[[timing.clock]]
name = ["pt_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["smp_valid", "smp_ready", "smp_data"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tuser"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]
name = ["pt_in", "pt_out"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Outline at RTL freeze: four partitions, a 1.0 mm spine and 30 um channels (die 3940.80 x
# 3764.88 um), with 0.5% for a change of the spine's column
[[goal]]
figure = "die_area_um2"
max = 14910000
