// AXI4-Lite slave in the lite clock domain.
// The slave holds at most one write and one read; write address and write data are taken
// independently, and each channel's ready stays low from its handshake until the response has
// been taken. A waiting access goes to the core-side register file over a four-phase handshake: a
// level request with direction, address, data and strobes held stable, answered by a level
// acknowledge with read data and an error flag. When a write and a read both wait, the write goes
// first. Every register here takes the synchronous reset, and the core reset reaches the slave
// only through the core domain's synchronized view, so a reset of either domain never changes an
// output or the handshake between lite_clk edges.
module hma_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [5:0] WORD_ID = 6'h06;
  localparam logic [15:0] BLOCK_CODE = 16'h484D;

  logic       accepting;
  logic       write_address_held;
  logic       write_data_held;
  logic       read_address_held;
  logic       write_address_next;
  logic       write_data_next;
  logic       read_address_next;
  logic       write_address_ready;
  logic       write_data_ready;
  logic       read_address_ready;
  logic       write_response_valid;
  logic       read_response_valid;
  logic [5:0] write_address;
  logic [5:0] read_address;
  logic       write_waiting;
  logic       read_waiting;
  logic       idle;
  logic [15:0] release_number;
  logic [31:0] read_data;
  logic        answer_okay;

  hma_release u_release (
    .number (release_number)
  );

  // The register file answers the ID word with 0, and the slave puts the identification in
  assign read_data = acknowledge_data | (read_address == WORD_ID ? {BLOCK_CODE, release_number} : 32'd0);

  // Held items stay until their response has been taken
  assign write_address_next = (write_address_held & ~(s_axil_bvalid & s_axil_bready)) | (s_axil_awvalid & s_axil_awready);
  assign write_data_next = (write_data_held & ~(s_axil_bvalid & s_axil_bready)) | (s_axil_wvalid & s_axil_wready);
  assign read_address_next = (read_address_held & ~(s_axil_rvalid & s_axil_rready)) | (s_axil_arvalid & s_axil_arready);

  // Readies are registered, since the core reset flag changes on core edges between lite edges
  assign accepting = ~core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      read_address_ready <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      read_address_held <= read_address_next;
      write_address_ready <= accepting & ~write_address_next;
      write_data_ready <= accepting & ~write_data_next;
      read_address_ready <= accepting & ~read_address_next;
      if (s_axil_awvalid && s_axil_awready) begin
        write_address <= s_axil_awaddr[7:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        request_data <= s_axil_wdata;
        request_strobe <= s_axil_wstrb;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_address <= s_axil_araddr[7:2];
      end
    end
  end

  // Outputs are low from the edge at which the synchronized lite reset falls. The readies fall at
  // the lite edge after the one that first sees the core domain in reset, so a core reset lets
  // through at most the items taken at the first two lite edges after its pin falls, and those
  // are answered below with SLVERR.
  assign s_axil_awready = write_address_ready & rst_n;
  assign s_axil_wready = write_data_ready & rst_n;
  assign s_axil_arready = read_address_ready & rst_n;
  assign s_axil_bvalid = write_response_valid & rst_n;
  assign s_axil_rvalid = read_response_valid & rst_n;

  // Waiting for service: held and not yet answered
  assign write_waiting = write_address_held & write_data_held & ~write_response_valid;
  assign read_waiting = read_address_held & ~read_response_valid;
  assign idle = ~request & ~acknowledge;

  // The held address is stable for the whole request
  assign request_address = request_write ? write_address : read_address;

  // Service: an access waiting when the core domain is in reset, or whose request the reset
  // meets before the acknowledge, is answered with SLVERR and read data 0. The core serves a
  // request on a lite edge and the acknowledge is taken two core edges later, so a core reset
  // seen at that lite edge began before the serve.
  assign answer_okay = acknowledge & ~acknowledge_error & ~core_in_reset;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      write_response_valid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      read_response_valid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (request && (acknowledge || core_in_reset)) begin
        request <= 1'b0;
        if (request_write) begin
          write_response_valid <= 1'b1;
          s_axil_bresp <= answer_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
        end else begin
          read_response_valid <= 1'b1;
          s_axil_rresp <= answer_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
          s_axil_rdata <= answer_okay ? read_data : 32'd0;
        end
      end else if (idle && write_waiting) begin
        if (core_in_reset) begin
          write_response_valid <= 1'b1;
          s_axil_bresp <= RESPONSE_SLVERR;
        end else begin
          request <= 1'b1;
          request_write <= 1'b1;
        end
      end else if (idle && read_waiting) begin
        if (core_in_reset) begin
          read_response_valid <= 1'b1;
          s_axil_rresp <= RESPONSE_SLVERR;
          s_axil_rdata <= '0;
        end else begin
          request <= 1'b1;
          request_write <= 1'b0;
        end
      end

      if (s_axil_bvalid && s_axil_bready) begin
        write_response_valid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

endmodule
