// Ring statistics and coefficient switch control for one partition.
// Every sample adds to the ring's count, radius sum and haze sum. A taken ring start hands the
// sums of the finished ring to the refit engine and restarts them with itself; the refit result
// becomes the pending set, which the sample at index 512 after the ring start switches to.
// A wafer's first sample loads the engine, restarts the sums and cancels a pending switch.
module hma_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_ring_start,
  input  logic [15:0] radius,
  input  logic [15:0] haze,
  input  logic        refit_busy,
  input  logic        refit_done,
  output logic        refit_load,
  output logic        refit_start,
  output logic [31:0] count,
  output logic [47:0] sum_radius,
  output logic [47:0] sum_haze,
  output logic        sample_switch
);

  localparam logic [9:0] SWITCH_INDEX = 10'd512;

  logic [9:0] index;
  logic       pending;
  logic       restart;
  logic       switch_point;

  assign refit_load = sample_valid & sample_first;
  assign refit_start = sample_valid & sample_ring_start;
  assign restart = sample_first | sample_ring_start;

  // Ring sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sum_radius <= '0;
      sum_haze <= '0;
    end else if (sample_valid) begin
      if (restart) begin
        count <= 32'd1;
        sum_radius <= 48'(radius);
        sum_haze <= 48'(haze);
      end else begin
        count <= count + 32'd1;
        sum_radius <= sum_radius + 48'(radius);
        sum_haze <= sum_haze + 48'(haze);
      end
    end
  end

  // Sample index since the ring start
  // The index only has to reach 512 once a ring, so it wraps at 1024.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (sample_valid) begin
      if (restart) begin
        index <= 10'd1;
      end else begin
        index <= index + 10'd1;
      end
    end
  end

  // Pending set and switch
  assign switch_point = sample_valid & ~sample_first & (index == SWITCH_INDEX);
  assign sample_switch = switch_point & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (refit_load || sample_switch) begin
      pending <= 1'b0;
    end else if (refit_done) begin
      pending <= 1'b1;
    end
  end

  // Refit schedule checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(refit_start && refit_busy))
        else $error("hma_ring: ring start while the refit engine is busy");
      assert (!(switch_point && (refit_busy || refit_done)))
        else $error("hma_ring: refit result not written before the switch sample");
    end
  end

`ifndef SYNTHESIS
  // Budget from the ring-start sample's input register edge to the coefficient write
  localparam int BUDGET = 480;

  int  budget_cycles;
  bit  budget_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_running <= 1'b0;
      budget_cycles <= 0;
    end else if (refit_load) begin
      budget_running <= 1'b0;
    end else if (refit_start) begin
      budget_running <= 1'b1;
      budget_cycles <= 1;
    end else if (budget_running) begin
      assert (budget_cycles < BUDGET)
        else $error("hma_ring: coefficient write not done %0d cycles after the ring start", BUDGET);
      if (refit_done || budget_cycles >= BUDGET) begin
        budget_running <= 1'b0;
      end
      budget_cycles <= budget_cycles + 1;
    end
  end
`endif

endmodule
