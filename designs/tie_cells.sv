// Tie cells of the kit, for testbenches that build the top's RTL outside its design
// description: the partition's power runs in place
module sg13g2_tiehi (
  output wire L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule
