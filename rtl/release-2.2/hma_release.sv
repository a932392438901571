// Release number as tie cells, one a bit, so that a later release can change it in metal alone.
// The layout places a tie of the other value beside each of them as a spare.
module hma_release #(
  // Release 2.2, release 2.1 with a memory test of every SRAM, on a layout of its own
  parameter logic [15:0] NUMBER = 16'h0202
) (
  output logic [15:0] number
);

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    if (NUMBER[bit_index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (number[bit_index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (number[bit_index])
      );
    end
  end

endmodule
