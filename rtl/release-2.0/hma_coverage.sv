// Coverage map: four unsigned banks fed from the E9 footprint registers, read at E10 and written
// at E12. During a readout the same banks are read and cleared two at a time through the op port.
module hma_coverage (
  input  logic         clk,
  input  logic         bank_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         footprint_valid,
  input  logic [39:0]  footprint_address,
  input  logic [35:0]  footprint_weight,
  input  logic         readout_request,
  input  logic         readout_row_parity,
  input  logic [9:0]   readout_address,
  input  logic         wafer_started,
  output logic [127:0] read_data,
  output logic         overflow,
  output logic         sweep_busy
);

  logic [3:0] bank_overflow;
  logic [3:0] bank_sweep_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       readout_select;
    logic       operation_valid;
    logic [9:0] operation_address;
    logic [8:0] operation_weight;

    // A beat reads banks {parity, 0} and {parity, 1}
    assign readout_select = readout_request & (readout_row_parity == bank[1]);
    assign operation_valid = footprint_valid | readout_select;
    assign operation_address = readout_request ? readout_address : footprint_address[10*bank +: 10];
    assign operation_weight = footprint_weight[9*bank +: 9] & {9{~readout_request}};

    hma_bank #(.SIGNED_SUM(1'b0), .TERM_WIDTH(9)) u_bank (
      .clk        (bank_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .op_valid   (operation_valid),
      .op_clear   (readout_request),
      .op_addr    (operation_address),
      .op_term    (operation_weight),
      .rd_data    (read_data[32*bank +: 32]),
      .overflow   (bank_overflow[bank]),
      .sweep_busy (bank_sweep_busy[bank])
    );
  end

  assign sweep_busy = |bank_sweep_busy;

  // Sticky wrap flag, cleared when a wafer opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (wafer_started) begin
      overflow <= 1'b0;
    end else if (|bank_overflow) begin
      overflow <= 1'b1;
    end
  end

endmodule
