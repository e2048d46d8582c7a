// ---------------------------------------------------------------
// set_reset_flop.sv  Flip-flop with asynchronous set and reset
// ---------------------------------------------------------------
module set_reset_flop (
  input  logic clk,
  input  logic scan_en,
  input  logic d,
  input  logic set_n,
  input  logic reset_n,
  output logic q
);

  // The kit offers set and reset together only in its scan flop, so that
  // cell is used directly. Its scan input is tied low until the chains are
  // stitched, and its scan enable follows scan_en like every other flop.
  sg13g2_sdfbbp_1 u_cell (
    .CLK     (clk),
    .D       (d),
    .SCD     (1'b0),
    .SCE     (scan_en),
    .SET_B   (set_n),
    .RESET_B (reset_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
