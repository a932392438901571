// Sample input register, wafer state and ring-start detection.
// Samples are refused until the clear sweep of every bank has finished and from a readout command
// until the readout ends, and for the cycle in which the register file takes a configuration write.
// The first sample after reset or after a readout opens the wafer. Between
// E0 and E1 we compare each angle with the previous sample's to find ring boundaries, and take one
// only when at least 512 samples have passed since the last taken start, so every refit sees a full
// ring.
module hma_sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_data,
  input  logic        coverage_sweep_busy,
  input  logic [3:0]  partition_busy,
  output logic        sweep_running,
  input  logic        readout_start,
  input  logic        readout_active,
  input  logic        readout_end,
  input  logic        config_write_due,
  input  logic [3:0]  channel_enable,
  output logic        sample_accept,
  output logic        wafer_open,
  output logic        wafer_started,
  output logic [3:0]  wafer_channels,
  output logic [15:0] stage_valid,
  output logic [15:0] sample_radius,
  output logic [15:0] sample_angle,
  output logic [63:0] sample_haze,
  output logic        sample_first,
  output logic        ring_start,
  output logic [31:0] sample_count,
  output logic [31:0] ring_count
);

  logic        wafer_opening;
  logic        angle_lower;
  logic        ring_length_reached;
  logic [9:0]  ring_index;
  logic [15:0] previous_angle;

  // Clear sweep of every bank after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_running <= 1'b1;
    end else if (!coverage_sweep_busy && partition_busy == 4'b0000) begin
      sweep_running <= 1'b0;
    end
  end

  // Input handshake
  assign sample_accept = smp_valid & smp_ready;
  assign wafer_opening = sample_accept & ~wafer_open;

  // smp_ready is low in the cycle that ends with the edge taking a configuration write, so no
  // sample is accepted on that edge and the write is decided on the registered wafer state alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ~sweep_running & ~readout_active & ~readout_start & ~config_write_due;
    end
  end

  // E0 register
  // It loads every cycle so that smp_valid drives only a few flops. stage_valid[0] says whether it
  // holds a sample, and every later stage is qualified by its own occupancy bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_radius <= '0;
      sample_angle <= '0;
      sample_haze <= '0;
      sample_first <= 1'b0;
    end else begin
      sample_radius <= smp_data[15:0];
      sample_angle <= smp_data[31:16];
      sample_haze <= smp_data[95:32];
      sample_first <= ~wafer_open;
    end
  end

  // Occupancy of E0..E15, the last bank write in a partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[14:0], sample_accept};
    end
  end

  // Wafer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wafer_open <= 1'b0;
    end else if (wafer_opening) begin
      wafer_open <= 1'b1;
    end else if (readout_end) begin
      wafer_open <= 1'b0;
    end
  end

  // Counters and flags restart with the first sample as it leaves E0, away from the input port
  assign wafer_started = stage_valid[0] & sample_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wafer_channels <= '0;
      sample_count <= '0;
    end else if (wafer_started) begin
      wafer_channels <= channel_enable;
      sample_count <= 32'd1;
    end else if (stage_valid[0]) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // Ring boundary of the sample in E0
  assign angle_lower = sample_angle < previous_angle;
  assign ring_length_reached = ring_index[9];
  assign ring_start = stage_valid[0] & ~sample_first & angle_lower & ring_length_reached;

  // Samples since the last taken start, held at 512 (bit 9)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_angle <= '0;
      ring_index <= '0;
    end else if (stage_valid[0]) begin
      previous_angle <= sample_angle;
      if (sample_first || ring_start) begin
        ring_index <= 10'd1;
      end else if (!ring_length_reached) begin
        ring_index <= ring_index + 10'd1;
      end
    end
  end

  // Taken ring starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else if (wafer_started) begin
      ring_count <= '0;
    end else if (ring_start) begin
      ring_count <= ring_count + 32'd1;
    end
  end

endmodule
