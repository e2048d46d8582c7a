// ---------------------------------------------------------------
// kernel_sum.sv  Lane adder tree, scale shift, clamp, threshold
// ---------------------------------------------------------------
module kernel_sum import minivet_pkg::*; #(
  localparam int LANE_SUM_W = DIFF_W + 5
) (
  input  logic                              clk,
  input  logic                              rst_core_n,
  input  logic [K-1:0][LANE_SUM_W-1:0]      lane_sum,
  input  logic                              step,
  input  logic                              emit,
  input  logic                              searched,
  input  logic                              resp_sol_in,
  input  logic                              resp_eol_in,
  input  logic                              frame_end,
  input  logic [RESP_W-1:0]                 cfg_threshold,
  input  logic [SCALE_W-1:0]                cfg_scale,
  output logic                              resp_valid,
  output logic [RESP_W-1:0]                 resp_data,
  output logic                              resp_fg,
  output logic                              resp_sol,
  output logic                              resp_eol,
  output logic                              resp_eof
);

  localparam int STAGES    = 5;
  localparam int PARTIAL_W = LANE_SUM_W + 2;
  localparam int HALF      = LINE_BUFFERS / 2;

  // Flags per stage: valid, searched, sol, eol, eof
  typedef struct packed {
    logic valid;
    logic searched;
    logic sol;
    logic eol;
    logic eof;
  } flags_t;

  flags_t flags [STAGES+1];

  // ---------------------------------------------------------------
  // Flag pipeline
  // ---------------------------------------------------------------
  // The lane sums of a step appear in the cycle after it, so the flags
  // start one stage ahead of the data.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s <= STAGES; s++) begin
        flags[s] <= '0;
      end
    end else begin
      flags[0] <= '{valid: step & emit, searched: searched, sol: resp_sol_in,
                    eol: resp_eol_in, eof: frame_end};
      for (int s = 1; s <= STAGES; s++) begin
        flags[s] <= flags[s-1];
      end
    end
  end

  // ---------------------------------------------------------------
  // Lane-sum station
  // ---------------------------------------------------------------
  logic [K-1:0][LANE_SUM_W-1:0] lane_q;

  always_ff @(posedge clk) begin
    lane_q <= lane_sum;
  end

  // ---------------------------------------------------------------
  // Partial sums per channel, live lane alongside
  // ---------------------------------------------------------------
  logic signed [PARTIAL_W-1:0] upper_sum;
  logic signed [PARTIAL_W-1:0] lower_sum;
  logic signed [PARTIAL_W-1:0] upper_q;
  logic signed [PARTIAL_W-1:0] lower_q;
  logic signed [LANE_SUM_W-1:0] live_q;

  always_comb begin
    upper_sum = '0;
    lower_sum = '0;
    for (int j = 0; j < HALF; j++) begin
      upper_sum = upper_sum + PARTIAL_W'(signed'(lane_q[j]));
    end
    for (int j = HALF; j < LINE_BUFFERS; j++) begin
      lower_sum = lower_sum + PARTIAL_W'(signed'(lane_q[j]));
    end
  end

  always_ff @(posedge clk) begin
    upper_q <= upper_sum;
    lower_q <= lower_sum;
    live_q  <= lane_q[K-1];
  end

  // ---------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------
  logic signed [SUM_W-1:0] total;

  always_ff @(posedge clk) begin
    total <= SUM_W'(upper_q) + SUM_W'(lower_q) + SUM_W'(live_q);
  end

  // ---------------------------------------------------------------
  // Scale shift and clamp
  // ---------------------------------------------------------------
  logic signed [SUM_W-1:0] shifted;
  logic [RESP_W-1:0]       clamped;
  logic [RESP_W-1:0]       resp_q;

  assign shifted = total >>> cfg_scale;

  always_comb begin
    if (shifted < 0) begin
      clamped = '0;
    end else if (shifted > SUM_W'(4095)) begin
      clamped = '1;
    end else begin
      clamped = shifted[RESP_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    resp_q <= clamped;
  end

  // ---------------------------------------------------------------
  // Threshold and output
  // ---------------------------------------------------------------
  logic [RESP_W-1:0] kept;

  assign kept = flags[STAGES-1].searched ? resp_q : '0;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      resp_data <= '0;
      resp_fg   <= 1'b0;
    end else begin
      resp_data <= kept;
      resp_fg   <= flags[STAGES-1].valid & (kept >= cfg_threshold) & (kept != '0);
    end
  end

  assign resp_valid = flags[STAGES].valid;
  assign resp_sol   = flags[STAGES].valid & flags[STAGES].sol;
  assign resp_eol   = flags[STAGES].valid & flags[STAGES].eol;
  assign resp_eof   = flags[STAGES].eof;

endmodule
