// Unit bench of the refit engine and its floating-point units against model vectors

module hma_refit_unit_tb;

  localparam int UNIT_LIMIT = 1 << 18;
  localparam int REFIT_LIMIT = 4096;
  localparam int CYCLE_LIMIT = 460;

  localparam logic [7:0] OP_MUL = 8'd0;
  localparam logic [7:0] OP_ADD = 8'd1;
  localparam logic [7:0] OP_SUB = 8'd2;
  localparam logic [7:0] OP_DIV = 8'd3;
  localparam logic [7:0] OP_I2F_UNSIGNED = 8'd4;
  localparam logic [7:0] OP_I2F_SIGNED = 8'd5;
  localparam logic [7:0] OP_F2FIX = 8'd6;
  localparam logic [7:0] OP_STOP = 8'hFF;

  localparam logic [7:0] KIND_LOAD = 8'd1;
  localparam logic [7:0] KIND_REFIT = 8'd2;
  localparam logic [7:0] KIND_ABANDON = 8'd3;
  localparam logic [7:0] KIND_STOP = 8'hFF;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // unit under test inputs
  logic [31:0] unit_a;
  logic [31:0] unit_b;
  logic [47:0] unit_value;
  logic        unit_signed;
  logic        unit_subtract;
  logic        divider_start;
  logic        divider_abort;
  logic [31:0] mul_result;
  logic [31:0] add_result;
  logic [31:0] div_result;
  logic [31:0] from_int_result;
  logic [31:0] to_fix_result;
  logic        divider_busy;
  logic        divider_done;

  hma_fp_mul u_mul (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (unit_a),
    .b      (unit_b),
    .result (mul_result)
  );

  hma_fp_add u_add (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (unit_a),
    .b        (unit_b),
    .subtract (unit_subtract),
    .result   (add_result)
  );

  hma_fp_div u_div (
    .clk    (clk),
    .rst_n  (rst_n),
    .abort  (divider_abort),
    .start  (divider_start),
    .a      (unit_a),
    .b      (unit_b),
    .busy   (divider_busy),
    .done   (divider_done),
    .result (div_result)
  );

  hma_fp_from_int u_from_int (
    .clk       (clk),
    .rst_n     (rst_n),
    .value     (unit_value),
    .is_signed (unit_signed),
    .result    (from_int_result)
  );

  hma_fp_to_fix u_to_fix (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (unit_a),
    .result (to_fix_result)
  );

  // vector files
  string vector_folder;
  logic [127:0] unit_vectors [UNIT_LIMIT];

  int unit_passed;
  int unit_failed;
  int refit_passed [1:3];
  int refit_failed [1:3];
  int refit_cycles_max [1:3];
  int refit_cycles_min [1:3];
  int increment_refits [1:3];
  int increment_cycles_max [1:3];
  int increment_cycles_min [1:3];
  bit refit_finished [1:3];
  bit units_finished;

  function automatic string op_name(input logic [7:0] op);
    case (op)
      OP_MUL: return "mul";
      OP_ADD: return "add";
      OP_SUB: return "sub";
      OP_DIV: return "div";
      OP_I2F_UNSIGNED: return "i2f_unsigned";
      OP_I2F_SIGNED: return "i2f_signed";
      default: return "f2fix";
    endcase
  endfunction

  task automatic check_unit(input logic [7:0] op, input logic [47:0] a, input logic [31:0] b,
                            input logic [31:0] expected, input logic [31:0] got);
    if (got === expected) begin
      unit_passed++;
    end else begin
      unit_failed++;
      if (unit_failed <= 20) begin
        $error("%s %h %h: got %h, expected %h", op_name(op), a, b, got, expected);
      end
    end
  endtask

  // floating-point units, one operation at a time
  task automatic run_units();
    logic [7:0]  op;
    logic [47:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    int          wait_cycles;

    for (int index = 0; index < UNIT_LIMIT; index++) begin
      op = unit_vectors[index][119:112];
      a = unit_vectors[index][111:64];
      b = unit_vectors[index][63:32];
      expected = unit_vectors[index][31:0];
      if (op === OP_STOP || $isunknown(op)) begin
        break;
      end

      @(negedge clk);
      unit_a = a[31:0];
      unit_b = b;
      unit_value = a;
      unit_signed = (op == OP_I2F_SIGNED);
      unit_subtract = (op == OP_SUB);
      case (op)
        OP_MUL, OP_I2F_UNSIGNED, OP_I2F_SIGNED, OP_F2FIX: begin
          @(negedge clk);
        end
        OP_ADD, OP_SUB: begin
          repeat (2) @(negedge clk);
        end
        default: begin
          divider_start = 1'b1;
          @(negedge clk);
          divider_start = 1'b0;
          unit_a = ~unit_a;
          unit_b = ~unit_b;
          wait_cycles = 0;
          while (!divider_done && wait_cycles < 40) begin
            @(negedge clk);
            wait_cycles++;
          end
          if (wait_cycles != 25) begin
            $error("div took %0d cycles after start, 25 expected", wait_cycles);
            unit_failed++;
          end
        end
      endcase
      case (op)
        OP_MUL: check_unit(op, a, b, expected, mul_result);
        OP_ADD, OP_SUB: check_unit(op, a, b, expected, add_result);
        OP_DIV: check_unit(op, a, b, expected, div_result);
        OP_I2F_UNSIGNED, OP_I2F_SIGNED: check_unit(op, a, b, expected, from_int_result);
        default: check_unit(op, a, b, expected, to_fix_result);
      endcase
    end

    // an aborted division leaves the divider idle
    @(negedge clk);
    divider_start = 1'b1;
    @(negedge clk);
    divider_start = 1'b0;
    repeat (5) @(negedge clk);
    divider_abort = 1'b1;
    @(negedge clk);
    divider_abort = 1'b0;
    if (divider_busy || divider_done) begin
      $error("div still busy after abort");
      unit_failed++;
    end else begin
      unit_passed++;
    end
  endtask

  // refit engines at each order
  for (genvar order = 1; order <= 3; order++) begin : g_order
    localparam int TERMS = order + 1;

    logic                  load;
    logic [32*TERMS-1:0]   coef_init;
    logic [31:0]           pscale;
    logic [31:0]           lambda;
    logic                  start;
    logic [31:0]           count;
    logic [47:0]           sum_radius;
    logic [47:0]           sum_haze;
    logic                  busy;
    logic                  coef_valid;
    logic [32*TERMS-1:0]   coef_new;
    logic [287:0]          vectors [REFIT_LIMIT];

    hma_refit #(.ORDER(order)) u_refit (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (load),
      .coef_init  (coef_init),
      .pscale     (pscale),
      .lambda     (lambda),
      .start      (start),
      .count      (count),
      .sum_radius (sum_radius),
      .sum_haze   (sum_haze),
      .busy       (busy),
      .coef_valid (coef_valid),
      .coef_new   (coef_new)
    );

    // coef_valid only where a refit result is expected
    int valid_pulses = 0;

    always_ff @(posedge clk) begin
      if (rst_n && coef_valid) begin
        valid_pulses <= valid_pulses + 1;
      end
    end

    task automatic apply_load(input logic [287:0] record);
      @(negedge clk);
      load = 1'b1;
      coef_init = record[128 +: 32*TERMS];
      pscale = record[63:32];
      lambda = record[31:0];
      @(negedge clk);
      load = 1'b0;
      while (busy) begin
        @(negedge clk);
      end
    endtask

    task automatic run_refits();
      logic [287:0] record;
      logic [7:0]   kind;
      int           cycles;
      int           pulses_before;

      refit_passed[order] = 0;
      refit_failed[order] = 0;
      refit_cycles_max[order] = 0;
      refit_cycles_min[order] = 1 << 30;
      increment_refits[order] = 0;
      increment_cycles_max[order] = 0;
      increment_cycles_min[order] = 1 << 30;
      for (int index = 0; index < REFIT_LIMIT; index++) begin
        record = vectors[index];
        kind = record[287:280];
        if (kind === KIND_STOP || $isunknown(kind)) begin
          break;
        end

        case (kind)
          KIND_LOAD: begin
            apply_load(record);
          end
          KIND_REFIT: begin
            @(negedge clk);
            start = 1'b1;
            count = record[31:0];
            sum_radius = record[79:32];
            sum_haze = record[127:80];
            @(negedge clk);
            start = 1'b0;
            count = ~count;
            sum_radius = ~sum_radius;
            sum_haze = ~sum_haze;
            cycles = 1;
            while (!coef_valid && cycles < 2000) begin
              @(negedge clk);
              cycles++;
            end
            if (cycles > refit_cycles_max[order]) begin
              refit_cycles_max[order] = cycles;
            end
            if (cycles < refit_cycles_min[order]) begin
              refit_cycles_min[order] = cycles;
            end
            if (record[256]) begin
              increment_refits[order]++;
              if (cycles > increment_cycles_max[order]) begin
                increment_cycles_max[order] = cycles;
              end
              if (cycles < increment_cycles_min[order]) begin
                increment_cycles_min[order] = cycles;
              end
            end
            if (coef_valid && coef_new === record[128 +: 32*TERMS] && cycles <= CYCLE_LIMIT) begin
              refit_passed[order]++;
            end else begin
              refit_failed[order]++;
              if (refit_failed[order] <= 10) begin
                $error("order %0d refit %0d: got %h after %0d cycles, expected %h", order, index,
                       coef_new, cycles, record[128 +: 32*TERMS]);
              end
            end
            @(negedge clk);
            if (busy || coef_valid) begin
              refit_failed[order]++;
              $error("order %0d refit %0d: busy or coef_valid after the result", order, index);
            end
          end
          KIND_ABANDON: begin
            pulses_before = valid_pulses;
            @(negedge clk);
            start = 1'b1;
            count = record[31:0];
            sum_radius = record[79:32];
            sum_haze = record[127:80];
            @(negedge clk);
            start = 1'b0;
            repeat (int'(record[159:128])) @(negedge clk);
            index++;
            apply_load(vectors[index]);
            @(negedge clk);
            if (valid_pulses != pulses_before || busy) begin
              refit_failed[order]++;
              $error("order %0d record %0d: abandoned refit gave a result", order, index);
            end else begin
              refit_passed[order]++;
            end
          end
          default: begin
            refit_failed[order]++;
            $error("order %0d record %0d: unknown kind %h", order, index, kind);
          end
        endcase
      end
    endtask

    initial begin
      string folder;

      load = 1'b0;
      start = 1'b0;
      coef_init = '0;
      pscale = '0;
      lambda = '0;
      count = '0;
      sum_radius = '0;
      sum_haze = '0;
      refit_finished[order] = 1'b0;
      for (int index = 0; index < REFIT_LIMIT; index++) begin
        vectors[index] = '1;
      end
      if ($value$plusargs("vectors=%s", folder)) begin
        $readmemh($sformatf("%s/refit_order%0d.hex", folder, order), vectors);
      end
      wait (rst_n);
      run_refits();
      refit_finished[order] = 1'b1;
    end
  end

  initial begin
    int passed;
    int failed;

    rst_n = 1'b0;
    unit_a = '0;
    unit_b = '0;
    unit_value = '0;
    unit_signed = 1'b0;
    unit_subtract = 1'b0;
    divider_start = 1'b0;
    divider_abort = 1'b0;
    unit_passed = 0;
    unit_failed = 0;
    units_finished = 1'b0;
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    for (int index = 0; index < UNIT_LIMIT; index++) begin
      unit_vectors[index] = '1;
    end
    $readmemh({vector_folder, "/units.hex"}, unit_vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_units();
    units_finished = 1'b1;
    wait (refit_finished[1] && refit_finished[2] && refit_finished[3]);

    passed = unit_passed;
    failed = unit_failed;
    $display("floating-point units: %0d passed, %0d failed", unit_passed, unit_failed);
    for (int order = 1; order <= 3; order++) begin
      $display("refit order %0d: %0d passed, %0d failed, start to coef_valid %0d..%0d cycles",
               order, refit_passed[order], refit_failed[order], refit_cycles_min[order],
               refit_cycles_max[order]);
      $display("refit order %0d with the guard increment: %0d refits, %0d..%0d cycles",
               order, increment_refits[order], increment_cycles_min[order], increment_cycles_max[order]);
      if (increment_refits[order] < 10) begin
        $error("order %0d: too few refits with the guard increment", order);
        failed++;
      end
      passed += refit_passed[order];
      failed += refit_failed[order];
    end
    if (unit_passed < 1000 || refit_passed[1] < 50 || refit_passed[2] < 50 || refit_passed[3] < 50) begin
      $error("too few vectors ran; check the vector folder");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
