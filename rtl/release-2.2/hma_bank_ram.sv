// Two-port 1024x32 bank: port A reads, port B writes, and both take the memory test.
// The test drives the macro's BIST pins from registers at the macro, on the test's own gated
// clock, and compares each port's registered read data here: port A's is the bank's read data
// register (port_a_word), port B's a capture register of its own.
module hma_bank_ram (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] port_a_word,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_b_reads,
  input  logic [9:0]  bist_addr,
  input  logic        bist_solid,
  input  logic        bist_one,
  output logic        bist_fail
);

  logic a_men;
  logic b_men;
  logic [31:0] b_dout;

  // Memory enables are held low in test mode so that scan shift never touches the array
  assign a_men = rd_en & ~test_mode;
  assign b_men = wr_en & ~test_mode;

  // Test pin registers
  logic        enable_sync;
  logic        enable_pin;
  logic        a_access;
  logic        a_write;
  logic        b_access;
  logic        b_write;
  logic [9:0]  test_addr;
  logic        data_even;
  logic        data_odd;
  logic [31:0] test_data;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        b_bist_en;
  logic        b_bist_men;

  // The enable passes two plain flops, so a core reset, which clears the request at once,
  // reaches BIST_EN only on the second or third edge after it, with the memory enables
  // already low.
  always_ff @(posedge bist_clk) begin
    enable_sync <= bist_enable;
    enable_pin <= enable_sync;
  end

  // Checkerboard words alternate bits and addresses; the solid ones are all zero or all one
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_access <= 1'b0;
      a_write <= 1'b0;
      b_access <= 1'b0;
      b_write <= 1'b0;
      test_addr <= '0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else begin
      a_access <= (bist_read & ~bist_b_reads) | (bist_write & bist_b_reads);
      a_write <= bist_write & bist_b_reads;
      b_access <= (bist_read & bist_b_reads) | (bist_write & ~bist_b_reads);
      b_write <= bist_write & ~bist_b_reads;
      test_addr <= bist_addr;
      data_even <= bist_one ^ (~bist_solid & ~bist_addr[0]);
      data_odd <= bist_one ^ (~bist_solid & bist_addr[0]);
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index += 2) begin : g_test_data
    assign test_data[bit_index] = data_even;
    assign test_data[bit_index+1] = data_odd;
  end

  assign a_bist_en = enable_pin & ~test_mode;
  assign b_bist_en = enable_pin & ~test_mode;
  assign a_bist_men = a_access & ~test_mode;
  assign b_bist_men = b_access & ~test_mode;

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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_write),
    .A_BIST_REN  (~a_write),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   (32'hffff_ffff),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_write),
    .B_BIST_REN  (~b_write),
    .B_BIST_ADDR (test_addr),
    .B_BIST_DIN  (test_data),
    .B_BIST_BM   (32'hffff_ffff)
  );

  // Read checks
  // A read leaves the pin registers at edge k, reaches the macro at k + 1 and is captured at
  // k + 2, where its check and expected data have arrived too.
  logic        check_a_access;
  logic        check_b_access;
  logic        check_a;
  logic        check_b;
  logic        expect_even_access;
  logic        expect_odd_access;
  logic        expect_even;
  logic        expect_odd;
  logic [31:0] b_word;
  logic [31:0] expected;
  logic        mismatch;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a_access <= 1'b0;
      check_b_access <= 1'b0;
      check_a <= 1'b0;
      check_b <= 1'b0;
      expect_even_access <= 1'b0;
      expect_odd_access <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      check_a_access <= a_access & ~a_write;
      check_b_access <= b_access & ~b_write;
      check_a <= check_a_access;
      check_b <= check_b_access;
      expect_even_access <= data_even;
      expect_odd_access <= data_odd;
      expect_even <= expect_even_access;
      expect_odd <= expect_odd_access;
    end
  end

  // Port B capture register, at the pins, with nothing between it and B_DOUT
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_word <= '0;
    end else begin
      b_word <= b_dout;
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index += 2) begin : g_expected
    assign expected[bit_index] = expect_even;
    assign expected[bit_index+1] = expect_odd;
  end

  assign mismatch = (check_a & (port_a_word != expected)) | (check_b & (b_word != expected));

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= mismatch;
    end
  end

  // The macro has no same-address conflict handling, so a read on the edge of a write
  // to the same word must never be issued (the bank suppresses it and forwards instead)
  always_ff @(posedge clk) begin
    assert (!(a_men && b_men && rd_addr == wr_addr))
      else $error("hma_bank_ram: port A reads address %0d on the edge that port B writes it", rd_addr);
  end

  // BIST_EN switches the macro's clock, so each port's functional and test enables must be low
  // at the edges on both sides of a change and at the edge after. No timing check sees this.
  // While the core reset is low every enable is held low by it, so the rule is judged at edges
  // next to one with the reset high. This also leaves out the first edges of a simulation, in
  // which registers have not yet taken the reset.
  logic a_quiet;
  logic b_quiet;

  assign a_quiet = (!a_men && !a_bist_men) || !rst_n;
  assign b_quiet = (!b_men && !b_bist_men) || !rst_n;

  always_ff @(posedge clk) begin
    assert (!(rst_n || $past(rst_n)) || $isunknown({a_bist_en, $past(a_bist_en)}) || a_bist_en == $past(a_bist_en)
            || (a_quiet && $past(a_quiet)))
      else $error("hma_bank_ram: A_BIST_EN changes to %b beside a port A access", a_bist_en);
    assert (!($past(rst_n) || $past(rst_n, 2)) || $isunknown({$past(a_bist_en), $past(a_bist_en, 2)})
            || $past(a_bist_en) == $past(a_bist_en, 2) || a_quiet)
      else $error("hma_bank_ram: port A access in the cycle after A_BIST_EN changed");
    assert (!(rst_n || $past(rst_n)) || $isunknown({b_bist_en, $past(b_bist_en)}) || b_bist_en == $past(b_bist_en)
            || (b_quiet && $past(b_quiet)))
      else $error("hma_bank_ram: B_BIST_EN changes to %b beside a port B access", b_bist_en);
    assert (!($past(rst_n) || $past(rst_n, 2)) || $isunknown({$past(b_bist_en), $past(b_bist_en, 2)})
            || $past(b_bist_en) == $past(b_bist_en, 2) || b_quiet)
      else $error("hma_bank_ram: port B access in the cycle after B_BIST_EN changed");
  end

endmodule
