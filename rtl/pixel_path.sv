// ---------------------------------------------------------------
// pixel_path.sv  Front end from sensor port to response stream
// ---------------------------------------------------------------
module pixel_path import minivet_pkg::*; (
  input  logic                 clk, rst_core_n, scan_en, test_mode,
  input  logic                 pix_clk, rst_pix_n,
  input  logic                 rst_pix_chip_n, rst_regs_n,
  input  logic                 pix_fv, pix_lv,
  input  logic [11:0]          pix_data,
  input  logic                 cfg_enable,
  input  logic [11:0]          cfg_threshold,
  input  logic [3:0]           cfg_scale,
  input  logic [K-1:0][4:0]    cfg_start, cfg_end,
  output logic                 frame_start,
  output logic [15:0]          overflow_count,
  output logic                 overflow_event,
  output logic                 resp_valid, resp_fg, resp_sol, resp_eol, resp_eof,
  output logic [11:0]          resp_data,
  input  logic                 resp_ready
);

  localparam int LANE_SUM_W = DIFF_W + 5;

  // ---------------------------------------------------------------
  // Capture and FIFO
  // ---------------------------------------------------------------
  logic               pix_valid;
  logic [PIXEL_W-1:0] pix_value;
  logic               pix_eol;
  logic               pix_sof;
  logic               pix_eof;
  logic               pix_ready;

  pix_if u_pix_if (
    .pix_clk        (pix_clk),
    .rst_pix_n      (rst_pix_n),
    .rst_pix_chip_n (rst_pix_chip_n),
    .rst_regs_n     (rst_regs_n),
    .pin_fv         (pix_fv),
    .pin_lv         (pix_lv),
    .pin_data       (pix_data),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .pix_ready      (pix_ready),
    .pix_valid      (pix_valid),
    .pix_data       (pix_value),
    .pix_eol        (pix_eol),
    .pix_sof        (pix_sof),
    .pix_eof        (pix_eof),
    .overflow_count (overflow_count),
    .overflow_event (overflow_event)
  );

  // ---------------------------------------------------------------
  // Step sequencer
  // ---------------------------------------------------------------
  logic       cmd_step;
  logic       cmd_pixel;
  logic       cmd_row_start;
  logic       cmd_capture;
  logic       cmd_half;
  logic       cmd_first;
  logic [4:0] cmd_fill;
  logic       cmd_frame_begin;
  logic       cmd_line_end;
  logic       cmd_frame_end;
  logic       cmd_emit;
  logic       cmd_searched;
  logic       cmd_resp_sol;
  logic       cmd_resp_eol;
  logic [3:0] live_row;

  line_ctrl u_line_ctrl (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .pix_valid       (pix_valid),
    .pix_eol         (pix_eol),
    .pix_sof         (pix_sof),
    .pix_eof         (pix_eof),
    .pix_ready       (pix_ready),
    .resp_ready      (resp_ready),
    .cfg_enable      (cfg_enable),
    .cfg_start       (cfg_start),
    .cfg_end         (cfg_end),
    .frame_start     (frame_start),
    .live_row        (live_row),
    .cmd_step        (cmd_step),
    .cmd_pixel       (cmd_pixel),
    .cmd_row_start   (cmd_row_start),
    .cmd_capture     (cmd_capture),
    .cmd_half        (cmd_half),
    .cmd_first       (cmd_first),
    .cmd_fill        (cmd_fill),
    .cmd_frame_begin (cmd_frame_begin),
    .cmd_line_end    (cmd_line_end),
    .cmd_frame_end   (cmd_frame_end),
    .cmd_emit        (cmd_emit),
    .cmd_searched    (cmd_searched),
    .cmd_resp_sol    (cmd_resp_sol),
    .cmd_resp_eol    (cmd_resp_eol)
  );

  // ---------------------------------------------------------------
  // Background subtraction, commands delayed alongside
  // ---------------------------------------------------------------
  localparam int TAG_W = 18;

  logic [TAG_W-1:0]  tag_in;
  logic [TAG_W-1:0]  tag_out;
  logic [DIFF_W-1:0] diff;

  assign tag_in = {cmd_step, cmd_pixel, cmd_row_start, cmd_capture, cmd_half, cmd_first,
                   cmd_fill, cmd_frame_begin, cmd_line_end, cmd_frame_end, cmd_emit,
                   cmd_searched, cmd_resp_sol, cmd_resp_eol};

  bg_sub #(
    .TAG_W (TAG_W)
  ) u_bg_sub (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .strobe      (cmd_pixel),
    .frame_reset (cmd_frame_begin),
    .pixel       (pix_value),
    .tag_in      (tag_in),
    .diff        (diff),
    .tag_out     (tag_out)
  );

  // ---------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------
  logic                                step;
  logic                                first;
  logic [REACH+1:0]                    filled;
  logic                                row_start;
  logic [2:0]                          row_slot;
  logic [DIFF_W-1:0]                   live_pixel;
  logic [LINE_BUFFERS-1:0][DIFF_W-1:0] lane_pixel;
  logic                                emit;
  logic                                searched;
  logic                                step_sol;
  logic                                step_eol;
  logic                                frame_end;

  linebuf u_linebuf (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .diff           (diff),
    .in_step        (tag_out[17]),
    .in_pixel       (tag_out[16]),
    .in_row_start   (tag_out[15]),
    .in_capture     (tag_out[14]),
    .in_half        (tag_out[13]),
    .in_first       (tag_out[12]),
    .in_fill        (tag_out[11:7]),
    .in_frame_begin (tag_out[6]),
    .in_line_end    (tag_out[5]),
    .in_frame_end   (tag_out[4]),
    .in_emit        (tag_out[3]),
    .in_searched    (tag_out[2]),
    .in_resp_sol    (tag_out[1]),
    .in_resp_eol    (tag_out[0]),
    .step           (step),
    .first          (first),
    .filled         (filled),
    .row_start      (row_start),
    .row_slot       (row_slot),
    .live_pixel     (live_pixel),
    .lane_pixel     (lane_pixel),
    .emit           (emit),
    .searched       (searched),
    .resp_sol       (step_sol),
    .resp_eol       (step_eol),
    .frame_end      (frame_end)
  );

  // ---------------------------------------------------------------
  // Kernel lanes
  // ---------------------------------------------------------------
  logic [K-1:0][LANE_SUM_W-1:0] lane_sum;
  logic [K-1:0][DIFF_W-1:0]     lane_input;

  assign lane_input = {live_pixel, lane_pixel};

  kernel_lane #(.LANE(0)) u_lane_0 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[0]), .lane_sum (lane_sum[0])
  );

  kernel_lane #(.LANE(1)) u_lane_1 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[1]), .lane_sum (lane_sum[1])
  );

  kernel_lane #(.LANE(2)) u_lane_2 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[2]), .lane_sum (lane_sum[2])
  );

  kernel_lane #(.LANE(3)) u_lane_3 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[3]), .lane_sum (lane_sum[3])
  );

  kernel_lane #(.LANE(4)) u_lane_4 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[4]), .lane_sum (lane_sum[4])
  );

  kernel_lane #(.LANE(5)) u_lane_5 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[5]), .lane_sum (lane_sum[5])
  );

  kernel_lane #(.LANE(6)) u_lane_6 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[6]), .lane_sum (lane_sum[6])
  );

  kernel_lane #(.LANE(7)) u_lane_7 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[7]), .lane_sum (lane_sum[7])
  );

  kernel_lane #(.LANE(8)) u_lane_8 (
    .clk (clk), .rst_core_n (rst_core_n), .scan_en (scan_en),
    .step (step), .first (first), .filled (filled), .row_start (row_start),
    .row_slot (row_slot), .live_row (live_row), .cfg_start (cfg_start), .cfg_end (cfg_end),
    .pixel_in (lane_input[8]), .lane_sum (lane_sum[8])
  );

  // ---------------------------------------------------------------
  // Adder tree and threshold
  // ---------------------------------------------------------------
  kernel_sum u_kernel_sum (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .lane_sum      (lane_sum),
    .step          (step),
    .emit          (emit),
    .searched      (searched),
    .resp_sol_in   (step_sol),
    .resp_eol_in   (step_eol),
    .frame_end     (frame_end),
    .cfg_threshold (cfg_threshold),
    .cfg_scale     (cfg_scale),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_fg       (resp_fg),
    .resp_sol      (resp_sol),
    .resp_eol      (resp_eol),
    .resp_eof      (resp_eof)
  );

endmodule
