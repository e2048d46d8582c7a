// ---------------------------------------------------------------
// pad_supply.sv  Core or I/O supply pad cell
// ---------------------------------------------------------------
module pad_supply #(
  parameter string KIND = "VDD"
) ();

  // Supply pads have no logical connection, so each is kept by attribute.
  if (KIND == "VDD") begin : g_cell
    (* keep *)
    sg13g2_IOPadVdd u_pad ();
  end else if (KIND == "VSS") begin : g_cell
    (* keep *)
    sg13g2_IOPadVss u_pad ();
  end else if (KIND == "IOVDD") begin : g_cell
    (* keep *)
    sg13g2_IOPadIOVdd u_pad ();
  end else begin : g_cell
    (* keep *)
    sg13g2_IOPadIOVss u_pad ();
  end

endmodule
