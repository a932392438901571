// Two pass-through register stages
module hma_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] pt_in,
  output logic [191:0] pt_out
);

  logic [191:0] north_stage;
  logic [191:0] south_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_stage <= '0;
      south_stage <= '0;
    end else begin
      north_stage <= pt_in;
      south_stage <= north_stage;
    end
  end

  assign pt_out = south_stage;

endmodule
