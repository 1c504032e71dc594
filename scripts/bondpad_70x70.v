// Bond pad for gate-level simulation: metal only, no function
module bondpad_70x70 (
  input wire pad
);
endmodule
