// Memory test sequence of the whole block.
// A taken start goes to the coverage banks' controller and, as a configuration write of the key
// to word 6, to all four partitions. Once every controller has finished we switch the partitions'
// st_coef to their result words, capture them, switch back, and pick the first failure in test
// order among the five controllers' first failures. Everything here takes the synchronous reset,
// since it feeds the register file's acknowledge.
module hma_mbist_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         running,
  output logic         done,
  output logic         failed,
  output logic [19:0]  fail_map,
  output logic [31:0]  first_failure,
  output logic         coverage_start,
  input  logic         coverage_busy,
  input  logic [3:0]   coverage_fail,
  input  logic [1:0]   coverage_first_sram,
  input  logic         coverage_first_port,
  input  logic         coverage_first_solid,
  input  logic [2:0]   coverage_first_element,
  input  logic [9:0]   coverage_first_addr,
  input  logic [3:0]   partition_busy,
  input  logic [127:0] partition_result,
  output logic         cfg_request,
  output logic [2:0]   cfg_request_addr,
  output logic [31:0]  cfg_request_data
);

  localparam logic [2:0] CFG_TEST_START = 3'd6;
  localparam logic [2:0] CFG_TEST_RESULT = 3'd7;
  localparam logic [31:0] TEST_KEY = 32'h4D42_5354;

  // Cycles from the start until every partition shows busy, and from a result view write until
  // st_coef carries it (bus register, partition input register, view register, st_coef)
  localparam logic [3:0] START_WAIT = 4'd8;
  localparam logic [3:0] VIEW_WAIT = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    STARTING,
    TESTING,
    VIEWING,
    RESTORING,
    MERGING
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic [2:0]  candidate;
  logic        candidate_valid;
  logic [4:0]  candidate_sram;
  logic [1:0]  candidate_pass;
  logic [2:0]  candidate_element;
  logic [9:0]  candidate_addr;
  logic [14:0] candidate_order;
  logic [14:0] first_order;
  logic        first_valid;
  logic [127:0] results;
  logic [31:0] result;
  logic [19:0] fail_found;
  logic [31:0] first_found;

  // Candidate c: the coverage controller, then partitions 0 to 3. The order key is pass, element
  // and the address in the element's direction, so a smaller key failed earlier.
  assign result = results[32*int'(2'(candidate - 3'd1)) +: 32];

  always_comb begin
    if (candidate == 3'd0) begin
      candidate_valid = coverage_fail != 4'd0;
      candidate_sram = {3'd0, coverage_first_sram};
      candidate_pass = {coverage_first_solid, coverage_first_port};
      candidate_element = coverage_first_element;
      candidate_addr = coverage_first_addr;
    end else begin
      candidate_valid = result[3:0] != 4'd0;
      candidate_sram = 5'd4 * 5'(candidate) + 5'(result[5:4]);
      candidate_pass = {result[7], result[6]};
      candidate_element = result[10:8];
      candidate_addr = result[20:11];
    end
  end

  assign candidate_order = {candidate_pass, candidate_element,
                            (candidate_element == 3'd3 || candidate_element == 3'd4) ? ~candidate_addr : candidate_addr};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      candidate <= '0;
      running <= 1'b0;
      done <= 1'b0;
      coverage_start <= 1'b0;
      cfg_request <= 1'b0;
      cfg_request_addr <= '0;
      cfg_request_data <= '0;
      results <= '0;
    end else begin
      coverage_start <= 1'b0;
      cfg_request <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= STARTING;
            running <= 1'b1;
            done <= 1'b0;
            wait_count <= '0;
            coverage_start <= 1'b1;
            cfg_request <= 1'b1;
            cfg_request_addr <= CFG_TEST_START;
            cfg_request_data <= TEST_KEY;
          end
        end
        STARTING: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == START_WAIT) begin
            state <= TESTING;
          end
        end
        TESTING: begin
          if (!coverage_busy && partition_busy == 4'd0) begin
            state <= VIEWING;
            wait_count <= '0;
            cfg_request <= 1'b1;
            cfg_request_addr <= CFG_TEST_RESULT;
            cfg_request_data <= 32'd1;
          end
        end
        VIEWING: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == VIEW_WAIT) begin
            state <= RESTORING;
            results <= partition_result;
            cfg_request <= 1'b1;
            cfg_request_addr <= CFG_TEST_RESULT;
            cfg_request_data <= 32'd0;
            wait_count <= '0;
          end
        end
        RESTORING: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == VIEW_WAIT) begin
            state <= MERGING;
            candidate <= '0;
          end
        end
        MERGING: begin
          candidate <= candidate + 3'd1;
          if (candidate == 3'd4) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Results
  // Results read 0 until the test is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_found <= '0;
      first_valid <= 1'b0;
      first_order <= '0;
      first_found <= '0;
    end else if (state == IDLE && start) begin
      fail_found <= '0;
      first_valid <= 1'b0;
      first_order <= '0;
      first_found <= '0;
    end else if (state == MERGING) begin
      if (candidate == 3'd0) begin
        fail_found[3:0] <= coverage_fail;
      end else begin
        // A partition whose controller did not finish counts as failed in every SRAM
        fail_found[4*int'(candidate) +: 4] <= result[21] ? result[3:0] : 4'hF;
      end
      if (candidate_valid && (!first_valid || candidate_order < first_order)) begin
        first_valid <= 1'b1;
        first_order <= candidate_order;
        first_found <= {1'b1, 2'd0, candidate_sram, 3'd0, candidate_pass[0], candidate_pass[1],
                        candidate_element, 6'd0, candidate_addr};
      end
    end
  end

  assign fail_map = fail_found & {20{done}};
  assign first_failure = first_found & {32{done}};
  assign failed = done & (fail_found != 20'd0);

endmodule
