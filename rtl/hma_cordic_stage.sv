// CORDIC pipeline stage: micro-rotations SHIFT and SHIFT+1
module hma_cordic_stage #(
  parameter int SHIFT = 1,
  parameter int Z_IN_WIDTH = 18,
  parameter int Z_OUT_WIDTH = 17
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic signed [21:0]            x_in,
  input  logic signed [21:0]            y_in,
  input  logic signed [Z_IN_WIDTH-1:0]  z_in,
  input  logic [1:0]                    quadrant_in,
  output logic signed [21:0]            x_out,
  output logic signed [21:0]            y_out,
  output logic signed [Z_OUT_WIDTH-1:0] z_out,
  output logic [1:0]                    quadrant_out
);

  // Arctangent table in units of 2^-20 turn
  function automatic int arctangent(input int index);
    case (index)
      0: arctangent = 131072;
      1: arctangent = 77376;
      2: arctangent = 40884;
      3: arctangent = 20753;
      4: arctangent = 10417;
      5: arctangent = 5213;
      6: arctangent = 2607;
      7: arctangent = 1304;
      8: arctangent = 652;
      9: arctangent = 326;
      10: arctangent = 163;
      11: arctangent = 81;
      12: arctangent = 41;
      13: arctangent = 20;
      14: arctangent = 10;
      default: arctangent = 5;
    endcase
  endfunction

  localparam logic signed [Z_IN_WIDTH-1:0] ANGLE_FIRST = Z_IN_WIDTH'(arctangent(SHIFT));
  localparam logic signed [Z_IN_WIDTH-1:0] ANGLE_SECOND = Z_IN_WIDTH'(arctangent(SHIFT + 1));

  logic                         forward_first;
  logic                         backward_first;
  logic                         forward_second;
  logic                         backward_second;
  logic signed [21:0]           x_shift_first;
  logic signed [21:0]           y_shift_first;
  logic signed [21:0]           x_shift_second;
  logic signed [21:0]           y_shift_second;
  logic signed [21:0]           x_mid;
  logic signed [21:0]           y_mid;
  logic signed [Z_IN_WIDTH-1:0] z_mid;
  logic signed [21:0]           x_next;
  logic signed [21:0]           y_next;
  logic signed [Z_IN_WIDTH-1:0] z_next;

  // Each rotation is one adder with a conditional inversion and carry-in, not an adder and a
  // subtractor behind a multiplexer. The shifts stand alone because an unsigned operand in the
  // same expression would turn them into logical shifts.
  assign forward_first = ~z_in[Z_IN_WIDTH-1];
  assign backward_first = z_in[Z_IN_WIDTH-1];
  assign x_shift_first = x_in >>> SHIFT;
  assign y_shift_first = y_in >>> SHIFT;
  assign x_mid = x_in + (y_shift_first ^ {22{forward_first}}) + 22'(forward_first);
  assign y_mid = y_in + (x_shift_first ^ {22{backward_first}}) + 22'(backward_first);
  assign z_mid = forward_first ? z_in - ANGLE_FIRST : z_in + ANGLE_FIRST;

  assign forward_second = ~z_mid[Z_IN_WIDTH-1];
  assign backward_second = z_mid[Z_IN_WIDTH-1];
  assign x_shift_second = x_mid >>> (SHIFT + 1);
  assign y_shift_second = y_mid >>> (SHIFT + 1);
  assign x_next = x_mid + (y_shift_second ^ {22{forward_second}}) + 22'(forward_second);
  assign y_next = y_mid + (x_shift_second ^ {22{backward_second}}) + 22'(backward_second);
  assign z_next = forward_second ? z_mid - ANGLE_SECOND : z_mid + ANGLE_SECOND;

  // The residual angle shrinks with every rotation, so the upper bits dropped here are sign
  // copies for every input angle (checked over all 2^14 angles)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
      z_out <= '0;
      quadrant_out <= '0;
    end else begin
      x_out <= x_next;
      y_out <= y_next;
      z_out <= z_next[Z_OUT_WIDTH-1:0];
      quadrant_out <= quadrant_in;
    end
  end

endmodule
