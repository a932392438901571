// Single-precision divider, round to nearest even, denormals flushed.
// A start loads the significands and the special-case flags, then a radix-2
// restoring loop makes 25 quotient bits (24 and a guard bit), one a cycle; the
// sticky bit is the final remainder. done is high for one cycle, 25 edges after the
// edge that takes start, and the rounded result is combinational during that cycle.
module hma_fp_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam int QUOTIENT_BITS = 25;

  // operand classes
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic        prescale;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_special = (a_exponent == 8'hFF);
  assign b_special = (b_exponent == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'd0);
  assign b_nan = b_special && (b[22:0] != 23'd0);
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};
  assign prescale = (a_mantissa < b_mantissa);

  // divider state
  logic [4:0]        count;
  logic              running;
  logic [25:0]       remainder;
  logic [23:0]       divisor;
  logic [24:0]       quotient;
  logic signed [9:0] quotient_exponent;
  logic              quotient_sign;
  logic              quotient_nan;
  logic              quotient_infinite;
  logic              quotient_zero;

  // restoring step
  logic [25:0] difference;
  logic        quotient_bit;

  assign difference = remainder - {2'b00, divisor};
  assign quotient_bit = (remainder >= {2'b00, divisor});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      quotient_exponent <= '0;
      quotient_sign <= 1'b0;
      quotient_nan <= 1'b0;
      quotient_infinite <= 1'b0;
      quotient_zero <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      count <= 5'(QUOTIENT_BITS);
      running <= 1'b1;
      done <= 1'b0;
      remainder <= prescale ? {1'b0, a_mantissa, 1'b0} : {2'b00, a_mantissa};
      divisor <= b_mantissa;
      quotient <= '0;
      quotient_exponent <= $signed({2'b00, a_exponent}) - $signed({2'b00, b_exponent}) + 10'sd127
                           - $signed({9'd0, prescale});
      quotient_sign <= a[31] ^ b[31];
      quotient_nan <= a_nan || b_nan || (a_special && b_special) || (a_zero && b_zero);
      quotient_infinite <= a_special || b_zero;
      quotient_zero <= a_zero || b_special;
    end else if (running) begin
      remainder <= {quotient_bit ? difference[24:0] : remainder[24:0], 1'b0};
      quotient <= {quotient[23:0], quotient_bit};
      count <= count - 5'd1;
      running <= (count != 5'd1);
      done <= (count == 5'd1);
    end else begin
      done <= 1'b0;
    end
  end

  assign busy = running || done;

  // round and pack
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;
  logic              sticky;

  assign sticky = (remainder != 26'd0);
  assign rounded = {1'b0, quotient[24:1]} + {24'd0, quotient[0] && (sticky || quotient[1])};
  assign rounded_exponent = quotient_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (quotient_nan) begin
      result = CANONICAL_NAN;
    end else if (quotient_infinite) begin
      result = {quotient_sign, 8'hFF, 23'd0};
    end else if (quotient_zero || rounded_exponent <= 10'sd0) begin
      result = {quotient_sign, 31'd0};
    end else if (rounded_exponent >= 10'sd255) begin
      result = {quotient_sign, 8'hFF, 23'd0};
    end else begin
      result = {quotient_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
