// I/O ground pad

(* keep *)
module pad_io_vss ();

  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
