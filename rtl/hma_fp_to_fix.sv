// Single precision to signed 32-bit integer, round to nearest even, saturating.
// NaN gives 0 and denormals read as zero. The first stage shifts the significand
// so that 24 fraction bits remain, the second rounds and applies the sign; the
// result is combinational from the stage register.
module hma_fp_to_fix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  output logic [31:0] result
);

  // operand classes
  logic [7:0] exponent;
  logic       nan;
  logic       saturate;
  logic       below_half;

  assign exponent = a[30:23];
  assign nan = (exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign saturate = (exponent >= 8'd158);
  assign below_half = (exponent < 8'd126);

  // significand times 2^(exponent - 126), 24 fraction bits
  logic [54:0] scaled;

  assign scaled = 55'({1'b1, a[22:0]}) << 5'(exponent - 8'd126);

  // shift stage
  logic [30:0] integer_part;
  logic        half;
  logic        sticky;
  logic        sign;
  logic        zero;
  logic        saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integer_part <= '0;
      half <= 1'b0;
      sticky <= 1'b0;
      sign <= 1'b0;
      zero <= 1'b1;
      saturated <= 1'b0;
    end else begin
      integer_part <= scaled[54:24];
      half <= scaled[23];
      sticky <= (scaled[22:0] != 23'd0);
      sign <= a[31];
      zero <= nan || below_half;
      saturated <= saturate && !nan;
    end
  end

  // round and sign
  logic [31:0] magnitude;

  assign magnitude = {1'b0, integer_part} + {31'd0, half && (sticky || integer_part[0])};

  always_comb begin
    if (zero) begin
      result = 32'd0;
    end else if (saturated) begin
      result = sign ? 32'h80000000 : 32'h7FFFFFFF;
    end else begin
      result = sign ? -magnitude : magnitude;
    end
  end

endmodule
