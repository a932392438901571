// Single-precision multiplier, round to nearest even, denormals flushed.
// The significand product is registered one edge after the operands, then
// normalized and rounded combinationally, so the caller captures the result at
// the second edge.
module hma_fp_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // operand classes
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_special = (a_exponent == 8'hFF);
  assign b_special = (b_exponent == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'd0);
  assign b_nan = b_special && (b[22:0] != 23'd0);

  logic result_nan;
  logic result_infinite;
  logic result_zero;

  assign result_nan = a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
  assign result_infinite = a_special || b_special;
  assign result_zero = a_zero || b_zero;

  // product stage
  logic [47:0]       product;
  logic signed [9:0] product_exponent;
  logic              product_sign;
  logic              product_nan;
  logic              product_infinite;
  logic              product_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_exponent <= '0;
      product_sign <= 1'b0;
      product_nan <= 1'b0;
      product_infinite <= 1'b0;
      product_zero <= 1'b0;
    end else begin
      product <= {1'b1, a[22:0]} * {1'b1, b[22:0]};
      product_exponent <= $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;
      product_sign <= a[31] ^ b[31];
      product_nan <= result_nan;
      product_infinite <= result_infinite;
      product_zero <= result_zero;
    end
  end

  // normalize
  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic signed [9:0] normal_exponent;

  always_comb begin
    if (product[47]) begin
      mantissa = product[47:24];
      guard = product[23];
      sticky = (product[22:0] != 23'd0);
      normal_exponent = product_exponent + 10'sd1;
    end else begin
      mantissa = product[46:23];
      guard = product[22];
      sticky = (product[21:0] != 22'd0);
      normal_exponent = product_exponent;
    end
  end

  // round and pack
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;

  assign rounded = {1'b0, mantissa} + {24'd0, guard && (sticky || mantissa[0])};
  assign rounded_exponent = normal_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (product_nan) begin
      result = CANONICAL_NAN;
    end else if (product_infinite) begin
      result = {product_sign, 8'hFF, 23'd0};
    end else if (product_zero || rounded_exponent <= 10'sd0) begin
      result = {product_sign, 31'd0};
    end else if (rounded_exponent >= 10'sd255) begin
      result = {product_sign, 8'hFF, 23'd0};
    end else begin
      result = {product_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
