// Shifts a pseudo-random pattern through scan chains and checks each one's output
module hma_scan_shift #(
  parameter int CHAINS = 4,
  parameter int FIRST = 0,
  parameter int PATTERN = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  logic sent [CHAINS][$];

  initial begin
    int seed;
    int longest;
    int faults;

    // Chain lengths as traced from the netlist
    faults = 0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 0;
      errors[chain] = 0;
      checked[chain] = 0;
      if (chain < FIRST) continue;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: no length for chain %0d", chain);
        faults++;
      end
      void'($value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert[chain]));
      if (length[chain] > longest) longest = length[chain];
    end

    // Shift: a new bit at each falling edge, the output compared with the bit sent a chain's
    // length of rising edges earlier
    scan_in = '0;
    void'($urandom(seed));
    for (int chain = FIRST; chain < CHAINS; chain++) begin
      scan_in[chain] = $urandom_range(1);
      sent[chain].push_back(scan_in[chain]);
    end
    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      @(negedge clk);
      for (int chain = FIRST; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count - length[chain] < sent[chain].size()) begin
          logic expected;
          expected = sent[chain][edge_count - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("scan: chain %0d after %0d shifts: out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // Results
    for (int chain = FIRST; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops: %0d bits compared, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < PATTERN) faults++;
    end
    if (faults == 0) begin
      $display("scan shift PASS: chains %0d to %0d", FIRST, CHAINS - 1);
    end else begin
      $display("scan shift FAIL: %0d chains wrong or unchecked", faults);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
