// ---------------------------------------------------------------
// bg_sub.sv  Sliding-mean background subtraction
// ---------------------------------------------------------------
module bg_sub import minivet_pkg::*; #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               scan_en,
  input  logic               strobe,
  input  logic               frame_reset,
  input  logic [PIXEL_W-1:0] pixel,
  input  logic [TAG_W-1:0]   tag_in,
  output logic [DIFF_W-1:0]  diff,
  output logic [TAG_W-1:0]   tag_out
);

  // Window of pixels n-56 .. n-25
  localparam int ENTER_TAP = 24;
  localparam int LEAVE_TAP = 56;
  localparam int HISTORY   = LEAVE_TAP + 1;
  localparam int WINDOW_W  = PIXEL_W + 5;

  // ---------------------------------------------------------------
  // Pixel history and running window sum (strobe clock)
  // ---------------------------------------------------------------
  logic                history_clk;
  logic [PIXEL_W-1:0]  history [HISTORY];
  logic [PIXEL_W-1:0]  first_pixel;
  logic [WINDOW_W-1:0] window;
  logic [WINDOW_W-1:0] window_next;
  logic [PIXEL_W-1:0]  entering;
  logic [PIXEL_W-1:0]  leaving;
  logic [5:0]          seen;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  // Pixels before the frame count as its first pixel.
  assign entering = (seen <= 6'(ENTER_TAP)) ? first_pixel : history[ENTER_TAP];
  assign leaving  = (seen <= 6'(LEAVE_TAP)) ? first_pixel : history[LEAVE_TAP];

  always_comb begin
    if (seen == 6'd0) begin
      window_next = {pixel, 5'd0};
    end else begin
      window_next = window + WINDOW_W'(entering) - WINDOW_W'(leaving);
    end
  end

  always_ff @(posedge history_clk) begin
    history[0] <= pixel;
    for (int i = 1; i < HISTORY; i++) begin
      history[i] <= history[i-1];
    end
    window <= window_next;
    if (seen == 6'd0) begin
      first_pixel <= pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen <= '0;
    end else if (frame_reset) begin
      seen <= '0;
    end else if (strobe & (seen <= 6'(LEAVE_TAP))) begin
      seen <= seen + 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Subtraction
  // ---------------------------------------------------------------
  logic [PIXEL_W-1:0] pixel_q;
  logic [TAG_W-1:0]   tag_q;

  always_ff @(posedge clk) begin
    pixel_q <= pixel;
    diff    <= {1'b0, pixel_q} - {1'b0, window[WINDOW_W-1:5]};
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_q   <= '0;
      tag_out <= '0;
    end else begin
      tag_q   <= tag_in;
      tag_out <= tag_q;
    end
  end

endmodule
