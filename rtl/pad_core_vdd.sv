// Core supply pad

(* keep *)
module pad_core_vdd ();

  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
