// Single-precision adder and subtractor, round to nearest even, denormals flushed.
// The first stage orders the operands by magnitude and aligns the smaller one with
// guard, round and sticky bits, the second adds and counts leading zeros, and the
// last normalizes and rounds combinationally from the second register, so the
// caller captures the result at the third edge after the operands.
module hma_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // operand classes
  logic       a_sign;
  logic       b_sign;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;

  assign a_sign = a[31];
  assign b_sign = b[31] ^ subtract;
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_special = (a_exponent == 8'hFF);
  assign b_special = (b_exponent == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'd0);
  assign b_nan = b_special && (b[22:0] != 23'd0);
  assign a_fraction = (a_exponent == 8'd0) ? 23'd0 : a[22:0];
  assign b_fraction = (b_exponent == 8'd0) ? 23'd0 : b[22:0];

  // order by magnitude
  logic        swap;
  logic [7:0]  large_exponent;
  logic [7:0]  small_exponent;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic        large_sign;
  logic [7:0]  exponent_difference;

  assign swap = {b_exponent, b_fraction} > {a_exponent, a_fraction};
  assign large_exponent = swap ? b_exponent : a_exponent;
  assign small_exponent = swap ? a_exponent : b_exponent;
  assign large_mantissa = swap ? {b_exponent != 8'd0, b_fraction} : {a_exponent != 8'd0, a_fraction};
  assign small_mantissa = swap ? {a_exponent != 8'd0, a_fraction} : {b_exponent != 8'd0, b_fraction};
  assign large_sign = swap ? b_sign : a_sign;
  assign exponent_difference = large_exponent - small_exponent;

  // align with guard, round and sticky
  logic [26:0] small_extended;
  logic [26:0] shifted;
  logic [26:0] lost_mask;
  logic [26:0] aligned;

  assign small_extended = {small_mantissa, 3'b000};

  always_comb begin
    if (exponent_difference >= 8'd27) begin
      shifted = 27'd0;
      lost_mask = {27{1'b1}};
    end else begin
      shifted = small_extended >> exponent_difference[4:0];
      lost_mask = ~({27{1'b1}} << exponent_difference[4:0]);
    end
    aligned = {shifted[26:1], shifted[0] || ((small_extended & lost_mask) != 27'd0)};
  end

  // align stage
  logic [23:0] align_large;
  logic [26:0] align_small;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_effective_subtract;
  logic        align_zero_sign;
  logic        align_nan;
  logic        align_infinite;
  logic        align_infinite_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_large <= '0;
      align_small <= '0;
      align_exponent <= '0;
      align_sign <= 1'b0;
      align_effective_subtract <= 1'b0;
      align_zero_sign <= 1'b0;
      align_nan <= 1'b0;
      align_infinite <= 1'b0;
      align_infinite_sign <= 1'b0;
    end else begin
      align_large <= large_mantissa;
      align_small <= aligned;
      align_exponent <= large_exponent;
      align_sign <= large_sign;
      align_effective_subtract <= a_sign ^ b_sign;
      align_zero_sign <= a_sign & b_sign;
      align_nan <= a_nan || b_nan || (a_special && b_special && (a_sign != b_sign));
      align_infinite <= a_special || b_special;
      align_infinite_sign <= a_special ? a_sign : b_sign;
    end
  end

  // add and count leading zeros
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sum = align_effective_subtract ? ({1'b0, align_large, 3'b000} - {1'b0, align_small})
                                        : ({1'b0, align_large, 3'b000} + {1'b0, align_small});

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  // sum stage
  logic [27:0] sum_value;
  logic [4:0]  sum_leading_zeros;
  logic [7:0]  sum_exponent;
  logic        sum_sign;
  logic        sum_zero_sign;
  logic        sum_nan;
  logic        sum_infinite;
  logic        sum_infinite_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_value <= '0;
      sum_leading_zeros <= '0;
      sum_exponent <= '0;
      sum_sign <= 1'b0;
      sum_zero_sign <= 1'b0;
      sum_nan <= 1'b0;
      sum_infinite <= 1'b0;
      sum_infinite_sign <= 1'b0;
    end else begin
      sum_value <= sum;
      sum_leading_zeros <= leading_zeros;
      sum_exponent <= align_exponent;
      sum_sign <= align_sign;
      sum_zero_sign <= align_zero_sign;
      sum_nan <= align_nan;
      sum_infinite <= align_infinite;
      sum_infinite_sign <= align_infinite_sign;
    end
  end

  // normalize
  logic [27:0]       normalized;
  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic signed [9:0] normal_exponent;

  assign normalized = sum_value << sum_leading_zeros;
  assign mantissa = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = (normalized[2:0] != 3'd0);
  assign normal_exponent = $signed({2'b00, sum_exponent}) + 10'sd1 - $signed({5'd0, sum_leading_zeros});

  // round and pack
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;

  assign rounded = {1'b0, mantissa} + {24'd0, guard && (sticky || mantissa[0])};
  assign rounded_exponent = normal_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (sum_nan) begin
      result = CANONICAL_NAN;
    end else if (sum_infinite) begin
      result = {sum_infinite_sign, 8'hFF, 23'd0};
    end else if (sum_value == 28'd0) begin
      result = {sum_zero_sign, 31'd0};
    end else if (rounded_exponent <= 10'sd0) begin
      result = {sum_sign, 31'd0};
    end else if (rounded_exponent >= 10'sd255) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else begin
      result = {sum_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
