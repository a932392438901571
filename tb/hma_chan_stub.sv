// Ports of the partition alone, for the top's netlist in the scan shift
module hma_chan (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bg_valid,
  input  logic        bg_first,
  input  logic        bg_ring_start,
  input  logic [15:0] bg_radius,
  input  logic [15:0] bg_haze,
  input  logic        sc_valid,
  input  logic [39:0] sc_addr,
  input  logic [35:0] sc_weight,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [1:0]  cfg_coef_sel,
  output logic [31:0] st_coef,
  input  logic        ro_req,
  input  logic        ro_row_parity,
  input  logic [9:0]  ro_addr,
  output logic [63:0] ro_data,
  output logic        st_busy,
  output logic        st_overflow
);
  assign {scan_out, st_coef, ro_data, st_busy, st_overflow} = 'x;
endmodule
