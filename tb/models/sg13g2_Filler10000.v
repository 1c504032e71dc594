// Simulation model of a kit cell, written for this project

module sg13g2_Filler10000 ();

endmodule
