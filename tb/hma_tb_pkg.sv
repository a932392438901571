// Register map, case format and expected values used by the hma_top testbench
package hma_tb_pkg;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_CMD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h0C;
  localparam logic [7:0] ADDR_RING_COUNT = 8'h10;
  localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h14;
  localparam logic [7:0] CHANNEL_BASE = 8'h40;
  localparam logic [7:0] CHANNEL_STRIDE = 8'h30;
  localparam logic [7:0] OFFSET_PSCALE = 8'h10;
  localparam logic [7:0] OFFSET_LAMBDA = 8'h14;

  localparam logic [31:0] PSCALE_DEFAULT = 32'h447A_0000;
  localparam logic [31:0] LAMBDA_DEFAULT = 32'h3F80_0000;

  localparam int STATUS_SWEEP = 0;
  localparam int STATUS_WAFER_OPEN = 1;
  localparam int STATUS_READOUT = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CTRL and six words a channel: COEF_INIT0..3, PSCALE, LAMBDA
  localparam int CONFIG_WORDS = 25;

  // Case commands
  localparam logic [3:0] KIND_SAMPLE = 4'h0;
  localparam logic [3:0] KIND_WRITE = 4'h1;
  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_READOUT = 4'h3;
  localparam logic [3:0] KIND_IDLE = 4'h4;
  localparam logic [3:0] KIND_END = 4'hF;

  localparam int BEATS_PER_MAP = 2048;
  localparam int BEATS_PER_ROW = 32;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int PT_RESET_CYCLES = 4;

  // The sweep writes every one of the 1024 words of a bank, one a cycle
  localparam int SWEEP_CYCLES = 1024;

  function automatic logic [7:0] config_address(input int index);
    if (index == 0)
      return ADDR_CTRL;
    return CHANNEL_BASE + CHANNEL_STRIDE * 8'((index - 1) / 6) + 8'(4 * ((index - 1) % 6));
  endfunction

  function automatic logic [31:0] config_default(input int index);
    if (index == 0)
      return 32'd0;
    case ((index - 1) % 6)
      4: return PSCALE_DEFAULT;
      5: return LAMBDA_DEFAULT;
      default: return 32'd0;
    endcase
  endfunction

  function automatic int config_index(input logic [7:0] address);
    for (int index = 0; index < CONFIG_WORDS; index++)
      if (config_address(index) == {address[7:2], 2'b00})
        return index;
    return -1;
  endfunction

  // A sample at radius 0 lands at the map centre: pixels 31 and 32 on both axes,
  // each with weight 8 * 8 = 64
  localparam logic [31:0] CENTRE_WEIGHT = 32'd64;

  function automatic logic [63:0] centre_beat(input int beat, input logic [31:0] value);
    int row;
    int column_pair;
    logic [31:0] even;
    logic [31:0] odd;

    row = beat / BEATS_PER_ROW;
    column_pair = beat % BEATS_PER_ROW;
    even = 32'd0;
    odd = 32'd0;
    if (row == 31 || row == 32) begin
      if (column_pair == 15)
        odd = value;
      if (column_pair == 16)
        even = value;
    end
    return {odd, even};
  endfunction

endpackage
