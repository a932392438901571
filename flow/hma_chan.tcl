# hma_chan layout settings

# Outline
# Sized for 53% of the core in cells and SRAMs once routed. The routed partition had
# 371,400 um2 of cells, so with the SRAMs' 1,056,700 um2 it holds 1.428 mm2. A core of 489
# rows (1848.42 um) gives 53.26%, which leaves about a quarter point either way for the cell
# area to move with the denser placement. The width is two SRAMs and a channel for the port
# logic; the height follows. The die lies on the site grid in x (0.48 um) and on the row and
# Metal1/Metal3 track grid in y (3.78 um, nine tracks of 0.42 um).
set die_width 1460.16
set die_height 1855.98
set core_margin_x 4.80
set core_margin_y 3.78
set target_utilization 53.0

# SRAM strips
# Two strips of two banks along the north and south edges. The macro's pins lie on its
# bottom edge, so the north strip stands R0 and the south strip MX, both facing the band.
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_halo_x 10.0
set sram_halo_y 15.0
# The macros' n-wells and buried n-layers reach their edges, and the kit wants 3.2 um of
# p-well between buried n-layers of different nets, so the two macros of a strip stand
# 4.8 um apart.
set sram_gap 4.8

# Ports
# Every port sits on the east edge, which faces the spine. Groups run north to south.
# A bus slice is {name low high}; the north scatter group feeds banks 0 and 1.
# Pins alternate between the two horizontal layers that the top uses across the spine.
set pin_layers {Metal3 Metal5}
# At the top, a coverage bank pair stands beside the 990.74 um of each west partition's pin
# edge furthest from the channel (a 60 um edge band, two banks and their 160 um pin band), so
# the pins keep below 855 um, where they face the spine's logic and leave it straight.
set pin_band_top 855.0
set pin_group_gap 4
set pin_groups {
  configuration {cfg_write {cfg_addr 0 2} {cfg_wdata 0 31} {cfg_coef_sel 0 1} {st_coef 0 31}}
  scatter_north {{sc_addr 0 19} {sc_weight 0 17}}
  background    {bg_valid bg_first bg_ring_start {bg_radius 0 15} core_clk rst_n sc_valid {bg_haze 0 15}}
  scatter_south {{sc_addr 20 39} {sc_weight 18 35}}
  readout       {ro_req ro_row_parity {ro_addr 0 9} {ro_data 0 63} st_busy st_overflow}
  test          {scan_en test_mode {scan_in 0 3} {scan_out 0 3}}
}

# Power grid
# Metal1 rails under the rows and TopMetal1 straps, which are the supply pins, with stacked
# vias between them. Over the SRAM strips Metal5 straps cross the macros' Metal4 supply pins
# and join TopMetal1. The band has no Metal5 straps: they would run parallel to the rails,
# and the rails' via stacks cannot pass a strap of the other net.
set rail_width 0.44
set sram_metal5_width 2.0
set sram_metal5_pitch 30.0
set sram_metal5_offset 10.0
set topmetal1_width 3.6
set topmetal1_pitch 75.6
set topmetal1_offset 18.0

# Routing
# Global routing takes 65% of Metal2's capacity and half of Metal3's away for the detailed
# router's pin access. Fill is plain fill cells, since the decap cells break the kit's
# Metal1 spacing rule (M1.b).
set min_route_layer Metal2
set max_route_layer TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Placement
set place_density 0.65

# Scan
set scan_master sg13g2_sdfrbpq_1
set scan_chains 4
set scan_bin_height 60.0
# First stage of the wrapper's synchronizer; no chain may end on it
set sync_first_stage_pattern {*stage1*}

# Clock tree
# Leaf clusters of 8 at most, the cells' fanout limit. The skew bound is below the 194 ps
# (2% of the period) that the port registers may lie from the mean arrival.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Release 2.2 builds its tree of one cell (FLOW_CLOCK_BUFFER), since on its placement the
# builder took buf_8 and buf_16 for 144 cells where release 2.1's took buf_4, for 0.4 mW more
if {[info exists ::env(FLOW_CLOCK_BUFFER)]} { set clock_buffers [list $::env(FLOW_CLOCK_BUFFER)] }
set clock_cluster_size 8
set clock_max_skew 0.15

# Timing repair
# Hold is repaired with a small margin everywhere and 0.1 ns at the SRAM inputs, whose
# hold windows are the widest in the partition.
set setup_margin 0.05
# Release 2.0 repairs to a wider setup margin (FLOW_SETUP_MARGIN), since flat timing with the
# layout's own extraction reads the partition's long paths about 0.4 ns slower than the
# repair's global-route estimate
if {[info exists ::env(FLOW_SETUP_MARGIN)]} { set setup_margin $::env(FLOW_SETUP_MARGIN) }
set hold_margin 0.03
# Release 2.2 repairs all hold to a wider margin (FLOW_HOLD_MARGIN), since scan paths between
# neighbouring registers kept only 0.093 ns at sign-off with 0.03
if {[info exists ::env(FLOW_HOLD_MARGIN)]} { set hold_margin $::env(FLOW_HOLD_MARGIN) }
set hold_uncertainty 0.05
set sram_hold_margin 0.1
# Release 2.1 raises it (FLOW_SRAM_HOLD_MARGIN) so that the partition keeps 0.1 ns of hold at
# sign-off, where the write data into port B was 0.086 ns with 0.1
if {[info exists ::env(FLOW_SRAM_HOLD_MARGIN)]} { set sram_hold_margin $::env(FLOW_SRAM_HOLD_MARGIN) }
