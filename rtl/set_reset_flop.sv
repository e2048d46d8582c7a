// ---------------------------------------------------------------
// set_reset_flop.sv  Flip-flop with asynchronous set and reset
// ---------------------------------------------------------------
module set_reset_flop (
  input  logic clk,
  input  logic d,
  input  logic set_n,
  input  logic reset_n,
  output logic q
);

  // The kit offers set and reset together only in its scan flop, so that
  // cell is used with its scan input held off.
  sg13g2_sdfbbp_1 u_cell (
    .CLK     (clk),
    .D       (d),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (set_n),
    .RESET_B (reset_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
