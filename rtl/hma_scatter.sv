// One channel's feed: background group at E1, scatter registers at E10 and the spine stage at E11.
// Valid bits run on the free core clock so that they clear while the front-end clock is stopped;
// the payload runs on the front-end clock and loads only for samples of an enabled channel, so a
// disabled channel's registers hold still.
module hma_scatter (
  input  logic        clk,
  input  logic        front_clk,
  input  logic        rst_n,
  input  logic        channel_enable,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        ring_start,
  input  logic [15:0] sample_radius,
  input  logic [15:0] sample_haze,
  input  logic        footprint_valid,
  input  logic [39:0] footprint_address,
  input  logic [35:0] footprint_weight,
  output logic        bg_valid,
  output logic        bg_first,
  output logic        bg_ring_start,
  output logic [15:0] bg_radius,
  output logic [15:0] bg_haze,
  output logic        sc_valid,
  output logic [39:0] sc_addr,
  output logic [35:0] sc_weight
);

  logic        background_load;
  logic        scatter_load;
  logic        scatter_valid;
  logic [39:0] scatter_address;
  logic [35:0] scatter_weight;

  assign background_load = sample_valid & channel_enable;
  assign scatter_load = footprint_valid & channel_enable;

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_valid <= 1'b0;
      scatter_valid <= 1'b0;
      sc_valid <= 1'b0;
    end else begin
      bg_valid <= background_load;
      scatter_valid <= scatter_load;
      sc_valid <= scatter_valid;
    end
  end

  // E1 background group
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_first <= 1'b0;
      bg_ring_start <= 1'b0;
      bg_radius <= '0;
      bg_haze <= '0;
    end else if (background_load) begin
      bg_first <= sample_first;
      bg_ring_start <= ring_start;
      bg_radius <= sample_radius;
      bg_haze <= sample_haze;
    end
  end

  // E10 scatter registers
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      scatter_address <= '0;
      scatter_weight <= '0;
    end else if (scatter_load) begin
      scatter_address <= footprint_address;
      scatter_weight <= footprint_weight;
    end
  end

  // E11 spine stage
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_addr <= '0;
      sc_weight <= '0;
    end else if (scatter_valid) begin
      sc_addr <= scatter_address;
      sc_weight <= scatter_weight;
    end
  end

endmodule
