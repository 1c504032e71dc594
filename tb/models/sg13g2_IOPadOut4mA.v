// Simulation model of a kit cell, written for this project

module sg13g2_IOPadOut4mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule
