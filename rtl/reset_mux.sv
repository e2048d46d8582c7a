// ---------------------------------------------------------------
// reset_mux.sv  Test-mode bypass cell of a reset
// ---------------------------------------------------------------
module reset_mux (
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic sel,
  output logic rst_n_out
);

  // One kept cell, so that case analysis on sel cuts the pad reset off
  // every reset pin in functional mode.
  (* keep *)
  sg13g2_mux2_2 u_cell (
    .A0 (rst0_n),
    .A1 (rst1_n),
    .S  (sel),
    .X  (rst_n_out)
  );

endmodule
