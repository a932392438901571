// Recursive least-squares refit engine of a partition, in single precision.
// A microprogram built from ORDER drives one multiplier, one adder, one divider and the
// integer conversions over a small register file, with the operands and operation order
// of the reference model, so the coefficients match it bit for bit. Instructions issue
// in order, one a cycle, and wait while an operand or the destination is still being
// computed or while their result would meet another at the write port. Lambda is taken
// at load, and coef_init and pscale must hold still until the load sequence ends.
module hma_refit #(parameter int ORDER = 2) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic [32*(ORDER+1)-1:0]   coef_init,
  input  logic [31:0]               pscale,
  input  logic [31:0]               lambda,
  input  logic                      start,
  input  logic [31:0]               count,
  input  logic [47:0]               sum_radius,
  input  logic [47:0]               sum_haze,
  output logic                      busy,
  output logic                      coef_valid,
  output logic [32*(ORDER+1)-1:0]   coef_new
);

  localparam int TERMS = ORDER + 1;
  localparam int COVARIANCE_WORDS = (TERMS * (TERMS + 1)) / 2;

  // register file map
  localparam int THETA_BASE = 0;
  localparam int COVARIANCE_BASE = THETA_BASE + TERMS;
  localparam int SCALAR_BASE = COVARIANCE_BASE + COVARIANCE_WORDS;
  localparam int PHI_BASE = SCALAR_BASE + 5;
  localparam int G_BASE = PHI_BASE + ORDER;
  localparam int TEMPORARY_BASE = G_BASE + TERMS;
  localparam int REGISTER_COUNT = TEMPORARY_BASE + TERMS;
  localparam int INDEX_WIDTH = $clog2(REGISTER_COUNT);

  // Scalars are shared by values whose lifetimes do not overlap:
  // A holds fn, then yh, then each coefficient product; B holds fsr, q, d, then rr;
  // C holds fsh, y, then e; M holds m, then s, then k_0; L holds the trace, lam, then il.
  localparam int R_A = SCALAR_BASE + 0;
  localparam int R_B = SCALAR_BASE + 1;
  localparam int R_C = SCALAR_BASE + 2;
  localparam int R_M = SCALAR_BASE + 3;
  localparam int R_L = SCALAR_BASE + 4;

  // constant and port sources
  localparam int SOURCE_ONE = 48;
  localparam int SOURCE_TWO_M16 = 49;
  localparam int SOURCE_TWO_M12 = 50;
  localparam int SOURCE_4096 = 51;
  localparam int SOURCE_ZERO = 52;
  localparam int SOURCE_LAMBDA = 53;
  localparam int SOURCE_PSCALE = 54;
  localparam int SOURCE_COUNT = 55;
  localparam int SOURCE_RADIUS = 56;
  localparam int SOURCE_HAZE = 57;
  localparam int SOURCE_GUARD_INCREMENT = 58;
  localparam int SOURCE_COEF_INIT = 59;

  localparam logic [31:0] FLOAT_ONE = 32'h3F800000;
  localparam logic [31:0] FLOAT_TWO_M16 = 32'h37800000;
  localparam logic [31:0] FLOAT_TWO_M12 = 32'h39800000;
  localparam logic [31:0] FLOAT_4096 = 32'h45800000;
  localparam logic [31:0] FLOAT_TRACE_LIMIT = 32'h45800000;
  localparam logic [31:0] FLOAT_GUARD_INCREMENT = 32'h3B800000;

  // operations
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_DIV = 4'd4;
  localparam logic [3:0] OP_I2F_UNSIGNED = 4'd5;
  localparam logic [3:0] OP_I2F_SIGNED = 4'd6;
  localparam logic [3:0] OP_F2FIX = 4'd7;
  localparam logic [3:0] OP_MOVE = 4'd8;
  localparam logic [3:0] OP_CLAMP = 4'd9;
  localparam logic [3:0] OP_LAMBDA_SELECT = 4'd10;
  localparam logic [3:0] OP_END_UNLESS_INCREMENT = 4'd11;

  // unit latencies, issue to register write
  localparam int LATENCY_SHORT = 3;
  localparam int LATENCY_ADD = 4;
  localparam int LATENCY_DIV = 28;

  // write-back sources
  localparam logic [2:0] KIND_MUL = 3'd0;
  localparam logic [2:0] KIND_ADD = 3'd1;
  localparam logic [2:0] KIND_FROM_INT = 3'd2;
  localparam logic [2:0] KIND_TO_FIX = 3'd3;
  localparam logic [2:0] KIND_MISC = 3'd4;

  // program layout
  localparam int INSTRUCTION_WIDTH = 22;
  localparam int LOAD_LENGTH = 2 * TERMS + COVARIANCE_WORDS + 1;
  localparam int REFIT_LENGTH = 16 + 6 * ORDER + 7 * TERMS + 2 * ORDER * TERMS + 3 * COVARIANCE_WORDS;
  localparam int REFIT_START = LOAD_LENGTH;
  localparam int PROGRAM_LENGTH = LOAD_LENGTH + REFIT_LENGTH;
  localparam int PC_WIDTH = $clog2(PROGRAM_LENGTH + 1);
  localparam int PROGRAM_DEPTH = 1 << PC_WIDTH;

  function automatic int theta(input int i);
    return THETA_BASE + i;
  endfunction

  function automatic int covariance(input int i, input int j);
    int row;
    int column;
    row = (i < j) ? i : j;
    column = (i < j) ? j : i;
    return COVARIANCE_BASE + row * TERMS - (row * (row - 1)) / 2 + (column - row);
  endfunction

  function automatic int phi(input int k);
    return (k == 0) ? SOURCE_ONE : PHI_BASE + k - 1;
  endfunction

  function automatic int g(input int i);
    return G_BASE + i;
  endfunction

  // k_1..k_N take the registers of phi_1..phi_N, which are last read before step 8.
  function automatic int gain(input int i);
    return (i == 0) ? R_M : PHI_BASE + i - 1;
  endfunction

  function automatic int temporary(input int i);
    return TEMPORARY_BASE + (i % TERMS);
  endfunction

  function automatic logic [INSTRUCTION_WIDTH-1:0] encode(input logic [3:0] op, input int destination,
                                                          input int source_a, input int source_b);
    return {op, 6'(destination), 6'(source_a), 6'(source_b)};
  endfunction

  function automatic logic op_uses_b(input logic [3:0] op);
    return (op == OP_MUL) || (op == OP_ADD) || (op == OP_SUB) || (op == OP_DIV) || (op == OP_LAMBDA_SELECT);
  endfunction

  // Both sections follow the refit steps of the specification. Independent steps
  // are placed so that divisions overlap with other work; every operation keeps
  // its operands and its place in each accumulation.
  function automatic logic [PROGRAM_DEPTH-1:0][INSTRUCTION_WIDTH-1:0] build_program();
    logic [PROGRAM_DEPTH-1:0][INSTRUCTION_WIDTH-1:0] words;
    int address;
    int entry_row [COVARIANCE_WORDS];
    int entry_column [COVARIANCE_WORDS];
    int entry;
    int group_end;

    words = '0;
    address = 0;

    entry = 0;
    for (int i = 0; i <= ORDER; i++) begin
      for (int j = i; j <= ORDER; j++) begin
        entry_row[entry] = i;
        entry_column[entry] = j;
        entry++;
      end
    end

    // wafer load: theta from the initial coefficients, P = pscale * I
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_I2F_SIGNED, temporary(i), SOURCE_COEF_INIT + i, 0);
      address++;
    end
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, theta(i), SOURCE_TWO_M12, temporary(i));
      address++;
    end
    for (int e = 0; e < COVARIANCE_WORDS; e++) begin
      words[address] = encode(OP_MOVE, covariance(entry_row[e], entry_column[e]),
                              (entry_row[e] == entry_column[e]) ? SOURCE_PSCALE : SOURCE_ZERO, 0);
      address++;
    end
    words[address] = encode(OP_END, 0, 0, 0);
    address++;

    // step 1: ring sums to single
    words[address] = encode(OP_I2F_UNSIGNED, R_A, SOURCE_COUNT, 0);
    address++;
    words[address] = encode(OP_I2F_UNSIGNED, R_B, SOURCE_RADIUS, 0);
    address++;
    words[address] = encode(OP_I2F_UNSIGNED, R_C, SOURCE_HAZE, 0);
    address++;

    // step 6: trace
    words[address] = encode(OP_ADD, R_L, covariance(0, 0), covariance(1, 1));
    address++;
    for (int i = 2; i <= ORDER; i++) begin
      words[address] = encode(OP_ADD, R_L, covariance(i, i), R_L);
      address++;
    end

    // step 4: first products
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, g(i), covariance(i, 0), phi(0));
      address++;
    end

    // step 2: means
    words[address] = encode(OP_DIV, R_B, R_B, R_A);
    address++;
    words[address] = encode(OP_MUL, R_M, R_B, SOURCE_TWO_M16);
    address++;
    words[address] = encode(OP_DIV, R_C, R_C, R_A);
    address++;

    // step 3: powers of the mean radius
    for (int k = 1; k <= ORDER; k++) begin
      words[address] = encode(OP_MUL, phi(k), R_M, phi(k - 1));
      address++;
    end

    // step 4: g = P phi
    for (int j = 1; j <= ORDER; j++) begin
      for (int i = 0; i <= ORDER; i++) begin
        words[address] = encode(OP_MUL, temporary(i), covariance(i, j), phi(j));
        address++;
      end
      for (int i = 0; i <= ORDER; i++) begin
        words[address] = encode(OP_ADD, g(i), g(i), temporary(i));
        address++;
      end
    end

    // step 9: prediction
    words[address] = encode(OP_MUL, R_A, theta(0), phi(0));
    address++;
    for (int i = 1; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, temporary(i), theta(i), phi(i));
      address++;
    end
    for (int i = 1; i <= ORDER; i++) begin
      words[address] = encode(OP_ADD, R_A, R_A, temporary(i));
      address++;
    end

    // step 5: s = phi' g, negative to +0
    words[address] = encode(OP_MUL, R_M, g(0), phi(0));
    address++;
    for (int i = 1; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, temporary(i), g(i), phi(i));
      address++;
    end
    for (int i = 1; i <= ORDER; i++) begin
      words[address] = encode(OP_ADD, R_M, R_M, temporary(i));
      address++;
    end
    words[address] = encode(OP_CLAMP, R_M, R_M, 0);
    address++;

    // step 6: forgetting factor
    words[address] = encode(OP_LAMBDA_SELECT, R_L, R_L, SOURCE_LAMBDA);
    address++;

    // step 7: rr = 1 / (lam + s)
    words[address] = encode(OP_ADD, R_B, R_L, R_M);
    address++;
    words[address] = encode(OP_DIV, R_B, SOURCE_ONE, R_B);
    address++;

    // step 9: error
    words[address] = encode(OP_SUB, R_C, R_C, R_A);
    address++;

    // step 11: il = 1 / lam
    words[address] = encode(OP_DIV, R_L, SOURCE_ONE, R_L);
    address++;

    // step 8: gain
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, gain(i), g(i), R_B);
      address++;
    end

    // step 10: theta update
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, temporary(i), R_C, gain(i));
      address++;
    end
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_ADD, theta(i), theta(i), temporary(i));
      address++;
    end

    // step 12: P - k g', in groups that share the temporaries
    for (int first = 0; first < COVARIANCE_WORDS; first += TERMS) begin
      group_end = (first + TERMS < COVARIANCE_WORDS) ? first + TERMS : COVARIANCE_WORDS;
      for (int e = first; e < group_end; e++) begin
        words[address] = encode(OP_MUL, temporary(e), g(entry_column[e]), gain(entry_row[e]));
        address++;
      end
      for (int e = first; e < group_end; e++) begin
        words[address] = encode(OP_SUB, covariance(entry_row[e], entry_column[e]),
                                covariance(entry_row[e], entry_column[e]), temporary(e));
        address++;
      end
    end

    // step 13: coefficients, kept in g until the end
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_MUL, R_A, theta(i), SOURCE_4096);
      address++;
      words[address] = encode(OP_F2FIX, g(i), R_A, 0);
      address++;
    end

    // step 12: scale by il
    for (int e = 0; e < COVARIANCE_WORDS; e++) begin
      words[address] = encode(OP_MUL, covariance(entry_row[e], entry_column[e]),
                              covariance(entry_row[e], entry_column[e]), R_L);
      address++;
    end

    // step 12: diagonal increment, only while the guard holds and LAMBDA < 1.0
    words[address] = encode(OP_END_UNLESS_INCREMENT, 0, 0, 0);
    address++;
    for (int i = 0; i <= ORDER; i++) begin
      words[address] = encode(OP_ADD, covariance(i, i), covariance(i, i), SOURCE_GUARD_INCREMENT);
      address++;
    end

    words[address] = encode(OP_END, 0, 0, 0);
    return words;
  endfunction

  localparam logic [PROGRAM_DEPTH-1:0][INSTRUCTION_WIDTH-1:0] PROGRAM = build_program();

  // Each operand port is wired only to the sources that the program reads through it.
  function automatic logic [63:0] port_sources(input logic second);
    logic [63:0] mask;
    logic [3:0]  word_op;

    mask = '0;
    for (int address = 0; address < PROGRAM_LENGTH; address++) begin
      word_op = PROGRAM[address][21:18];
      if (word_op != OP_END && word_op != OP_END_UNLESS_INCREMENT) begin
        if (!second) begin
          mask[PROGRAM[address][11:6]] = 1'b1;
        end else if (op_uses_b(word_op)) begin
          mask[PROGRAM[address][5:0]] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] PORT_A_SOURCES = port_sources(1'b0);
  localparam logic [63:0] PORT_B_SOURCES = port_sources(1'b1);

  // sequencer state
  logic                         refitting;
  logic [PC_WIDTH-1:0]          pc;
  logic [INSTRUCTION_WIDTH-1:0] instruction;
  logic [31:0]                  registers [REGISTER_COUNT];
  logic [REGISTER_COUNT-1:0]    pending;
  logic [31:0]                  latched_count;
  logic [47:0]                  latched_radius;
  logic [47:0]                  latched_haze;
  logic [31:0]                  latched_lambda;
  logic                         guard_increment;

  // instruction fields
  logic [3:0] op;
  logic [5:0] destination;
  logic [5:0] source_a;
  logic [5:0] source_b;

  assign op = instruction[21:18];
  assign destination = instruction[17:12];
  assign source_a = instruction[11:6];
  assign source_b = instruction[5:0];

  // readable sources
  logic [47:0] sources [64];
  logic [47:0] port_a [64];
  logic [31:0] port_b [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      sources[index] = '0;
    end
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      sources[index] = {16'd0, registers[index]};
    end
    sources[SOURCE_ONE] = {16'd0, FLOAT_ONE};
    sources[SOURCE_TWO_M16] = {16'd0, FLOAT_TWO_M16};
    sources[SOURCE_TWO_M12] = {16'd0, FLOAT_TWO_M12};
    sources[SOURCE_4096] = {16'd0, FLOAT_4096};
    sources[SOURCE_LAMBDA] = {16'd0, latched_lambda};
    sources[SOURCE_PSCALE] = {16'd0, pscale};
    sources[SOURCE_COUNT] = {16'd0, latched_count};
    sources[SOURCE_RADIUS] = latched_radius;
    sources[SOURCE_HAZE] = latched_haze;
    sources[SOURCE_GUARD_INCREMENT] = {16'd0, FLOAT_GUARD_INCREMENT};
    for (int i = 0; i <= ORDER; i++) begin
      sources[SOURCE_COEF_INIT + i] = {16'd0, coef_init[32*i +: 32]};
    end
    for (int index = 0; index < 64; index++) begin
      port_a[index] = PORT_A_SOURCES[index] ? sources[index] : '0;
      port_b[index] = PORT_B_SOURCES[index] ? sources[index][31:0] : '0;
    end
  end

  // hazards
  logic [63:0] pending_sources;
  logic        uses_b;
  logic        operands_ready;
  logic        destination_ready;
  logic [4:0]  latency;
  logic        port_free;
  logic        divider_free;
  logic        all_done;
  logic        issue;
  logic        skip;
  logic        finish;

  // write-back schedule: slot k writes at the k-th edge from now
  logic              slot_valid [1:3];
  logic [5:0]        slot_destination [1:3];
  logic [2:0]        slot_kind [1:3];
  logic [4:0]        divider_countdown;
  logic [5:0]        divider_destination;

  assign pending_sources = 64'(pending);
  assign uses_b = op_uses_b(op);
  assign operands_ready = !pending_sources[source_a] && !(uses_b && pending_sources[source_b]);
  assign destination_ready = !pending_sources[destination];

  always_comb begin
    case (op)
      OP_ADD, OP_SUB: latency = 5'(LATENCY_ADD);
      OP_DIV: latency = 5'(LATENCY_DIV);
      default: latency = 5'(LATENCY_SHORT);
    endcase
  end

  assign port_free = !(latency == 5'(LATENCY_SHORT) && slot_valid[LATENCY_SHORT])
                     && (divider_countdown != latency);
  assign divider_free = (op != OP_DIV) || (divider_countdown == 5'd0);
  assign all_done = (pending == '0);
  assign issue = busy && (op != OP_END) && (op != OP_END_UNLESS_INCREMENT)
                 && operands_ready && destination_ready && port_free && divider_free;
  assign skip = busy && (op == OP_END_UNLESS_INCREMENT) && guard_increment;
  assign finish = busy && (op == OP_END || (op == OP_END_UNLESS_INCREMENT && !guard_increment)) && all_done;

  // operand registers
  logic [47:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_subtract;
  logic        operand_signed;
  logic [3:0]  operand_op;
  logic        divider_start;
  // The multiplier has operand registers of its own, so that its partial products do not
  // share the operand fan-out of the other units
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;

  // units
  logic [31:0] mul_result;
  logic [31:0] add_result;
  logic [31:0] div_result;
  logic [31:0] from_int_result;
  logic [31:0] to_fix_result;
  logic [31:0] misc_result;
  logic        divider_busy;
  logic        divider_done;

  hma_fp_mul u_mul (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (multiplier_a),
    .b      (multiplier_b),
    .result (mul_result)
  );

  hma_fp_add u_add (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (operand_a[31:0]),
    .b        (operand_b),
    .subtract (operand_subtract),
    .result   (add_result)
  );

  hma_fp_div u_div (
    .clk    (clk),
    .rst_n  (rst_n),
    .abort  (load),
    .start  (divider_start),
    .a      (operand_a[31:0]),
    .b      (operand_b),
    .busy   (divider_busy),
    .done   (divider_done),
    .result (div_result)
  );

  hma_fp_from_int u_from_int (
    .clk       (clk),
    .rst_n     (rst_n),
    .value     (operand_a),
    .is_signed (operand_signed),
    .result    (from_int_result)
  );

  hma_fp_to_fix u_to_fix (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (operand_a[31:0]),
    .result (to_fix_result)
  );

  // move, clamp, forgetting-factor select and guard increment
  logic trace_within_limit;
  logic lambda_below_one;

  assign trace_within_limit = !(operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0)
                              && (operand_a[31] || operand_a[30:0] <= FLOAT_TRACE_LIMIT[30:0]);

  // Every negative encoding except NaN is below 1.0 (-0 and denormals included), and
  // a positive one is below exactly when its magnitude bits are.
  assign lambda_below_one = latched_lambda[31] ? (latched_lambda[30:0] <= 31'h7F800000)
                                               : (latched_lambda[30:0] < FLOAT_ONE[30:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misc_result <= '0;
      guard_increment <= 1'b0;
    end else begin
      case (operand_op)
        OP_CLAMP: misc_result <= operand_a[31] ? 32'd0 : operand_a[31:0];
        OP_LAMBDA_SELECT: begin
          misc_result <= trace_within_limit ? operand_b : FLOAT_ONE;
          guard_increment <= !trace_within_limit && lambda_below_one;
        end
        default: misc_result <= operand_a[31:0];
      endcase
    end
  end

  // write-back
  logic        write_valid;
  logic [5:0]  write_destination;
  logic [31:0] write_data;

  always_comb begin
    write_valid = 1'b0;
    write_destination = slot_destination[1];
    write_data = '0;
    if (slot_valid[1]) begin
      write_valid = 1'b1;
      case (slot_kind[1])
        KIND_MUL: write_data = mul_result;
        KIND_ADD: write_data = add_result;
        KIND_FROM_INT: write_data = from_int_result;
        KIND_TO_FIX: write_data = to_fix_result;
        default: write_data = misc_result;
      endcase
    end else if (divider_countdown == 5'd1) begin
      write_valid = 1'b1;
      write_destination = divider_destination;
      write_data = div_result;
    end
  end

  logic [2:0] issue_kind;
  logic [1:0] slot_index;

  assign slot_index = (latency == 5'(LATENCY_ADD)) ? 2'(LATENCY_ADD - 1) : 2'(LATENCY_SHORT - 1);

  always_comb begin
    case (op)
      OP_MUL: issue_kind = KIND_MUL;
      OP_ADD, OP_SUB: issue_kind = KIND_ADD;
      OP_I2F_UNSIGNED, OP_I2F_SIGNED: issue_kind = KIND_FROM_INT;
      OP_F2FIX: issue_kind = KIND_TO_FIX;
      default: issue_kind = KIND_MISC;
    endcase
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        registers[index] <= '0;
      end
    end else if (write_valid) begin
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        if (write_destination == 6'(index)) begin
          registers[index] <= write_data;
        end
      end
    end
  end

  // operand capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      operand_subtract <= 1'b0;
      operand_signed <= 1'b0;
      operand_op <= OP_END;
      divider_start <= 1'b0;
    end else begin
      divider_start <= issue && !load && (op == OP_DIV);
      if (issue) begin
        operand_a <= port_a[source_a];
        operand_b <= port_b[source_b];
        multiplier_a <= port_a[source_a][31:0];
        multiplier_b <= port_b[source_b];
        operand_subtract <= (op == OP_SUB);
        operand_signed <= (op == OP_I2F_SIGNED);
        operand_op <= op;
      end
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      refitting <= 1'b0;
      pc <= '0;
      instruction <= '0;
      pending <= '0;
      for (int k = 1; k <= 3; k++) begin
        slot_valid[k] <= 1'b0;
        slot_destination[k] <= '0;
        slot_kind[k] <= '0;
      end
      divider_countdown <= '0;
      divider_destination <= '0;
      latched_count <= '0;
      latched_radius <= '0;
      latched_haze <= '0;
      latched_lambda <= '0;
      coef_valid <= 1'b0;
      coef_new <= '0;
    end else begin
      coef_valid <= 1'b0;

      // schedule advance
      slot_valid[1] <= slot_valid[2];
      slot_destination[1] <= slot_destination[2];
      slot_kind[1] <= slot_kind[2];
      slot_valid[2] <= slot_valid[3];
      slot_destination[2] <= slot_destination[3];
      slot_kind[2] <= slot_kind[3];
      slot_valid[3] <= 1'b0;
      if (divider_countdown != 5'd0) begin
        divider_countdown <= divider_countdown - 5'd1;
      end
      if (write_valid) begin
        pending[write_destination[INDEX_WIDTH-1:0]] <= 1'b0;
      end

      if (load) begin
        busy <= 1'b1;
        refitting <= 1'b0;
        latched_lambda <= lambda;
        pc <= PC_WIDTH'(1);
        instruction <= PROGRAM[0];
        pending <= '0;
        for (int k = 1; k <= 3; k++) begin
          slot_valid[k] <= 1'b0;
        end
        divider_countdown <= '0;
      end else if (start && !busy) begin
        busy <= 1'b1;
        refitting <= 1'b1;
        pc <= PC_WIDTH'(REFIT_START + 1);
        instruction <= PROGRAM[REFIT_START];
        latched_count <= count;
        latched_radius <= sum_radius;
        latched_haze <= sum_haze;
      end else if (issue) begin
        pc <= pc + PC_WIDTH'(1);
        instruction <= PROGRAM[pc];
        pending[destination[INDEX_WIDTH-1:0]] <= 1'b1;
        if (op == OP_DIV) begin
          divider_countdown <= 5'(LATENCY_DIV - 1);
          divider_destination <= destination;
        end else begin
          slot_valid[slot_index] <= 1'b1;
          slot_destination[slot_index] <= destination;
          slot_kind[slot_index] <= issue_kind;
        end
      end else if (skip) begin
        pc <= pc + PC_WIDTH'(1);
        instruction <= PROGRAM[pc];
      end else if (finish) begin
        busy <= 1'b0;
        if (refitting) begin
          coef_valid <= 1'b1;
          for (int i = 0; i <= ORDER; i++) begin
            coef_new[32*i +: 32] <= registers[g(i)];
          end
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy)) else $error("hma_refit: start while a refit or load is running");
      assert (!(slot_valid[1] && divider_countdown == 5'd1)) else $error("hma_refit: write-back collision");
      assert (divider_done == (divider_countdown == 5'd1)) else $error("hma_refit: divider out of step");
      assert (!(divider_start && divider_busy)) else $error("hma_refit: divider started while busy");
    end
  end

endmodule
