// ---------------------------------------------------------------
// minivet_core.sv  Core logic between the pad cells
// ---------------------------------------------------------------
module minivet_core
  import minivet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pix_clk,
  input  logic        pix_lv,
  input  logic        pix_fv,
  input  logic [11:0] pix_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        rec_clk,
  output logic        rec_valid,
  output logic [7:0]  rec_data,
  output logic        frame_irq
);

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  logic pix_clk_muxed;
  logic spi_clk_muxed;
  logic rec_div_clk;

  clock_mux u_pix_clock_mux (
    .clk0    (pix_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (pix_clk_muxed)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (spi_clk_muxed)
  );

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  logic rst_regs_n;
  logic rst_core_n;
  logic rst_rec_n;
  logic rst_pix_n;
  logic rst_pix_chip_n;
  logic soft_reset_req;
  logic soft_reset_active;
  logic rec_busy;

  reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .pix_clk           (pix_clk_muxed),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .soft_reset_req    (soft_reset_req),
    .rec_busy          (rec_busy),
    .soft_reset_active (soft_reset_active),
    .rst_regs_n        (rst_regs_n),
    .rst_core_n        (rst_core_n),
    .rst_rec_n         (rst_rec_n),
    .rst_pix_n         (rst_pix_n),
    .rst_pix_chip_n    (rst_pix_chip_n)
  );

  rec_clock u_rec_clock (
    .clk         (clk),
    .rst_n       (rst_regs_n),
    .test_mode   (test_mode),
    .rec_div_clk (rec_div_clk),
    .rec_clk_out (rec_clk)
  );

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------
  logic              frame_start;
  logic [15:0]       overflow_count;
  logic              overflow_event;
  logic              rec_sent;
  logic              region_drop;
  logic              frame_done;
  logic              cfg_enable;
  logic [11:0]       cfg_threshold;
  logic [3:0]        cfg_scale;
  logic [K-1:0][4:0] cfg_start;
  logic [K-1:0][4:0] cfg_end;

  spi_regs u_spi_regs (
    .clk               (clk),
    .rst_regs_n        (rst_regs_n),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .spi_clk           (spi_clk_muxed),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .frame_start       (frame_start),
    .overflow_count    (overflow_count),
    .overflow_event    (overflow_event),
    .rec_sent          (rec_sent),
    .region_drop       (region_drop),
    .frame_done        (frame_done),
    .soft_reset_active (soft_reset_active),
    .soft_reset_req    (soft_reset_req),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_scale         (cfg_scale),
    .cfg_start         (cfg_start),
    .cfg_end           (cfg_end),
    .frame_irq         (frame_irq)
  );

  // ---------------------------------------------------------------
  // Processing
  // ---------------------------------------------------------------
  logic        resp_valid;
  logic        resp_fg;
  logic        resp_sol;
  logic        resp_eol;
  logic        resp_eof;
  logic [11:0] resp_data;
  logic        resp_ready;
  logic        rec_valid_q;
  logic [7:0]  rec_data_q;

  pixel_path u_pixel_path (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .pix_clk        (pix_clk_muxed),
    .rst_pix_n      (rst_pix_n),
    .rst_pix_chip_n (rst_pix_chip_n),
    .rst_regs_n     (rst_regs_n),
    .pix_fv         (pix_fv),
    .pix_lv         (pix_lv),
    .pix_data       (pix_data),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_scale      (cfg_scale),
    .cfg_start      (cfg_start),
    .cfg_end        (cfg_end),
    .frame_start    (frame_start),
    .overflow_count (overflow_count),
    .overflow_event (overflow_event),
    .resp_valid     (resp_valid),
    .resp_fg        (resp_fg),
    .resp_sol       (resp_sol),
    .resp_eol       (resp_eol),
    .resp_eof       (resp_eof),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready)
  );

  region_path u_region_path (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .rec_div_clk       (rec_div_clk),
    .rst_rec_n         (rst_rec_n),
    .soft_reset_active (soft_reset_active),
    .resp_valid        (resp_valid),
    .resp_fg           (resp_fg),
    .resp_sol          (resp_sol),
    .resp_eol          (resp_eol),
    .resp_eof          (resp_eof),
    .resp_data         (resp_data),
    .resp_ready        (resp_ready),
    .rec_valid_q       (rec_valid_q),
    .rec_data_q        (rec_data_q),
    .rec_sent          (rec_sent),
    .region_drop       (region_drop),
    .frame_done        (frame_done),
    .rec_busy          (rec_busy)
  );

  // ---------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------
  // Each placeholder is reconnected to the tail of its chain when the
  // chains are stitched after placement.
  logic [7:0] scan_tail;

  (* keep *) sg13g2_buf_1 u_scan_tail_0 (.A(1'b0), .X(scan_tail[0]));
  (* keep *) sg13g2_buf_1 u_scan_tail_1 (.A(1'b0), .X(scan_tail[1]));
  (* keep *) sg13g2_buf_1 u_scan_tail_2 (.A(1'b0), .X(scan_tail[2]));
  (* keep *) sg13g2_buf_1 u_scan_tail_3 (.A(1'b0), .X(scan_tail[3]));
  (* keep *) sg13g2_buf_1 u_scan_tail_4 (.A(1'b0), .X(scan_tail[4]));
  (* keep *) sg13g2_buf_1 u_scan_tail_5 (.A(1'b0), .X(scan_tail[5]));
  (* keep *) sg13g2_buf_1 u_scan_tail_6 (.A(1'b0), .X(scan_tail[6]));
  (* keep *) sg13g2_buf_1 u_scan_tail_7 (.A(1'b0), .X(scan_tail[7]));

  logic scan_out_sel;

  assign scan_out_sel = test_mode & scan_en;

  for (genvar i = 0; i < 8; i++) begin : gen_scan_out
    scan_mux u_scan_mux (
      .func_in (rec_data_q[i]),
      .scan_in (scan_tail[i]),
      .sel     (scan_out_sel),
      .out     (rec_data[i])
    );
  end

  assign rec_valid = rec_valid_q;

endmodule
