// Behaviour of the kit's pad cells at their signal pins, for simulation and sign-off.
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

// The pad floats while c2p_en is low.
module sg13g2_IOPadTriOut16mA (
  input  wire c2p,
  input  wire c2p_en,
  output wire pad
);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
