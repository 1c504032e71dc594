// I/O supply pad

(* keep *)
module pad_io_vdd ();

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
