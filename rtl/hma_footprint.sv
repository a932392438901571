// Last micro-rotation, pixel split, bilinear weights and bank mapping, registered at E9.
// The last rotation, the quadrant turn and the map offset are folded into one three-operand add
// per axis, which keeps this stage at a single carry chain ahead of the weight products. Each of
// the four footprint pixels lands in its own bank {y[0], x[0]}, so every bank gets exactly one
// address and weight a cycle; a pixel outside the map keeps a clamped address and weight 0.
module hma_footprint (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,
  input  logic               forward,
  input  logic [1:0]         quadrant,
  output logic [39:0]        bank_address,
  output logic [35:0]        bank_weight
);

  // 2^20 - 2^14: half a map less half a pixel, in 1/16 radius units
  localparam logic [21:0] MAP_OFFSET = 22'd1032192;

  logic signed [21:0] x_small;
  logic signed [21:0] y_small;
  logic               x_from_y;
  logic               x_negate;
  logic               x_subtract;
  logic               y_from_x;
  logic               y_negate;
  logic               y_subtract;
  logic [21:0]        x_base;
  logic [21:0]        x_term;
  logic [21:0]        y_base;
  logic [21:0]        y_term;
  logic [21:0]        x_split;
  logic [21:0]        y_split;
  logic signed [7:0]  x_pixel;
  logic signed [7:0]  y_pixel;
  logic [3:0]         x_fraction;
  logic [3:0]         y_fraction;
  logic [4:0]         x_factor [2];
  logic [4:0]         y_factor [2];
  logic [9:0]         product [2][2];
  logic [39:0]        address_next;
  logic [35:0]        weight_next;

  // Rotation 15: x16 = x -/+ (y >>> 15), y16 = y +/- (x >>> 15)
  assign x_small = x_in >>> 15;
  assign y_small = y_in >>> 15;

  // Quadrant turn: X is x16, -y16, -x16 or y16 and Y is y16, x16, -y16 or -x16
  assign x_from_y = quadrant[0];
  assign x_negate = quadrant[1] ^ quadrant[0];
  assign y_from_x = quadrant[0];
  assign y_negate = quadrant[1];

  // -(b + s) + c = ~b + ~s + c + 2, and likewise for one negation
  assign x_subtract = x_from_y ? (~forward ^ x_negate) : (forward ^ x_negate);
  assign y_subtract = y_from_x ? (forward ^ y_negate) : (~forward ^ y_negate);
  assign x_base = (x_from_y ? y_in : x_in) ^ {22{x_negate}};
  assign x_term = (x_from_y ? x_small : y_small) ^ {22{x_subtract}};
  assign y_base = (y_from_x ? x_in : y_in) ^ {22{y_negate}};
  assign y_term = (y_from_x ? y_small : x_small) ^ {22{y_subtract}};
  assign x_split = x_base + x_term + MAP_OFFSET + 22'(x_negate) + 22'(x_subtract);
  assign y_split = y_base + y_term + MAP_OFFSET + 22'(y_negate) + 22'(y_subtract);

  // Pixel -1..63 and 4-bit offset
  assign x_pixel = 8'(signed'(x_split[21:15]));
  assign y_pixel = 8'(signed'(y_split[21:15]));
  assign x_fraction = x_split[14:11];
  assign y_fraction = y_split[14:11];

  // Factor of the pixel at +0 and +1
  assign x_factor[0] = 5'd16 - 5'(x_fraction);
  assign x_factor[1] = 5'(x_fraction);
  assign y_factor[0] = 5'd16 - 5'(y_fraction);
  assign y_factor[1] = 5'(y_fraction);

  // Weight of the pixel at (+x_step, +y_step), formed before the parity is known
  for (genvar y_step = 0; y_step < 2; y_step++) begin : g_row
    for (genvar x_step = 0; x_step < 2; x_step++) begin : g_column
      assign product[y_step][x_step] = x_factor[x_step] * y_factor[y_step];
    end
  end

  // Bank b takes the footprint pixel whose x[0] is b[0] and whose y[0] is b[1]
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic               x_step;
    logic               y_step;
    logic signed [7:0]  x_coordinate;
    logic signed [7:0]  y_coordinate;
    logic               on_map;
    logic [4:0]         x_half;
    logic [4:0]         y_half;
    logic [9:0]         weight;

    assign x_step = x_pixel[0] ^ bank[0];
    assign y_step = y_pixel[0] ^ bank[1];
    assign x_coordinate = x_pixel + 8'(x_step);
    assign y_coordinate = y_pixel + 8'(y_step);
    assign on_map = (x_coordinate >= 0) && (x_coordinate <= 63) && (y_coordinate >= 0) && (y_coordinate <= 63);

    // Clamp to 0..63, keep bits 5:1
    assign x_half = x_coordinate < 0 ? 5'd0 : x_coordinate > 63 ? 5'd31 : x_coordinate[5:1];
    assign y_half = y_coordinate < 0 ? 5'd0 : y_coordinate > 63 ? 5'd31 : y_coordinate[5:1];

    assign weight = product[y_step][x_step];
    assign address_next[10*bank +: 10] = {y_half, x_half};
    assign weight_next[9*bank +: 9] = on_map ? weight[8:0] : 9'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_address <= '0;
      bank_weight <= '0;
    end else begin
      bank_address <= address_next;
      bank_weight <= weight_next;
    end
  end

endmodule
