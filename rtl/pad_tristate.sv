// Tri-state output pad, 16 mA, released while enable is low

module pad_tristate (
  output wire pad,
  input  wire from_core,
  input  wire enable
);

  sg13g2_IOPadTriOut16mA u_cell (
    .pad(pad),
    .c2p(from_core),
    .c2p_en(enable)
  );

endmodule
