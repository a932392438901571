// CORDIC pipeline stage: micro-rotations SHIFT and SHIFT+1.
// The residual angle runs one stage ahead of the vector, so both rotation directions of this stage
// come straight from registers and the vector path is two adders deep. The angle path here works
// out the directions of the next stage's two rotations.
module hma_cordic_stage #(
  parameter int SHIFT = 1,
  parameter int Z_IN_WIDTH = 18,
  parameter int Z_OUT_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic signed [21:0]            x_in,
  input  logic signed [21:0]            y_in,
  input  logic                          forward_in,
  input  logic signed [Z_IN_WIDTH-1:0]  z_in,
  input  logic [1:0]                    quadrant_in,
  output logic signed [21:0]            x_out,
  output logic signed [21:0]            y_out,
  output logic                          forward_out,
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

  localparam logic signed [Z_IN_WIDTH-1:0] ANGLE_NEXT_FIRST = Z_IN_WIDTH'(arctangent(SHIFT + 1));
  localparam logic signed [Z_IN_WIDTH-1:0] ANGLE_NEXT_SECOND = Z_IN_WIDTH'(arctangent(SHIFT + 2));

  logic                         forward_first;
  logic                         backward_first;
  logic                         forward_second;
  logic                         backward_second;
  logic                         forward_third;
  logic signed [21:0]           x_shift_first;
  logic signed [21:0]           y_shift_first;
  logic signed [21:0]           x_shift_second;
  logic signed [21:0]           y_shift_second;
  logic signed [21:0]           x_mid;
  logic signed [21:0]           y_mid;
  logic signed [21:0]           x_next;
  logic signed [21:0]           y_next;
  logic signed [Z_IN_WIDTH-1:0] z_mid;
  logic signed [Z_IN_WIDTH-1:0] z_next;

  // Rotation SHIFT: forward turns by +atan, x' = x - (y >>> SHIFT), y' = y + (x >>> SHIFT).
  // Each rotation is one adder with a conditional inversion and carry-in. The shifts stand
  // alone because an unsigned operand in the same expression would make them logical.
  assign forward_first = forward_in;
  assign backward_first = ~forward_in;
  assign x_shift_first = x_in >>> SHIFT;
  assign y_shift_first = y_in >>> SHIFT;
  assign x_mid = x_in + (y_shift_first ^ {22{forward_first}}) + 22'(forward_first);
  assign y_mid = y_in + (x_shift_first ^ {22{backward_first}}) + 22'(backward_first);

  // Rotation SHIFT+1
  assign forward_second = ~z_in[Z_IN_WIDTH-1];
  assign backward_second = z_in[Z_IN_WIDTH-1];
  assign x_shift_second = x_mid >>> (SHIFT + 1);
  assign y_shift_second = y_mid >>> (SHIFT + 1);
  assign x_next = x_mid + (y_shift_second ^ {22{forward_second}}) + 22'(forward_second);
  assign y_next = y_mid + (x_shift_second ^ {22{backward_second}}) + 22'(backward_second);

  // Residual angle after rotations SHIFT+1 and SHIFT+2
  assign z_mid = forward_second ? z_in - ANGLE_NEXT_FIRST : z_in + ANGLE_NEXT_FIRST;
  assign forward_third = ~z_mid[Z_IN_WIDTH-1];
  assign z_next = forward_third ? z_mid - ANGLE_NEXT_SECOND : z_mid + ANGLE_NEXT_SECOND;

  // The residual angle shrinks with every rotation, so the upper bits dropped here are sign
  // copies for every input angle (checked over all 2^14 angles)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
      forward_out <= 1'b0;
      z_out <= '0;
      quadrant_out <= '0;
    end else begin
      x_out <= x_next;
      y_out <= y_next;
      forward_out <= forward_third;
      z_out <= z_next[Z_OUT_WIDTH-1:0];
      quadrant_out <= quadrant_in;
    end
  end

endmodule
