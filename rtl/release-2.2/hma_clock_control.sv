// Root clock gates for the four partitions, the coverage banks and the front end.
// Each enable is registered and resets to open, so the clear sweep after a core reset runs in every
// bank whatever the channel enables. A partition's gate opens on the edge after a sample enters E0,
// one edge before its background group reaches the partition at E2.
// Every gate opens from the cycle that announces a memory test start until the test has ended.
module hma_clock_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_running,
  input  logic        sample_accept,
  input  logic [11:0] stage_valid,
  input  logic [3:0]  channel_enable,
  input  logic [3:0]  access_channel,
  input  logic [3:0]  partition_busy,
  input  logic [3:0]  readout_channel_active,
  input  logic        readout_coverage_active,
  input  logic        test_active,
  output logic [3:0]  partition_clk,
  output logic        coverage_clk,
  output logic        front_clk
);

  logic       pipeline_busy;
  logic [3:0] partition_enable;
  logic       coverage_enable;
  logic       front_enable;

  assign pipeline_busy = |stage_valid;

  // A front-end register at Ek needs an enable set while its sample sat in E(k-2), so the front
  // end looks from the input handshake (for E1) to E9 (for E11)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_enable <= '1;
      coverage_enable <= 1'b1;
      front_enable <= 1'b1;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        partition_enable[channel] <= sweep_running | access_channel[channel] | (channel_enable[channel] & pipeline_busy) | partition_busy[channel] | readout_channel_active[channel] | test_active;
      end
      coverage_enable <= sweep_running | pipeline_busy | readout_coverage_active | test_active;
      front_enable <= sample_accept | (|stage_valid[9:0]) | test_active;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_partition
    hma_clock_gate u_gate (
      .clk         (clk),
      .enable      (partition_enable[channel]),
      .test_enable (scan_en),
      .gated_clk   (partition_clk[channel])
    );
  end

  hma_clock_gate u_coverage_gate (
    .clk         (clk),
    .enable      (coverage_enable),
    .test_enable (scan_en),
    .gated_clk   (coverage_clk)
  );

  hma_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

endmodule
