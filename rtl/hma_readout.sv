// Readout sequencer and AXI4-Stream source.
// A command waits until no sample is left in the top's or the partitions' pipelines (a refit may
// still run; its result is never used), then reads and clears the coverage map and each enabled
// channel's map, 2048 beats each in raster order. Reads are issued against credit: a beat is
// requested only while fewer than eight beats are in flight, in the seven-entry buffer or in the
// output register, so m_axis_tready can drop at any time without loss. The stream outputs come
// straight from registers, and the stream side keeps its own map and beat counters.
module hma_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         readout_start,
  input  logic         samples_in_flight,
  input  logic [3:0]   channel_enable,
  output logic         readout_active,
  output logic         readout_end,
  output logic         coverage_request,
  output logic         coverage_active,
  input  logic [127:0] coverage_data,
  output logic [3:0]   ro_req,
  output logic         ro_row_parity,
  output logic [9:0]   ro_addr,
  input  logic [255:0] ro_data,
  output logic [3:0]   channel_active,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser
);

  localparam int DEPTH = 7;

  // Taps of the beat pipeline that capture read data: coverage data arrives three edges after
  // the request register loads, partition data five (R + 4 at the partition)
  localparam int COVERAGE_TAP = 2;
  localparam int PARTITION_TAP = 4;

  // Next map after map, or none: map 0 is coverage and map c+1 is channel c
  function automatic logic [3:0] next_map(input logic [2:0] map, input logic [3:0] enable);
    next_map = 4'b0000;
    for (int channel = 3; channel >= 0; channel--) begin
      if (enable[channel] && 3'(channel + 1) > map) begin
        next_map = {1'b1, 3'(channel + 1)};
      end
    end
  endfunction

  logic                    draining;
  logic                    drained;
  logic                    issuing;
  logic [2:0]              issue_map;
  logic [10:0]             issue_beat;
  logic [3:0]              issue_next_map;
  logic                    issue_allowed;
  logic                    request_valid;
  logic [2:0]              request_map;
  logic [PARTITION_TAP:1]  tag_valid;
  logic [2:0]              tag_map [PARTITION_TAP:1];
  logic [PARTITION_TAP:1]  tag_parity;
  logic [3:0]              outstanding;
  logic                    capture_coverage;
  logic                    capture_partition;
  logic                    capture;
  logic [63:0]             north_data;
  logic [63:0]             partition_data;
  logic [63:0]             coverage_beat;
  logic [63:0]             capture_data;
  logic [63:0]             buffer [DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              buffer_count;
  logic                    buffer_empty;
  logic                    output_free;
  logic                    buffer_write;
  logic                    buffer_read;
  logic                    transfer;
  logic [10:0]             stream_beat;
  logic [3:0]              stream_next_map;
  logic                    map_done;

  // Command and drain
  assign drained = draining & ~samples_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      draining <= 1'b0;
    end else if (readout_start) begin
      readout_active <= 1'b1;
      draining <= 1'b1;
    end else begin
      if (drained) begin
        draining <= 1'b0;
      end
      if (readout_end) begin
        readout_active <= 1'b0;
      end
    end
  end

  // Issue side
  assign issue_allowed = issuing & ~outstanding[3];
  assign issue_next_map = next_map(issue_map, channel_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_map <= '0;
      issue_beat <= '0;
    end else if (drained) begin
      issuing <= 1'b1;
      issue_map <= '0;
      issue_beat <= '0;
    end else if (issue_allowed) begin
      issue_beat <= issue_beat + 11'd1;
      if (issue_beat == 11'd2047) begin
        issuing <= issue_next_map[3];
        issue_map <= issue_next_map[2:0];
      end
    end
  end

  // Request registers: beat i = 32*y + c reads address {y[5:1], c} of row parity y[0]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_map <= '0;
      coverage_request <= 1'b0;
      ro_req <= '0;
      ro_row_parity <= 1'b0;
      ro_addr <= '0;
    end else begin
      request_valid <= issue_allowed;
      coverage_request <= issue_allowed & (issue_map == 3'd0);
      for (int channel = 0; channel < 4; channel++) begin
        ro_req[channel] <= issue_allowed & (issue_map == 3'(channel + 1));
      end
      if (issue_allowed) begin
        request_map <= issue_map;
        ro_row_parity <= issue_beat[5];
        ro_addr <= {issue_beat[10:6], issue_beat[4:0]};
      end
    end
  end

  // Beats in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_parity <= '0;
      for (int tap = 1; tap <= PARTITION_TAP; tap++) begin
        tag_map[tap] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[PARTITION_TAP-1:1], request_valid};
      tag_parity <= {tag_parity[PARTITION_TAP-1:1], ro_row_parity};
      tag_map[1] <= request_map;
      for (int tap = 2; tap <= PARTITION_TAP; tap++) begin
        tag_map[tap] <= tag_map[tap-1];
      end
    end
  end

  // Issued beats not yet sent on the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (issue_allowed != transfer) begin
      outstanding <= issue_allowed ? outstanding + 4'd1 : outstanding - 4'd1;
    end
  end

  // Clock gate requests: the map being issued and every beat still in flight
  for (genvar map = 0; map < 5; map++) begin : g_active
    logic [PARTITION_TAP:1] tag_match;

    for (genvar tap = 1; tap <= PARTITION_TAP; tap++) begin : g_tap
      assign tag_match[tap] = tag_valid[tap] & (tag_map[tap] == 3'(map));
    end

    if (map == 0) begin : g_coverage
      assign coverage_active = (issuing & (issue_map == 3'(map))) | (request_valid & (request_map == 3'(map))) | (|tag_match);
    end else begin : g_channel
      assign channel_active[map-1] = (issuing & (issue_map == 3'(map))) | (request_valid & (request_map == 3'(map))) | (|tag_match);
    end
  end

  // Capture: the north partitions share one bus toward the south
  assign capture_coverage = tag_valid[COVERAGE_TAP] & (tag_map[COVERAGE_TAP] == 3'd0);
  assign capture_partition = tag_valid[PARTITION_TAP] & (tag_map[PARTITION_TAP] != 3'd0);
  assign capture = capture_coverage | capture_partition;
  assign north_data = tag_map[PARTITION_TAP] == 3'd1 ? ro_data[63:0] : ro_data[127:64];
  assign partition_data = tag_map[PARTITION_TAP] == 3'd4 ? ro_data[255:192] : tag_map[PARTITION_TAP] == 3'd3 ? ro_data[191:128] : north_data;
  assign coverage_beat = tag_parity[COVERAGE_TAP] ? coverage_data[127:64] : coverage_data[63:0];
  assign capture_data = capture_coverage ? coverage_beat : partition_data;

  // Skid buffer: a beat goes straight to the output register when nothing waits ahead of it
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign buffer_empty = buffer_count == 3'd0;
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign buffer_read = output_free & ~buffer_empty;
  assign buffer_write = capture & ~(output_free & buffer_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        buffer[entry] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_write) begin
        buffer[write_pointer] <= capture_data;
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      if (buffer_write != buffer_read) begin
        buffer_count <= buffer_write ? buffer_count + 3'd1 : buffer_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
    end else if (output_free) begin
      m_axis_tvalid <= ~buffer_empty | capture;
      if (!buffer_empty) begin
        m_axis_tdata <= buffer[read_pointer];
      end else if (capture) begin
        m_axis_tdata <= capture_data;
      end
    end
  end

  // Stream side map and beat
  assign stream_next_map = next_map(m_axis_tuser, channel_enable);
  assign map_done = transfer & m_axis_tlast;
  assign readout_end = map_done & ~stream_next_map[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= '0;
      stream_beat <= '0;
      m_axis_tlast <= 1'b0;
    end else if (readout_start) begin
      m_axis_tuser <= '0;
      stream_beat <= '0;
      m_axis_tlast <= 1'b0;
    end else if (transfer) begin
      stream_beat <= stream_beat + 11'd1;
      m_axis_tlast <= stream_beat == 11'd2046;
      if (map_done) begin
        m_axis_tuser <= stream_next_map[2:0];
      end
    end
  end

endmodule
