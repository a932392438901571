// Register file and core side of the AXI4-Lite handshake.
// A request from the lite side is held for three core cycles before it is served, which gives the
// selected partition time to put the current coefficient on st_coef; the access is then taken on one
// edge, where a write updates the register and the configuration bus, and the acknowledge rises.
// A configuration write is announced one cycle ahead, so the sample input can keep smp_ready low
// up to the edge that takes it and no wafer opens on that edge.
// The register file keeps its own copy of every channel word for read-back and sends each accepted
// write to its partition. All state here takes the synchronous reset because it feeds the
// acknowledge path that the lite domain samples.
// A memory test start is announced a cycle ahead like a configuration write. While the test runs,
// configuration writes and commands are refused and the test's own writes use the bus.
module hma_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [5:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_data,
  output logic         acknowledge_error,
  input  logic         sweep_running,
  input  logic         wafer_open,
  input  logic         readout_active,
  input  logic         status_busy,
  input  logic         coverage_overflow,
  input  logic [3:0]   channel_overflow,
  input  logic [3:0]   wafer_channels,
  input  logic [31:0]  ring_count,
  input  logic [31:0]  sample_count,
  input  logic [127:0] current_coefficient,
  input  logic         test_running,
  input  logic         test_done,
  input  logic         test_failed,
  input  logic [19:0]  test_fail_map,
  input  logic [31:0]  test_first_failure,
  input  logic         test_cfg_request,
  input  logic [2:0]   test_cfg_addr,
  input  logic [31:0]  test_cfg_data,
  output logic         test_start,
  output logic         test_start_due,
  output logic [3:0]   channel_enable,
  output logic         readout_start,
  output logic         config_write_due,
  output logic [3:0]   access_channel,
  output logic [3:0]   cfg_write,
  output logic [2:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  output logic [1:0]   cfg_coef_sel
);

  // Word addresses
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_CMD = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_OVERFLOW = 6'h03;
  localparam logic [5:0] WORD_RING_COUNT = 6'h04;
  localparam logic [5:0] WORD_SAMPLE_COUNT = 6'h05;
  localparam logic [5:0] WORD_TEST_COMMAND = 6'h07;
  localparam logic [5:0] WORD_TEST_STATUS = 6'h08;
  localparam logic [5:0] WORD_TEST_FAIL = 6'h09;
  localparam logic [5:0] WORD_TEST_FIRST = 6'h0A;
  localparam logic [5:0] WORD_CHANNEL_BASE = 6'h10;

  // Channel words 0..5 are configuration, 6..9 the current coefficients, 10..11 unmapped
  localparam int CHANNEL_WORDS = 12;
  localparam int CONFIG_WORDS = 6;
  localparam int CURRENT_FIRST = 6;

  // Start key of the memory test, "MBST"
  localparam logic [31:0] TEST_KEY = 32'h4D42_5354;

  // Reset values of PSCALE (1000.0) and LAMBDA (1.0)
  localparam logic [31:0] PSCALE_DEFAULT = 32'h447A_0000;
  localparam logic [31:0] LAMBDA_DEFAULT = 32'h3F80_0000;

  logic [1:0]  wait_count;
  logic        serve;
  logic        in_channel;
  logic [5:0]  channel_offset;
  logic [1:0]  channel;
  logic [3:0]  channel_word;
  logic        is_config;
  logic        is_current;
  logic        config_locked;
  logic        command_locked;
  logic        test_locked;
  logic        test_key;
  logic        write_error;
  logic        write_accepted;
  logic [31:0] strobe_mask;
  logic [31:0] channel_copy [4][CONFIG_WORDS];
  logic [31:0] selected_copy;
  logic [31:0] merged;
  logic [31:0] read_value;

  // Address decode: offset = 12 * channel + channel_word
  assign in_channel = request_address >= WORD_CHANNEL_BASE;
  assign channel_offset = request_address - WORD_CHANNEL_BASE;
  assign channel = channel_offset >= 6'd36 ? 2'd3 : channel_offset >= 6'd24 ? 2'd2 : channel_offset >= 6'd12 ? 2'd1 : 2'd0;
  assign channel_word = 4'(channel_offset - 6'(CHANNEL_WORDS) * 6'(channel));
  assign is_config = in_channel & (channel_word < 4'(CONFIG_WORDS));
  assign is_current = in_channel & (channel_word >= 4'(CURRENT_FIRST)) & (channel_word < 4'(CURRENT_FIRST + 4));

  // Refusals
  assign config_locked = wafer_open | readout_active | sweep_running | test_running;
  assign command_locked = readout_active | sweep_running | test_running;
  assign test_locked = wafer_open | readout_active | sweep_running | test_running;
  assign test_key = (request_data == TEST_KEY) & (request_strobe == 4'hF);

  always_comb begin
    write_error = 1'b1;
    if (request_address == WORD_CTRL || is_config) begin
      write_error = config_locked;
    end else if (request_address == WORD_CMD) begin
      write_error = command_locked;
    end else if (request_address == WORD_TEST_COMMAND) begin
      write_error = test_locked | ~test_key;
    end
  end

  // Byte strobes
  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_strobe
    assign strobe_mask[8*byte_lane +: 8] = {8{request_strobe[byte_lane]}};
  end

  // Current copy of the addressed channel word, with the written bytes merged in
  always_comb begin
    selected_copy = '0;
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      if (channel_word == 4'(word)) begin
        selected_copy = channel_copy[channel][word];
      end
    end
  end

  assign merged = (selected_copy & ~strobe_mask) | (request_data & strobe_mask);

  // The access is taken on the edge after three cycles of request
  assign serve = request & ~acknowledge & (wait_count == 2'd3);
  assign write_accepted = serve & request_write & ~write_error;
  assign readout_start = write_accepted & (request_address == WORD_CMD) & request_data[0] & request_strobe[0];
  assign test_start = write_accepted & (request_address == WORD_TEST_COMMAND);

  // A configuration write that finds no wafer open is taken on the next edge. One refused for an
  // open wafer needs no hold, since the wafer stays open until a readout, and smp_ready is low
  // then anyway.
  // A test start is announced the same way, so no sample is taken on the edge that starts it.
  assign test_start_due = request & ~acknowledge & request_write & (wait_count == 2'd2) & (request_address == WORD_TEST_COMMAND) & test_key & ~test_locked;
  assign config_write_due = (request & ~acknowledge & request_write & (wait_count == 2'd2) & (request_address == WORD_CTRL || is_config) & ~config_locked)
                          | test_start_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      acknowledge <= 1'b0;
    end else if (request && !acknowledge) begin
      if (wait_count == 2'd3) begin
        acknowledge <= 1'b1;
      end else begin
        wait_count <= wait_count + 2'd1;
      end
    end else if (!request) begin
      wait_count <= '0;
      acknowledge <= 1'b0;
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    if (is_config) begin
      read_value = selected_copy;
    end else if (is_current) begin
      // st_coef carries the partitions' test results for a while during a test
      read_value = test_running ? 32'd0 : current_coefficient[32*channel +: 32];
    end else begin
      case (request_address)
        WORD_CTRL: read_value = {28'd0, channel_enable};
        WORD_STATUS: read_value = {28'd0, status_busy, readout_active, wafer_open, sweep_running};
        WORD_OVERFLOW: read_value = {27'd0, channel_overflow & wafer_channels, coverage_overflow};
        WORD_RING_COUNT: read_value = ring_count;
        WORD_SAMPLE_COUNT: read_value = sample_count;
        WORD_TEST_STATUS: read_value = {29'd0, test_failed, test_done, test_running};
        WORD_TEST_FAIL: read_value = {12'd0, test_fail_map};
        WORD_TEST_FIRST: read_value = test_first_failure;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_data <= '0;
      acknowledge_error <= 1'b0;
    end else if (serve) begin
      acknowledge_data <= request_write ? 32'd0 : read_value;
      acknowledge_error <= request_write & write_error;
    end
  end

  // Configuration copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_enable <= '0;
      for (int index = 0; index < 4; index++) begin
        for (int word = 0; word < CONFIG_WORDS - 2; word++) begin
          channel_copy[index][word] <= '0;
        end
        channel_copy[index][CONFIG_WORDS-2] <= PSCALE_DEFAULT;
        channel_copy[index][CONFIG_WORDS-1] <= LAMBDA_DEFAULT;
      end
    end else if (write_accepted) begin
      if (request_address == WORD_CTRL) begin
        channel_enable <= request_strobe[0] ? request_data[3:0] : channel_enable;
      end else if (is_config) begin
        channel_copy[channel][channel_word[2:0]] <= merged;
      end
    end
  end

  // Configuration bus: one write pulse a partition, address, data and coefficient select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_coef_sel <= '0;
    end else begin
      cfg_write <= '0;
      if (write_accepted && is_config) begin
        cfg_write[channel] <= 1'b1;
        cfg_addr <= channel_word[2:0];
        cfg_wdata <= merged;
      end
      if (test_cfg_request) begin
        cfg_write <= 4'hF;
        cfg_addr <= test_cfg_addr;
        cfg_wdata <= test_cfg_data;
      end
      if (request && !acknowledge && !request_write && is_current) begin
        cfg_coef_sel <= 2'(channel_word - 4'(CURRENT_FIRST));
      end
    end
  end

  // Partition clock gate requests
  for (genvar index = 0; index < 4; index++) begin : g_access
    assign access_channel[index] = request & in_channel & (channel == 2'(index));
  end

endmodule
