// Accumulate bank: read, add a term, write back, one operation a cycle.
// An operation reads port A at the edge after it is presented, its read data is registered one
// edge later, and the sum of that word (or of a newer sum still in flight) and the term is
// written through port B and registered on the next edge. Sums of the two previous operations
// are forwarded and the read is not issued when one of them hits the same word, so operation
// i+3 is the first to read the memory again. After reset the bank writes zero to every word.
// A bank with unsigned terms narrower than the word (TERM_WIDTH below 32) adds the term to the
// low bits and selects the upper bits or their increment by the low carry, since the upper bits
// only ever increment.
// A write is skipped when the next operation accumulates onto the same word, since that
// operation's sum replaces it one edge later. At most five writes in a row are skipped, so a
// term reaches the memory no more than five cycles after its own write would have.
// The memory test reaches the macro through its own pins and compares against the read data
// register here.
module hma_bank #(
  parameter bit SIGNED_SUM = 1'b1,
  parameter int TERM_WIDTH = 32
) (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic [9:0]  op_addr,
  input  logic [TERM_WIDTH-1:0] op_term,
  output logic [31:0] rd_data,
  output logic        overflow,
  output logic        sweep_busy,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_b_reads,
  input  logic [9:0]  bist_addr,
  input  logic        bist_solid,
  input  logic        bist_one,
  output logic        bist_fail
);

  logic        read_valid;
  logic [9:0]  read_addr;
  logic [TERM_WIDTH-1:0] read_term;
  logic        read_use_memory;
  logic        read_use_write;
  logic        read_use_held;

  logic        add_valid;
  logic [9:0]  add_addr;
  logic [TERM_WIDTH-1:0] add_term;
  logic        add_use_memory;
  logic        add_use_write;
  logic        add_use_held;

  logic [31:0] read_word;
  logic [31:0] write_sum;
  logic [31:0] held_sum;

  logic        sweep_active;
  logic [9:0]  sweep_addr;

  logic        hit_read;
  logic        hit_add;
  logic        issue_read;
  logic [31:0] base;
  logic [32:0] sum;
  logic        wrapped;
  logic        port_b_enable;
  logic [9:0]  port_b_addr;
  logic [31:0] memory_word;
  logic        skip_write;
  logic [2:0]  skip_count;

  // Forwarding decode
  // The operation now presented is compared with the one read last edge (distance 1, whose sum
  // is registered when this one adds) and the one before (distance 2, one register further back).
  assign hit_read = read_valid & (read_addr == op_addr);
  assign hit_add = add_valid & (add_addr == op_addr);
  assign issue_read = op_valid & ~hit_read & ~hit_add;

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      read_term <= '0;
      read_use_memory <= 1'b0;
      read_use_write <= 1'b0;
      read_use_held <= 1'b0;
    end else begin
      read_valid <= op_valid;
      read_addr <= op_addr;
      read_term <= op_term & {TERM_WIDTH{op_valid & ~op_clear}};
      read_use_memory <= issue_read & ~op_clear;
      read_use_write <= op_valid & ~op_clear & hit_read;
      read_use_held <= op_valid & ~op_clear & ~hit_read & hit_add;
    end
  end

  // Add stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_addr <= '0;
      add_term <= '0;
      add_use_memory <= 1'b0;
      add_use_write <= 1'b0;
      add_use_held <= 1'b0;
    end else begin
      add_valid <= read_valid;
      add_addr <= read_addr;
      add_term <= read_term;
      add_use_memory <= read_use_memory;
      add_use_write <= read_use_write;
      add_use_held <= read_use_held;
    end
  end

  // Read data register
  // The macro holds its output when no read is issued, so the register loads every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_word;
    end
  end

  assign rd_data = read_word;

  // Accumulate loop
  // A clear selects no source and carries a zero term, so it writes zero. With no operation
  // the terms are zero as well, which makes the sum zero during the sweep.
  assign base = ({32{add_use_memory}} & read_word)
              | ({32{add_use_write}} & write_sum)
              | ({32{add_use_held}} & held_sum);

  if (TERM_WIDTH == 32) begin : g_full_add
    assign sum = {1'b0, base} + {1'b0, add_term};
  end else begin : g_split_add
    // Carry select on the upper bits
    logic [TERM_WIDTH:0]    low_sum;
    logic [31-TERM_WIDTH:0] high_next;
    logic                   high_full;

    assign low_sum = {1'b0, base[TERM_WIDTH-1:0]} + {1'b0, add_term};
    assign high_next = base[31:TERM_WIDTH] + 1'b1;
    assign high_full = &base[31:TERM_WIDTH];
    assign sum = {low_sum[TERM_WIDTH] & high_full,
                  low_sum[TERM_WIDTH] ? high_next : base[31:TERM_WIDTH],
                  low_sum[TERM_WIDTH-1:0]};
  end

  if (SIGNED_SUM) begin : g_signed
    assign wrapped = (base[31] == add_term[TERM_WIDTH-1]) & (sum[31] != base[31]);
  end else begin : g_unsigned
    assign wrapped = sum[32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sum <= '0;
      held_sum <= '0;
      overflow <= 1'b0;
    end else begin
      write_sum <= sum[31:0];
      held_sum <= write_sum;
      overflow <= wrapped;
    end
  end

  // Clear sweep
  // It waits in reset with port B off and writes word 0 at the second edge after release, so a
  // reset in mid-test finds both of the port's enables low when BIST_EN falls a few edges in.
  logic sweep_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_waiting <= 1'b1;
      sweep_active <= 1'b0;
      sweep_addr <= '0;
    end else if (sweep_waiting) begin
      sweep_waiting <= 1'b0;
      sweep_active <= 1'b1;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 10'd1;
      sweep_active <= (sweep_addr != 10'd1023);
    end
  end

  assign sweep_busy = sweep_waiting | sweep_active;

  // Write coalescing
  // The skip decision comes from registers alone (the distance-1 hit of the operation behind
  // and the run count), to keep the port B enable off the accumulate loop.
  localparam logic [2:0] SKIP_LIMIT = 3'd5;

  assign skip_write = read_use_write & (skip_count != SKIP_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (skip_write) begin
      skip_count <= skip_count + 3'd1;
    end else begin
      skip_count <= '0;
    end
  end

  // Memory ports
  assign port_b_enable = (add_valid & ~skip_write) | sweep_active;
  assign port_b_addr = sweep_active ? sweep_addr : add_addr;

  hma_bank_ram u_ram (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rd_en        (issue_read),
    .rd_addr      (op_addr),
    .rd_data      (memory_word),
    .wr_en        (port_b_enable),
    .wr_addr      (port_b_addr),
    .wr_data      (sum[31:0]),
    .port_a_word  (read_word),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_b_reads (bist_b_reads),
    .bist_addr    (bist_addr),
    .bist_solid   (bist_solid),
    .bist_one     (bist_one),
    .bist_fail    (bist_fail)
  );

  if (SIGNED_SUM && TERM_WIDTH != 32) begin : g_width_check
    $error("hma_bank: signed sums take 32-bit terms");
  end

  // Usage checks
  // A clear that forwards would return a stale word, so readout must never follow an
  // accumulate to the same word by fewer than three operations.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_valid && sweep_busy))
        else $error("hma_bank: operation presented during the clear sweep");
      assert (!(op_valid && op_clear && (hit_read || hit_add)))
        else $error("hma_bank: clear of word %0d within two operations of another operation on it", op_addr);
    end
  end

endmodule
