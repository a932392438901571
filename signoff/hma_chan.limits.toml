# Gaillardia-HMA channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.7087
uncertainty_ns = [0.05, 0.2913]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Outline at RTL freeze: 53% utilization of the core by cells and SRAMs (die 1460.16 x 1855.98 um)
[[goal]]
figure = "die_area_um2"
max = 2710100
