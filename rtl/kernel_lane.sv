// ---------------------------------------------------------------
// kernel_lane.sv  One kernel row window and its running sum
// ---------------------------------------------------------------
module kernel_lane import minivet_pkg::*; #(
  parameter  int LANE       = 0,
  localparam int LANE_SUM_W = DIFF_W + 5
) (
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic                       step,
  input  logic                       first,
  input  logic [REACH+1:0]           filled,
  input  logic                       row_start,
  input  logic [2:0]                 row_slot,
  input  logic [3:0]                 live_row,
  input  logic [K-1:0][OFFSET_W-1:0] cfg_start,
  input  logic [K-1:0][OFFSET_W-1:0] cfg_end,
  input  logic [DIFF_W-1:0]          pixel_in,
  output logic [LANE_SUM_W-1:0]      lane_sum
);

  localparam bit LIVE  = (LANE == K - 1);
  localparam int TAPS  = REACH + 2;

  // ---------------------------------------------------------------
  // Offset pair of this row
  // ---------------------------------------------------------------
  // Buffered lanes keep their buffer, so each row the pair of the kernel
  // row held in that buffer is loaded. The live lane always takes the
  // lowest lane that is on.
  logic signed [5:0]     rotated;
  logic [3:0]            kernel_row;
  logic [OFFSET_W-1:0]   start_offset;
  logic [OFFSET_W-1:0]   end_offset;
  logic                  row_on;
  logic [4:0]            add_tap_next;
  logic [4:0]            sub_tap_next;

  always_comb begin
    rotated = 6'(LANE) + 6'(live_row) - 6'(row_slot);
    if (rotated < 0) begin
      rotated = rotated + 6'(LINE_BUFFERS);
    end else if (rotated >= 6'(LINE_BUFFERS)) begin
      rotated = rotated - 6'(LINE_BUFFERS);
    end
    kernel_row   = LIVE ? live_row : rotated[3:0];
    start_offset = '0;
    end_offset   = '0;
    for (int j = 0; j < K; j++) begin
      if (kernel_row == 4'(j)) begin
        start_offset = cfg_start[j];
        end_offset   = cfg_end[j];
      end
    end
    row_on       = (start_offset <= end_offset) & (LIVE | (kernel_row < live_row));
    add_tap_next = LIVE ? 5'd0 : 5'(REACH) - end_offset;
    sub_tap_next = LIVE ? end_offset - start_offset + 1'b1 : 5'(REACH + 1) - start_offset;
  end

  // Taps are held one-hot, so the running sum sees an AND-OR select.
  logic                lane_on;
  logic [TAPS-1:0]     add_select;
  logic [TAPS-1:0]     sub_select;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_on    <= 1'b0;
      add_select <= '0;
      sub_select <= '0;
    end else if (row_start) begin
      lane_on <= row_on;
      for (int i = 0; i < TAPS; i++) begin
        add_select[i] <= (add_tap_next == 5'(i));
        sub_select[i] <= (sub_tap_next == 5'(i));
      end
    end
  end

  // ---------------------------------------------------------------
  // Window and running sum (step clock)
  // ---------------------------------------------------------------
  logic                      step_clk;
  logic [DIFF_W-1:0]         window [1:TAPS-1];
  logic [TAPS-1:0][DIFF_W-1:0] tap;
  logic [DIFF_W-1:0]         adding;
  logic [DIFF_W-1:0]         leaving;
  logic [LANE_SUM_W-1:0]     base;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // Taps not yet filled in this row count as zero.
  always_comb begin
    tap[0] = pixel_in;
    for (int i = 1; i < TAPS; i++) begin
      tap[i] = window[i];
    end
    adding  = '0;
    leaving = '0;
    for (int i = 0; i < TAPS; i++) begin
      adding  = adding | (tap[i] & {DIFF_W{add_select[i] & filled[i]}});
      leaving = leaving | (tap[i] & {DIFF_W{sub_select[i] & filled[i]}});
    end
  end
  assign base    = first ? '0 : lane_sum;

  always_ff @(posedge step_clk) begin
    window[1] <= pixel_in;
    for (int i = 2; i < TAPS; i++) begin
      window[i] <= window[i-1];
    end
  end

  always_ff @(posedge step_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_sum <= '0;
    end else if (lane_on) begin
      lane_sum <= base + LANE_SUM_W'(signed'(adding)) - LANE_SUM_W'(signed'(leaving));
    end else begin
      lane_sum <= '0;
    end
  end

endmodule
