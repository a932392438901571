// CORDIC rotation of (radius, 0) by the sample angle, E1..E8.
// E1 scales the radius by the inverse CORDIC gain and applies the first micro-rotation, which
// always turns forward because the residual angle starts in [0, 90) degrees. E2..E8 each apply two
// more, so that E8 holds the vector after 15 of the 16 micro-rotations and the direction of the
// last one, which is folded into the pixel split together with the quadrant turn.
module hma_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        radius,
  input  logic [15:0]        angle,
  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out,
  output logic               forward_out,
  output logic [1:0]         quadrant_out
);

  // round(2^16 / 1.6467602581210654)
  localparam logic [15:0] INVERSE_GAIN = 16'd39797;

  logic [31:0]        scaled;
  logic signed [17:0] z_first;
  logic signed [17:0] z_second;
  logic signed [21:0] x_stage [1:8];
  logic signed [21:0] y_stage [1:8];
  // Each stage's rotation direction is a signal of its own: in an unpacked array a tool's
  // flattened bit names can run against the element numbers
  logic               forward_1, forward_2, forward_3, forward_4;
  logic               forward_5, forward_6, forward_7, forward_8;
  logic [1:0]         quadrant_stage [1:8];
  // Stage k holds the residual angle after rotation 2k-1
  logic signed [17:0] z_1;
  logic signed [15:0] z_2;
  logic signed [13:0] z_3;
  logic signed [11:0] z_4;
  logic signed [9:0]  z_5;
  logic signed [7:0]  z_6;
  logic signed [5:0]  z_7;
  logic signed [3:0]  z_8;

  // E1: gain, rotation 0, and the angle after rotation 1
  assign scaled = radius * INVERSE_GAIN;

  // z1 = {angle[13:0], 4'b0} - 2^17, which is negative when angle[13] is clear
  assign z_first = {~angle[13], angle[12:0], 4'b0000};
  assign z_second = angle[13] ? z_first - 18'sd77376 : z_first + 18'sd77376;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_stage[1] <= '0;
      forward_1 <= 1'b0;
      z_1 <= '0;
      quadrant_stage[1] <= '0;
    end else begin
      x_stage[1] <= {2'b00, scaled[31:12]};
      forward_1 <= angle[13];
      z_1 <= z_second;
      quadrant_stage[1] <= angle[15:14];
    end
  end

  // Rotation 0 leaves x and y equal
  assign y_stage[1] = x_stage[1];

  // E2..E8: rotations 1..14, with the residual angle narrowing as it converges
  hma_cordic_stage #(.SHIFT(1), .Z_IN_WIDTH(18), .Z_OUT_WIDTH(16)) u_stage2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[1]),
    .y_in         (y_stage[1]),
    .forward_in   (forward_1),
    .z_in         (z_1),
    .quadrant_in  (quadrant_stage[1]),
    .x_out        (x_stage[2]),
    .y_out        (y_stage[2]),
    .forward_out  (forward_2),
    .z_out        (z_2),
    .quadrant_out (quadrant_stage[2])
  );

  hma_cordic_stage #(.SHIFT(3), .Z_IN_WIDTH(16), .Z_OUT_WIDTH(14)) u_stage3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[2]),
    .y_in         (y_stage[2]),
    .forward_in   (forward_2),
    .z_in         (z_2),
    .quadrant_in  (quadrant_stage[2]),
    .x_out        (x_stage[3]),
    .y_out        (y_stage[3]),
    .forward_out  (forward_3),
    .z_out        (z_3),
    .quadrant_out (quadrant_stage[3])
  );

  hma_cordic_stage #(.SHIFT(5), .Z_IN_WIDTH(14), .Z_OUT_WIDTH(12)) u_stage4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[3]),
    .y_in         (y_stage[3]),
    .forward_in   (forward_3),
    .z_in         (z_3),
    .quadrant_in  (quadrant_stage[3]),
    .x_out        (x_stage[4]),
    .y_out        (y_stage[4]),
    .forward_out  (forward_4),
    .z_out        (z_4),
    .quadrant_out (quadrant_stage[4])
  );

  hma_cordic_stage #(.SHIFT(7), .Z_IN_WIDTH(12), .Z_OUT_WIDTH(10)) u_stage5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[4]),
    .y_in         (y_stage[4]),
    .forward_in   (forward_4),
    .z_in         (z_4),
    .quadrant_in  (quadrant_stage[4]),
    .x_out        (x_stage[5]),
    .y_out        (y_stage[5]),
    .forward_out  (forward_5),
    .z_out        (z_5),
    .quadrant_out (quadrant_stage[5])
  );

  hma_cordic_stage #(.SHIFT(9), .Z_IN_WIDTH(10), .Z_OUT_WIDTH(8)) u_stage6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[5]),
    .y_in         (y_stage[5]),
    .forward_in   (forward_5),
    .z_in         (z_5),
    .quadrant_in  (quadrant_stage[5]),
    .x_out        (x_stage[6]),
    .y_out        (y_stage[6]),
    .forward_out  (forward_6),
    .z_out        (z_6),
    .quadrant_out (quadrant_stage[6])
  );

  hma_cordic_stage #(.SHIFT(11), .Z_IN_WIDTH(8), .Z_OUT_WIDTH(6)) u_stage7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[6]),
    .y_in         (y_stage[6]),
    .forward_in   (forward_6),
    .z_in         (z_6),
    .quadrant_in  (quadrant_stage[6]),
    .x_out        (x_stage[7]),
    .y_out        (y_stage[7]),
    .forward_out  (forward_7),
    .z_out        (z_7),
    .quadrant_out (quadrant_stage[7])
  );

  hma_cordic_stage #(.SHIFT(13), .Z_IN_WIDTH(6), .Z_OUT_WIDTH(4)) u_stage8 (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_in         (x_stage[7]),
    .y_in         (y_stage[7]),
    .forward_in   (forward_7),
    .z_in         (z_7),
    .quadrant_in  (quadrant_stage[7]),
    .x_out        (x_stage[8]),
    .y_out        (y_stage[8]),
    .forward_out  (forward_8),
    .z_out        (z_8),
    .quadrant_out (quadrant_stage[8])
  );

  assign x_out = x_stage[8];
  assign y_out = y_stage[8];
  assign forward_out = forward_8;
  assign quadrant_out = quadrant_stage[8];

endmodule
