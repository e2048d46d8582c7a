// ---------------------------------------------------------------
// sync_3ff.sv  Three-flop level synchronizer
// ---------------------------------------------------------------
module sync_3ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
      q       <= 1'b0;
    end else begin
      meta    <= d;
      settled <= meta;
      q       <= settled;
    end
  end

endmodule
