// ---------------------------------------------------------------
// rec_clock.sv  Record clock divider and forwarded clock
// ---------------------------------------------------------------
module rec_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rec_div_clk,
  output logic rec_clk_out
);

  logic divider;
  logic divider_clk;

  // Divide by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // The generated clock rec_div is defined on this buffer's output,
  // because the tree builder fails when it starts at the flop itself.
  (* keep *)
  sg13g2_buf_4 u_div_buf (
    .A (divider),
    .X (divider_clk)
  );

  clock_mux u_div_mux (
    .clk0    (divider_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (rec_div_clk)
  );

  // Forwarded clock
  // Copied on the falling edge from the divider itself, never from a
  // gated clock, so rec_clk rises 15 ns after each record launch.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_clk_out <= 1'b0;
    end else begin
      rec_clk_out <= ~divider;
    end
  end

endmodule
