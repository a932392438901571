// Background evaluator: residual = sat18(haze - b(rho)), with b in Horner form.
// Each order has a multiplier of its own and takes a multiply cycle and an add cycle, so a
// sample can enter every cycle. A wafer's first sample and the switch sample carry a marker down
// the pipeline, and each coefficient register loads as the marker reaches the step that first
// uses it, so every sample sees the set that was active when it entered. The residual leaves
// DEPTH edges after the input register.
module hma_background #(
  parameter int ORDER = 2,
  parameter int DEPTH = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_valid,
  input  logic                    sample_load,
  input  logic                    sample_switch,
  input  logic [15:0]             radius,
  input  logic [15:0]             haze,
  input  logic [32*(ORDER+1)-1:0] coef_init,
  input  logic [32*(ORDER+1)-1:0] coef_new,
  output logic [32*(ORDER+1)-1:0] coef_active,
  output logic [17:0]             residual,
  output logic                    busy
);

  // Step s is the register loaded s edges after the partition input register.
  // Order j multiplies into step 2j and adds into step 2j+1; the residual is step 2*ORDER+2.
  localparam int RESIDUAL_STEP = 2 * ORDER + 2;
  localparam int MARK_STEPS = 2 * ORDER - 1;

  logic [DEPTH:1]        valid;
  logic [MARK_STEPS:0]   load_mark;
  logic [MARK_STEPS:0]   switch_mark;
  logic [15:0]           radius_step [0:MARK_STEPS];
  logic [15:0]           haze_step [0:2*ORDER+1];
  logic signed [31:0]    coef [0:ORDER];
  logic signed [31:0]    acc [0:ORDER];
  logic signed [31:0]    product_high [1:ORDER];
  logic                  product_round [1:ORDER];
  logic signed [17:0]    residual_step [RESIDUAL_STEP:DEPTH];

  logic signed [48:0]    product [1:ORDER];
  logic signed [33:0]    sum [1:ORDER];
  logic signed [21:0]    difference;
  logic                  difference_fits;

  // Step 0 is the input register itself
  assign load_mark[0] = sample_valid & sample_load;
  assign switch_mark[0] = sample_valid & sample_switch;
  assign radius_step[0] = radius;
  assign haze_step[0] = haze;

  // Valid chain for the busy flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], sample_valid};
    end
  end

  assign busy = |valid;

  // Markers and operands
  for (genvar s = 1; s <= MARK_STEPS; s++) begin : g_mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_mark[s] <= 1'b0;
        switch_mark[s] <= 1'b0;
        radius_step[s] <= '0;
      end else begin
        load_mark[s] <= load_mark[s-1];
        switch_mark[s] <= switch_mark[s-1];
        radius_step[s] <= radius_step[s-1];
      end
    end
  end

  for (genvar s = 1; s <= 2 * ORDER + 1; s++) begin : g_haze
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        haze_step[s] <= '0;
      end else begin
        haze_step[s] <= haze_step[s-1];
      end
    end
  end

  // Active coefficients
  // Coefficient ORDER-j is first used by the add into step 2j+1, so it loads at step 2j from
  // the marker of step 2j-1; the leading coefficient loads at step 1 from the input register.
  for (genvar j = 0; j <= ORDER; j++) begin : g_coef
    localparam int MARK = (j == 0) ? 0 : 2 * j - 1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef[ORDER-j] <= '0;
      end else if (load_mark[MARK]) begin
        coef[ORDER-j] <= coef_init[32*(ORDER-j) +: 32];
      end else if (switch_mark[MARK]) begin
        coef[ORDER-j] <= coef_new[32*(ORDER-j) +: 32];
      end
    end

    assign coef_active[32*(ORDER-j) +: 32] = coef[ORDER-j];
  end

  assign acc[0] = coef[ORDER];

  // Horner steps
  // The product keeps bits 47:15 so that the add step can round with bit 15 as carry in.
  for (genvar j = 1; j <= ORDER; j++) begin : g_order
    assign product[j] = acc[j-1] * $signed({1'b0, radius_step[2*j-1]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_high[j] <= '0;
        product_round[j] <= 1'b0;
      end else begin
        product_high[j] <= product[j][47:16];
        product_round[j] <= product[j][15];
      end
    end

    assign sum[j] = 34'(product_high[j]) + 34'(coef[ORDER-j]) + 34'(product_round[j]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc[j] <= '0;
      end else if (sum[j][33:31] == 3'b000 || sum[j][33:31] == 3'b111) begin
        acc[j] <= sum[j][31:0];
      end else if (sum[j][33]) begin
        acc[j] <= 32'sh8000_0000;
      end else begin
        acc[j] <= 32'sh7fff_ffff;
      end
    end
  end

  // Residual step
  // b = (acc + 2^11) >>> 12 is folded into one add: haze - b = haze + ~acc[31:12] + ~acc[11].
  assign difference = 22'(haze_step[2*ORDER+1]) + ~22'($signed(acc[ORDER][31:12])) + 22'(!acc[ORDER][11]);
  assign difference_fits = (difference[21:17] == 5'b00000) || (difference[21:17] == 5'b11111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_step[RESIDUAL_STEP] <= '0;
    end else if (difference_fits) begin
      residual_step[RESIDUAL_STEP] <= difference[17:0];
    end else if (difference[21]) begin
      residual_step[RESIDUAL_STEP] <= 18'sh2_0000;
    end else begin
      residual_step[RESIDUAL_STEP] <= 18'sh1_ffff;
    end
  end

  // Delay to the scatter input register
  for (genvar s = RESIDUAL_STEP + 1; s <= DEPTH; s++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        residual_step[s] <= '0;
      end else begin
        residual_step[s] <= residual_step[s-1];
      end
    end
  end

  assign residual = residual_step[DEPTH];

endmodule
