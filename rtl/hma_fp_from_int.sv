// Integer to single-precision conversion, round to nearest even.
// The operand is an unsigned 48-bit value, or a signed 32-bit value in the low bits
// when is_signed is set. The first stage takes the magnitude and normalizes it, the
// second rounds; the result is combinational from the stage register.
module hma_fp_from_int (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] value,
  input  logic        is_signed,
  output logic [31:0] result
);

  // magnitude
  logic        negative;
  logic [47:0] magnitude;

  assign negative = is_signed && value[31];
  assign magnitude = negative ? {16'd0, 32'(-value[31:0])}
                              : (is_signed ? {16'd0, value[31:0]} : value);

  // count leading zeros
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd47;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 6'(47 - bit_index);
      end
    end
  end

  // normalize stage
  logic [47:0] normalized;
  logic [5:0]  shift;
  logic        sign;
  logic        zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalized <= '0;
      shift <= '0;
      sign <= 1'b0;
      zero <= 1'b0;
    end else begin
      normalized <= magnitude << leading_zeros;
      shift <= leading_zeros;
      sign <= negative;
      zero <= (magnitude == 48'd0);
    end
  end

  // round and pack
  logic [24:0] rounded;
  logic        guard;
  logic        sticky;
  logic [7:0]  exponent;

  assign guard = normalized[23];
  assign sticky = (normalized[22:0] != 23'd0);
  assign rounded = {1'b0, normalized[47:24]} + {24'd0, guard && (sticky || normalized[24])};
  assign exponent = 8'd174 - {2'b00, shift} + {7'd0, rounded[24]};

  assign result = zero ? 32'd0 : {sign, exponent, rounded[22:0]};

endmodule
