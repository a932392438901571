// Memory test controller for four SRAMs, which it runs in step through their BIST pins.
// It runs March C- over every word in four passes: the checkerboard background written through
// port B and read through port A, then the other way round, then the solid background in the
// same two ways, so every word ends at zero. Each SRAM compares its own read data and returns a
// mismatch flag, which meets the read's tag at the end of a delay line, and we keep the sticky
// flags and the first failure in test order. BIST_EN is raised before the first access and dropped after the
// last, with idle cycles around each change.
module hma_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       sram_enable,
  output logic       sram_read,
  output logic       sram_write,
  output logic       sram_b_reads,
  output logic [9:0] sram_addr,
  output logic       sram_solid,
  output logic       sram_one,
  input  logic [3:0] sram_fail,
  output logic [3:0] fail,
  output logic [1:0] first_sram,
  output logic       first_port,
  output logic       first_solid,
  output logic [2:0] first_element,
  output logic [9:0] first_addr
);

  // Output register, SRAM pin register, access, capture register, compare register
  localparam int FAIL_LATENCY = 5;

  // Idle cycles before the first access and after the last compare, around a BIST_EN change
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    RUN,
    DRAIN,
    DISABLE
  } state_t;

  state_t     state;
  logic [3:0] settle;
  logic [1:0] pass;
  logic [2:0] element;
  logic [9:0] address;
  logic       write_half;

  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_one;
  logic       write_one;
  logic       step_read;
  logic       word_done;
  logic       element_done;
  logic       test_done;

  logic [14:0] tag [FAIL_LATENCY];
  logic [14:0] fail_tag;
  logic [3:0]  new_fail;
  logic [1:0]  new_sram;

  // Element decode
  // Element 0 only writes and element 5 only reads; 3 and 4 run downwards.
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign read_one = element == 3'd2 || element == 3'd4;
  assign write_one = element == 3'd1 || element == 3'd3;

  assign step_read = element_reads & ~write_half;
  assign word_done = ~element_reads | ~element_writes | write_half;
  assign element_done = word_done & (element_down ? address == 10'd0 : address == 10'd1023);
  assign test_done = element_done & element == LAST_ELEMENT & pass == 2'd3;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      pass <= '0;
      element <= '0;
      address <= '0;
      write_half <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENABLE;
            settle <= '0;
            pass <= '0;
            element <= '0;
            address <= '0;
            write_half <= 1'b0;
          end
        end
        ENABLE: begin
          settle <= settle + 4'd1;
          if (settle == SETTLE_CYCLES) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!word_done) begin
            write_half <= 1'b1;
          end else if (!element_done) begin
            write_half <= 1'b0;
            address <= element_down ? address - 10'd1 : address + 10'd1;
          end else if (!test_done) begin
            write_half <= 1'b0;
            if (element == LAST_ELEMENT) begin
              element <= '0;
              pass <= pass + 2'd1;
              address <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end
          end else begin
            state <= DRAIN;
            settle <= '0;
          end
        end
        DRAIN: begin
          settle <= settle + 4'd1;
          if (settle == SETTLE_CYCLES) begin
            state <= DISABLE;
            settle <= '0;
          end
        end
        DISABLE: begin
          settle <= settle + 4'd1;
          if (settle == SETTLE_CYCLES) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SRAM command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sram_enable <= 1'b0;
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      sram_b_reads <= 1'b0;
      sram_addr <= '0;
      sram_solid <= 1'b0;
      sram_one <= 1'b0;
    end else begin
      busy <= (state != IDLE) | start;
      sram_enable <= (state == ENABLE) | (state == RUN) | (state == DRAIN);
      sram_read <= (state == RUN) & step_read;
      sram_write <= (state == RUN) & ~step_read & element_writes;
      sram_b_reads <= pass[0];
      sram_addr <= address;
      sram_solid <= pass[1];
      sram_one <= step_read ? read_one : write_one;
    end
  end

  // Read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FAIL_LATENCY; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[0] <= {pass, element, address};
      for (int stage = 1; stage < FAIL_LATENCY; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign fail_tag = tag[FAIL_LATENCY-1];

  // Results
  // The lowest SRAM wins a tie
  assign new_fail = sram_fail;
  assign new_sram = new_fail[0] ? 2'd0 : new_fail[1] ? 2'd1 : new_fail[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      first_sram <= '0;
      first_port <= 1'b0;
      first_solid <= 1'b0;
      first_element <= '0;
      first_addr <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
      first_sram <= '0;
      first_port <= 1'b0;
      first_solid <= 1'b0;
      first_element <= '0;
      first_addr <= '0;
    end else begin
      fail <= fail | new_fail;
      if (fail == 4'd0 && new_fail != 4'd0) begin
        first_sram <= new_sram;
        first_port <= fail_tag[13];
        first_solid <= fail_tag[14];
        first_element <= fail_tag[12:10];
        first_addr <= fail_tag[9:0];
      end
    end
  end

endmodule
