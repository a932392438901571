// Operation counts of one accumulate bank, bound into every hma_bank of the top's testbench.
// Each bank clock edge is recorded, and at the end of the run the counts are printed for the
// whole run and for the power window (accumulate_start_ns up to accumulate_end_ns of the
// testbench). A run is a stretch of operations on one word in consecutive cycles, counted where
// its last operation lies.
module hma_bank_counts (
  input logic       clk,
  input logic       rst_n,
  input logic       op_valid,
  input logic       op_clear,
  input logic [9:0] op_addr,
  input logic       hit_read,
  input logic       hit_add,
  input logic       add_valid,
  input logic       sweep_active,
  input logic       port_b_enable,
  input logic       a_men,
  input logic       b_men
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LONGEST_BIN = 32;

  typedef struct {
    longint edges;
    longint operations;
    longint clears;
    longint reads;
    longint forwarded_1;
    longint forwarded_2;
    longint writes;
    longint sweep_writes;
    longint skipped;
    longint repeats;
    longint a_men_toggles;
    longint b_men_toggles;
    longint runs;
    longint run_length [1:LONGEST_BIN];
  } counts_t;

  typedef struct {
    realtime    time_ns;
    logic       operation;
    logic       clear;
    logic [9:0] address;
    logic       read;
    logic       forwarded_1;
    logic       forwarded_2;
    logic       write;
    logic       sweep_write;
    logic       skipped;
    logic       a_men;
    logic       b_men;
  } edge_t;

  edge_t edges [$];
  string path = $sformatf("%m");

  // Edge record
  always @(posedge clk) begin
    if (rst_n) begin
      edge_t record;
      record.time_ns = $realtime;
      record.operation = op_valid;
      record.clear = op_valid & op_clear;
      record.address = op_addr;
      record.read = a_men;
      record.forwarded_1 = op_valid & hit_read;
      record.forwarded_2 = op_valid & ~hit_read & hit_add;
      record.write = b_men;
      record.sweep_write = b_men & sweep_active;
      record.skipped = add_valid & ~sweep_active & ~port_b_enable;
      record.a_men = a_men;
      record.b_men = b_men;
      edges.push_back(record);
    end
  end

  // Counts over the edges from first to last (both included)
  function automatic counts_t count(int first, int last);
    counts_t total;
    int run = 0;
    logic [9:0] run_address = '0;
    int previous_operation = -1;

    total = '{default: 0, run_length: '{default: 0}};
    for (int index = first; index <= last; index++) begin
      edge_t record = edges[index];
      total.edges++;
      total.operations += record.operation;
      total.clears += record.clear;
      total.reads += record.read;
      total.forwarded_1 += record.forwarded_1;
      total.forwarded_2 += record.forwarded_2;
      total.writes += record.write;
      total.sweep_writes += record.sweep_write;
      total.skipped += record.skipped;
      if (index > 0) begin
        total.a_men_toggles += record.a_men != edges[index - 1].a_men;
        total.b_men_toggles += record.b_men != edges[index - 1].b_men;
      end
      if (record.operation) begin
        if (previous_operation >= 0 && edges[previous_operation].address == record.address)
          total.repeats++;
        previous_operation = index;
      end

      // Runs on one word
      if (record.operation && run > 0 && record.address == run_address
          && edges[index - 1].operation) begin
        run++;
      end else begin
        if (run > 0) begin
          total.runs++;
          total.run_length[run < LONGEST_BIN ? run : LONGEST_BIN]++;
        end
        run = record.operation ? 1 : 0;
        run_address = record.address;
      end
    end
    if (run > 0) begin
      total.runs++;
      total.run_length[run < LONGEST_BIN ? run : LONGEST_BIN]++;
    end
    return total;
  endfunction

  function automatic void report(string scope, realtime start_ns, realtime end_ns, counts_t total);
    string lengths;
    string line;

    // Verilator makes "" as wide as "," where a condition chooses between them, and prints its
    // zero byte as a blank, so the first count is written apart
    lengths = $sformatf("%0d", total.run_length[1]);
    for (int length = 2; length <= LONGEST_BIN; length++)
      lengths = {lengths, $sformatf(",%0d", total.run_length[length])};
    line = $sformatf("BANK %s %s start_ns=%0.1f end_ns=%0.1f edges=%0d operations=%0d clears=%0d",
                     path, scope, start_ns, end_ns, total.edges, total.operations, total.clears);
    line = {line, $sformatf(" reads=%0d forwarded_1=%0d forwarded_2=%0d writes=%0d sweep_writes=%0d",
                            total.reads, total.forwarded_1, total.forwarded_2, total.writes,
                            total.sweep_writes)};
    line = {line, $sformatf(" skipped=%0d repeats=%0d a_men_toggles=%0d b_men_toggles=%0d runs=%0d",
                            total.skipped, total.repeats, total.a_men_toggles, total.b_men_toggles,
                            total.runs)};
    $display("%s run_lengths=%s", line, lengths);
  endfunction

  // The window is known only once the testbench has seen its longest stretch of samples.
  final begin
    realtime start_ns;
    realtime end_ns;
    int first;
    int last;

    start_ns = hma_tb.longest_burst_start;
    end_ns = hma_tb.longest_burst_end;
    first = -1;
    last = -1;
    if (edges.size() == 0) begin
      $display("BANK %s run none: no clock edge out of reset", path);
    end else begin
      report("run", edges[0].time_ns, edges[edges.size() - 1].time_ns, count(0, edges.size() - 1));
      for (int index = 0; index < edges.size(); index++) begin
        if (edges[index].time_ns >= start_ns && edges[index].time_ns < end_ns) begin
          if (first < 0)
            first = index;
          last = index;
        end
      end
      if (end_ns <= start_ns || first < 0)
        $display("BANK %s window none: %0.1f to %0.1f ns", path, start_ns, end_ns);
      else
        report("window", start_ns, end_ns, count(first, last));
    end
  end

endmodule

bind hma_bank hma_bank_counts u_counts (
  .clk           (clk),
  .rst_n         (rst_n),
  .op_valid      (op_valid),
  .op_clear      (op_clear),
  .op_addr       (op_addr),
  .hit_read      (hit_read),
  .hit_add       (hit_add),
  .add_valid     (add_valid),
  .sweep_active  (sweep_active),
  .port_b_enable (port_b_enable),
  .a_men         (u_ram.a_men),
  .b_men         (u_ram.b_men)
);
