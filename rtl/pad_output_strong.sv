// Output pad, 16 mA, for outputs bounded against the 10 pF board load

module pad_output_strong (
  output wire pad,
  input  wire from_core
);

  sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(from_core)
  );

endmodule
