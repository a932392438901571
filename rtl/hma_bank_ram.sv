// Two-port 1024x32 bank: port A reads, port B writes
module hma_bank_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic a_men;
  logic b_men;
  logic [31:0] b_dout_unused;

  // Memory enables are held low in test mode so that scan shift never touches the array
  assign a_men = rd_en & ~test_mode;
  assign b_men = wr_en & ~test_mode;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout_unused),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro has no same-address conflict handling, so a read on the edge of a write
  // to the same word must never be issued (the bank suppresses it and forwards instead)
  always_ff @(posedge clk) begin
    assert (!(a_men && b_men && rd_addr == wr_addr))
      else $error("hma_bank_ram: port A reads address %0d on the edge that port B writes it", rd_addr);
  end

endmodule
