// Gaillardia-HMA haze map accumulator.
// A sample enters at E0, is rotated to map coordinates by the CORDIC (E1..E8) and split into a
// four-pixel footprint with bilinear weights at E9. The coverage banks here and the four channel
// partitions add each sample into their maps; the partitions take the radius and haze at E1 and the
// footprint at E11. A readout command drains the pipelines and streams every map out over
// AXI4-Stream, and the registers sit behind an AXI4-Lite port in its own clock domain.
// A memory test started over AXI4-Lite runs on all 20 SRAMs at once.
module hma_top (
  input  logic         core_clk,
  input  logic         lite_clk,
  input  logic         pt_clk,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,
  input  logic         pt_rst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic [191:0] pt_in,
  output logic [191:0] pt_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic core_crossing_reset_n;
  logic lite_reset_n;
  logic pt_reset_n;

  // Clocks
  logic [3:0] partition_clk;
  logic       coverage_clk;
  logic       front_clk;

  // Sample input
  logic        sweep_running;
  logic        sample_accept;
  logic        wafer_open;
  logic        wafer_started;
  logic [3:0]  wafer_channels;
  logic [15:0] stage_valid;
  logic [15:0] sample_radius;
  logic [15:0] sample_angle;
  logic [63:0] sample_haze;
  logic        sample_first;
  logic        ring_start;
  logic [31:0] sample_count;
  logic [31:0] ring_count;

  // Datapath
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic               cordic_forward;
  logic [1:0]         cordic_quadrant;
  logic [39:0]        footprint_address;
  logic [35:0]        footprint_weight;

  // Coverage
  logic [127:0] coverage_data;
  logic         coverage_overflow;
  logic         coverage_sweep_busy;

  // Readout
  logic         readout_active;
  logic         readout_end;
  logic         readout_start;
  logic         config_write_due;
  logic         samples_in_flight;
  logic         coverage_request;
  logic         readout_coverage_active;
  logic [3:0]   readout_channel_active;
  logic [3:0]   ro_req;
  logic         ro_row_parity;
  logic [9:0]   ro_addr;
  logic [255:0] ro_data;

  // Registers
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic [3:0]  channel_enable;
  logic [3:0]  access_channel;
  logic        pipeline_busy;
  logic        status_busy;
  logic [3:0]  cfg_write;
  logic [2:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [1:0]  cfg_coef_sel;

  // Partitions
  logic [3:0]   bg_valid;
  logic [3:0]   bg_first;
  logic [3:0]   bg_ring_start;
  logic [63:0]  bg_radius;
  logic [63:0]  bg_haze;
  logic [3:0]   sc_valid;
  logic [159:0] sc_addr;
  logic [143:0] sc_weight;
  logic [127:0] st_coef;
  logic [3:0]   st_busy;
  logic [3:0]   st_overflow;

  // Memory test
  logic        test_start;
  logic        test_start_due;
  logic        test_running;
  logic        test_done;
  logic        test_failed;
  logic [19:0] test_fail_map;
  logic [31:0] test_first_failure;
  logic        test_coverage_start;
  logic        test_coverage_busy;
  logic [3:0]  test_coverage_fail;
  logic [1:0]  test_coverage_sram;
  logic        test_coverage_port;
  logic        test_coverage_solid;
  logic [2:0]  test_coverage_element;
  logic [9:0]  test_coverage_addr;
  logic        test_cfg_request;
  logic [2:0]  test_cfg_addr;
  logic [31:0] test_cfg_data;
  logic        sample_hold;

  hma_reset u_reset (
    .core_clk              (core_clk),
    .lite_clk              (lite_clk),
    .pt_clk                (pt_clk),
    .core_rst_n            (core_rst_n),
    .lite_rst_n            (lite_rst_n),
    .pt_rst_n              (pt_rst_n),
    .test_mode             (test_mode),
    .core_reset_n          (core_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .lite_reset_n          (lite_reset_n),
    .pt_reset_n            (pt_reset_n)
  );

  hma_clock_control u_clock_control (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .sweep_running           (sweep_running),
    .sample_accept           (sample_accept),
    .stage_valid             (stage_valid[11:0]),
    .channel_enable          (channel_enable),
    .access_channel          (access_channel),
    .partition_busy          (st_busy),
    .readout_channel_active  (readout_channel_active),
    .readout_coverage_active (readout_coverage_active),
    .test_active             (test_start_due | test_start | test_running),
    .partition_clk           (partition_clk),
    .coverage_clk            (coverage_clk),
    .front_clk               (front_clk)
  );

  // E0 and wafer state
  // Samples wait during a memory test as in the cycle before a configuration write
  assign sample_hold = config_write_due | test_start | test_running;

  hma_sample_input u_sample_input (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .smp_valid           (smp_valid),
    .smp_ready           (smp_ready),
    .smp_data            (smp_data),
    .coverage_sweep_busy (coverage_sweep_busy),
    .partition_busy      (st_busy),
    .sweep_running       (sweep_running),
    .readout_start       (readout_start),
    .readout_active      (readout_active),
    .readout_end         (readout_end),
    .config_write_due    (sample_hold),
    .channel_enable      (channel_enable),
    .sample_accept       (sample_accept),
    .wafer_open          (wafer_open),
    .wafer_started       (wafer_started),
    .wafer_channels      (wafer_channels),
    .stage_valid         (stage_valid),
    .sample_radius       (sample_radius),
    .sample_angle        (sample_angle),
    .sample_haze         (sample_haze),
    .sample_first        (sample_first),
    .ring_start          (ring_start),
    .sample_count        (sample_count),
    .ring_count          (ring_count)
  );

  // E1..E8
  hma_cordic u_cordic (
    .clk          (front_clk),
    .rst_n        (core_reset_n),
    .radius       (sample_radius),
    .angle        (sample_angle),
    .x_out        (cordic_x),
    .y_out        (cordic_y),
    .forward_out  (cordic_forward),
    .quadrant_out (cordic_quadrant)
  );

  // E9
  hma_footprint u_footprint (
    .clk          (front_clk),
    .rst_n        (core_reset_n),
    .x_in         (cordic_x),
    .y_in         (cordic_y),
    .forward      (cordic_forward),
    .quadrant     (cordic_quadrant),
    .bank_address (footprint_address),
    .bank_weight  (footprint_weight)
  );

  // E10..E12 coverage
  hma_coverage u_coverage (
    .clk                (core_clk),
    .bank_clk           (coverage_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .footprint_valid    (stage_valid[9]),
    .footprint_address  (footprint_address),
    .footprint_weight   (footprint_weight),
    .readout_request    (coverage_request),
    .readout_row_parity (ro_row_parity),
    .readout_address    (ro_addr),
    .wafer_started      (wafer_started),
    .read_data          (coverage_data),
    .overflow           (coverage_overflow),
    .sweep_busy         (coverage_sweep_busy),
    .test_take          (test_coverage_start),
    .test_busy          (test_coverage_busy),
    .test_fail          (test_coverage_fail),
    .test_first_sram    (test_coverage_sram),
    .test_first_port    (test_coverage_port),
    .test_first_solid   (test_coverage_solid),
    .test_first_element (test_coverage_element),
    .test_first_addr    (test_coverage_addr)
  );

  // Readout
  assign pipeline_busy = |stage_valid[11:0];
  assign samples_in_flight = |stage_valid;

  hma_readout u_readout (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .readout_start     (readout_start),
    .samples_in_flight (samples_in_flight),
    .channel_enable    (channel_enable),
    .readout_active    (readout_active),
    .readout_end       (readout_end),
    .coverage_request  (coverage_request),
    .coverage_active   (readout_coverage_active),
    .coverage_data     (coverage_data),
    .ro_req            (ro_req),
    .ro_row_parity     (ro_row_parity),
    .ro_addr           (ro_addr),
    .ro_data           (ro_data),
    .channel_active    (readout_channel_active),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser)
  );

  // AXI4-Lite
  assign status_busy = pipeline_busy | (|st_busy) | test_running;

  hma_lite_slave u_lite_slave (
    .clk               (lite_clk),
    .rst_n             (lite_reset_n),
    .core_in_reset     (~core_crossing_reset_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error)
  );

  hma_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (core_crossing_reset_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .acknowledge         (acknowledge),
    .acknowledge_data    (acknowledge_data),
    .acknowledge_error   (acknowledge_error),
    .sweep_running       (sweep_running),
    .wafer_open          (wafer_open),
    .readout_active      (readout_active),
    .status_busy         (status_busy),
    .coverage_overflow   (coverage_overflow),
    .channel_overflow    (st_overflow),
    .wafer_channels      (wafer_channels),
    .ring_count          (ring_count),
    .sample_count        (sample_count),
    .current_coefficient (st_coef),
    .test_running        (test_running),
    .test_done           (test_done),
    .test_failed         (test_failed),
    .test_fail_map       (test_fail_map),
    .test_first_failure  (test_first_failure),
    .test_cfg_request    (test_cfg_request),
    .test_cfg_addr       (test_cfg_addr),
    .test_cfg_data       (test_cfg_data),
    .test_start          (test_start),
    .test_start_due      (test_start_due),
    .channel_enable      (channel_enable),
    .readout_start       (readout_start),
    .config_write_due    (config_write_due),
    .access_channel      (access_channel),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_coef_sel        (cfg_coef_sel)
  );

  // Memory test sequence
  hma_mbist_top u_mbist_top (
    .clk                    (core_clk),
    .rst_n                  (core_crossing_reset_n),
    .start                  (test_start),
    .running                (test_running),
    .done                   (test_done),
    .failed                 (test_failed),
    .fail_map               (test_fail_map),
    .first_failure          (test_first_failure),
    .coverage_start         (test_coverage_start),
    .coverage_busy          (test_coverage_busy),
    .coverage_fail          (test_coverage_fail),
    .coverage_first_sram    (test_coverage_sram),
    .coverage_first_port    (test_coverage_port),
    .coverage_first_solid   (test_coverage_solid),
    .coverage_first_element (test_coverage_element),
    .coverage_first_addr    (test_coverage_addr),
    .partition_busy         (st_busy),
    .partition_result       (st_coef),
    .cfg_request            (test_cfg_request),
    .cfg_request_addr       (test_cfg_addr),
    .cfg_request_data       (test_cfg_data)
  );

  // Channel partitions and their feeds
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    hma_scatter u_scatter (
      .clk               (core_clk),
      .front_clk         (front_clk),
      .rst_n             (core_reset_n),
      .channel_enable    (channel_enable[channel]),
      .sample_valid      (stage_valid[0]),
      .sample_first      (sample_first),
      .ring_start        (ring_start),
      .sample_radius     (sample_radius),
      .sample_haze       (sample_haze[16*channel +: 16]),
      .footprint_valid   (stage_valid[9]),
      .footprint_address (footprint_address),
      .footprint_weight  (footprint_weight),
      .bg_valid          (bg_valid[channel]),
      .bg_first          (bg_first[channel]),
      .bg_ring_start     (bg_ring_start[channel]),
      .bg_radius         (bg_radius[16*channel +: 16]),
      .bg_haze           (bg_haze[16*channel +: 16]),
      .sc_valid          (sc_valid[channel]),
      .sc_addr           (sc_addr[40*channel +: 40]),
      .sc_weight         (sc_weight[36*channel +: 36])
    );
  end

  hma_chan u_chan0 (
    .core_clk      (partition_clk[0]),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .bg_valid      (bg_valid[0]),
    .bg_first      (bg_first[0]),
    .bg_ring_start (bg_ring_start[0]),
    .bg_radius     (bg_radius[15:0]),
    .bg_haze       (bg_haze[15:0]),
    .sc_valid      (sc_valid[0]),
    .sc_addr       (sc_addr[39:0]),
    .sc_weight     (sc_weight[35:0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_coef_sel  (cfg_coef_sel),
    .st_coef       (st_coef[31:0]),
    .ro_req        (ro_req[0]),
    .ro_row_parity (ro_row_parity),
    .ro_addr       (ro_addr),
    .ro_data       (ro_data[63:0]),
    .st_busy       (st_busy[0]),
    .st_overflow   (st_overflow[0])
  );

  hma_chan u_chan1 (
    .core_clk      (partition_clk[1]),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .bg_valid      (bg_valid[1]),
    .bg_first      (bg_first[1]),
    .bg_ring_start (bg_ring_start[1]),
    .bg_radius     (bg_radius[31:16]),
    .bg_haze       (bg_haze[31:16]),
    .sc_valid      (sc_valid[1]),
    .sc_addr       (sc_addr[79:40]),
    .sc_weight     (sc_weight[71:36]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_coef_sel  (cfg_coef_sel),
    .st_coef       (st_coef[63:32]),
    .ro_req        (ro_req[1]),
    .ro_row_parity (ro_row_parity),
    .ro_addr       (ro_addr),
    .ro_data       (ro_data[127:64]),
    .st_busy       (st_busy[1]),
    .st_overflow   (st_overflow[1])
  );

  hma_chan u_chan2 (
    .core_clk      (partition_clk[2]),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .bg_valid      (bg_valid[2]),
    .bg_first      (bg_first[2]),
    .bg_ring_start (bg_ring_start[2]),
    .bg_radius     (bg_radius[47:32]),
    .bg_haze       (bg_haze[47:32]),
    .sc_valid      (sc_valid[2]),
    .sc_addr       (sc_addr[119:80]),
    .sc_weight     (sc_weight[107:72]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_coef_sel  (cfg_coef_sel),
    .st_coef       (st_coef[95:64]),
    .ro_req        (ro_req[2]),
    .ro_row_parity (ro_row_parity),
    .ro_addr       (ro_addr),
    .ro_data       (ro_data[191:128]),
    .st_busy       (st_busy[2]),
    .st_overflow   (st_overflow[2])
  );

  hma_chan u_chan3 (
    .core_clk      (partition_clk[3]),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .bg_valid      (bg_valid[3]),
    .bg_first      (bg_first[3]),
    .bg_ring_start (bg_ring_start[3]),
    .bg_radius     (bg_radius[63:48]),
    .bg_haze       (bg_haze[63:48]),
    .sc_valid      (sc_valid[3]),
    .sc_addr       (sc_addr[159:120]),
    .sc_weight     (sc_weight[143:108]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_coef_sel  (cfg_coef_sel),
    .st_coef       (st_coef[127:96]),
    .ro_req        (ro_req[3]),
    .ro_row_parity (ro_row_parity),
    .ro_addr       (ro_addr),
    .ro_data       (ro_data[255:192]),
    .st_busy       (st_busy[3]),
    .st_overflow   (st_overflow[3])
  );

  // Top chains are stitched in layout
  assign scan_out[21:16] = '0;

  // Pass-through
  hma_passthrough u_passthrough (
    .clk    (pt_clk),
    .rst_n  (pt_reset_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
