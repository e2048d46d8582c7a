// ---------------------------------------------------------------
// reset_sync.sv  Asynchronous assert, synchronous release reset
// ---------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan shift takes the pad reset directly, so every flop stays controllable.
  reset_mux u_bypass (
    .rst0_n    (released),
    .rst1_n    (arst_n),
    .sel       (test_mode),
    .rst_n_out (rst_n_out)
  );

endmodule
