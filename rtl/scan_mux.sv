// ---------------------------------------------------------------
// scan_mux.sv  Scan output select cell of one pad
// ---------------------------------------------------------------
module scan_mux (
  input  logic func_in,
  input  logic scan_in,
  input  logic sel,
  output logic out
);

  // One kept cell, so that synthesis cannot fold the scan tail into the
  // functional output logic, where case analysis would no longer cut it.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (func_in),
    .A1 (scan_in),
    .S  (sel),
    .X  (out)
  );

endmodule
