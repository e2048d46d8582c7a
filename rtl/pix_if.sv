// ---------------------------------------------------------------
// pix_if.sv  Sensor port capture, line markers and pixel FIFO
// ---------------------------------------------------------------
module pix_if import minivet_pkg::*; (
  input  logic               pix_clk,
  input  logic               rst_pix_n,
  input  logic               rst_pix_chip_n,
  input  logic               pin_fv,
  input  logic               pin_lv,
  input  logic [PIXEL_W-1:0] pin_data,
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               rst_regs_n,
  input  logic               scan_en,
  input  logic               pix_ready,
  output logic               pix_valid,
  output logic [PIXEL_W-1:0] pix_data,
  output logic               pix_eol,
  output logic               pix_sof,
  output logic               pix_eof,
  output logic [15:0]        overflow_count,
  output logic               overflow_event
);

  // FIFO entry: one-hot marker bits above the pixel, all zero for a pixel
  localparam int ENTRY_W = PIXEL_W + 3;
  localparam int EOL_BIT = PIXEL_W + 2;
  localparam int SOF_BIT = PIXEL_W + 1;
  localparam int EOF_BIT = PIXEL_W;

  // ---------------------------------------------------------------
  // Capture at the pins (pix_clk)
  // ---------------------------------------------------------------
  logic               fv_q;
  logic               lv_q;
  logic [PIXEL_W-1:0] data_q;
  logic               fv_last;

  always_ff @(posedge pix_clk) begin
    data_q <= pin_data;
  end

  // Frame valid resets high, so a frame already running at reset release
  // shows no rising edge and is discarded up to its end.
  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      fv_q    <= 1'b1;
      lv_q    <= 1'b0;
      fv_last <= 1'b1;
    end else begin
      fv_q    <= pin_fv;
      lv_q    <= pin_lv;
      fv_last <= fv_q;
    end
  end

  // ---------------------------------------------------------------
  // Frame and line events
  // ---------------------------------------------------------------
  logic in_frame;
  logic in_line;
  logic frame_rise;
  logic frame_end;
  logic pixel;
  logic line_end;
  logic eol_wait;
  logic eof_wait;
  logic sof_wait;
  logic eol_due;
  logic eof_due;
  logic sof_due;
  logic full;
  logic write_eol;
  logic write_eof;
  logic write_sof;
  logic write_pixel;
  logic drop;
  logic               wr_en;
  logic [ENTRY_W-1:0] wr_data;

  assign frame_rise = fv_q & ~fv_last;
  assign frame_end  = in_frame & ~fv_q;
  assign pixel      = in_frame & fv_q & lv_q;
  assign line_end   = in_line & ~pixel;

  assign eol_due = eol_wait | line_end;
  assign eof_due = eof_wait | frame_end;
  assign sof_due = sof_wait | frame_rise;

  // Markers are never dropped. One that meets a full FIFO waits, and goes
  // ahead of pixels once there is room.
  assign write_eol   = eol_due & ~full;
  assign write_eof   = eof_due & ~eol_due & ~full;
  assign write_sof   = sof_due & ~eol_due & ~eof_due & ~full;
  assign write_pixel = pixel & ~eol_due & ~eof_due & ~sof_due & ~full;
  assign drop        = pixel & ~write_pixel;

  assign wr_en   = write_eol | write_eof | write_sof | write_pixel;
  assign wr_data = {write_eol, write_sof, write_eof, data_q};

  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      in_frame <= 1'b0;
      in_line  <= 1'b0;
      eol_wait <= 1'b0;
      eof_wait <= 1'b0;
      sof_wait <= 1'b0;
    end else begin
      in_frame <= frame_rise | (in_frame & fv_q);
      in_line  <= pixel;
      eol_wait <= eol_due & ~write_eol;
      eof_wait <= eof_due & ~write_eof;
      sof_wait <= sof_due & ~write_sof;
    end
  end

  // ---------------------------------------------------------------
  // Overflow count (pix_clk, Gray coded)
  // ---------------------------------------------------------------
  // The count is a register of the chip, so only rst_n clears it, never
  // the soft reset that clears the FIFO.
  logic [15:0] lost_bin;
  logic [15:0] lost_bin_next;
  logic [15:0] lost_gray;
  logic        drop_sync;

  // The soft reset clears drop at a time unrelated to pix_clk, so drop is
  // synchronized before the count loads on it. A count bit that loads and
  // its neighbour that does not would pass a broken code to the core.
  sync_2ff u_drop_sync (
    .clk   (pix_clk),
    .rst_n (rst_pix_chip_n),
    .d     (drop),
    .q     (drop_sync)
  );

  assign lost_bin_next = lost_bin + 1'b1;

  always_ff @(posedge pix_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      lost_bin  <= '0;
      lost_gray <= '0;
    end else if (drop_sync) begin
      lost_bin  <= lost_bin_next;
      lost_gray <= lost_bin_next ^ (lost_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------
  logic               empty;
  logic               rd_en;
  logic [ENTRY_W-1:0] rd_data;

  pix_fifo #(
    .WIDTH (ENTRY_W)
  ) u_fifo (
    .wr_clk   (pix_clk),
    .wr_rst_n (rst_pix_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .full     (full),
    .rd_clk   (clk),
    .rd_rst_n (rst_core_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .empty    (empty)
  );

  // ---------------------------------------------------------------
  // Frame valid into clk
  // ---------------------------------------------------------------
  // One stage more than the write pointer synchronizer, so that every entry
  // written up to the edge that sampled pix_fv low is visible first.
  logic fv_sync;

  sync_3ff u_fv_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (fv_q),
    .q     (fv_sync)
  );

  // ---------------------------------------------------------------
  // Output token (clk)
  // ---------------------------------------------------------------
  logic               token_valid;
  logic [ENTRY_W-1:0] token;
  logic               advance;
  logic               head_pixel;
  logic               head_eol;
  logic               head_sof;
  logic               head_eof;
  logic               frame_open;
  logic               line_open;
  logic               fv_seen;
  logic               ended;
  logic               end_found;
  logic               make_end;
  logic               make_eol;
  logic               skip_head;
  logic               take_head;
  logic               load;
  logic               issue_pixel;
  logic               issue_eol;
  logic               issue_sof;
  logic               issue_eof;

  assign advance    = ~token_valid | pix_ready;
  assign head_eol   = ~empty & rd_data[EOL_BIT];
  assign head_sof   = ~empty & rd_data[SOF_BIT];
  assign head_eof   = ~empty & rd_data[EOF_BIT];
  assign head_pixel = ~empty & ~rd_data[EOL_BIT] & ~rd_data[SOF_BIT] & ~rd_data[EOF_BIT];

  // The core side ends a frame itself once pix_fv is seen low and every
  // entry ahead of the frame end is read, so no further pix_clk edge is
  // needed. A line still open is ended first. Markers that the pixel side
  // writes later for that frame are skipped up to the next frame start.
  assign end_found = frame_open & fv_seen & ~fv_sync & ~ended & (empty | head_sof);
  assign make_end  = frame_open & (ended | end_found);
  assign make_eol  = make_end & line_open;
  assign skip_head = ended & (head_eol | head_eof);

  assign take_head = ~make_end & ~skip_head & advance & ~empty & ~(head_sof & frame_open);
  assign rd_en     = take_head | skip_head;
  assign load      = take_head | (make_end & advance);

  assign issue_pixel = take_head & head_pixel;
  assign issue_sof   = take_head & head_sof;
  assign issue_eol   = (take_head & head_eol) | (make_end & advance & line_open);
  assign issue_eof   = (take_head & head_eof) | (make_end & advance & ~line_open);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_valid <= 1'b0;
    end else if (load) begin
      token_valid <= 1'b1;
    end else if (pix_ready) begin
      token_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      token <= rd_data;
    end else if (make_end & advance) begin
      token <= {make_eol, 1'b0, ~make_eol, PIXEL_W'(0)};
    end
  end

  // Frame and line state as sent
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
      line_open  <= 1'b0;
      fv_seen    <= 1'b0;
      ended      <= 1'b0;
    end else begin
      if (issue_sof) begin
        frame_open <= 1'b1;
      end else if (issue_eof) begin
        frame_open <= 1'b0;
      end

      if (issue_pixel) begin
        line_open <= 1'b1;
      end else if (issue_eol | issue_sof | issue_eof) begin
        line_open <= 1'b0;
      end

      // pix_fv must be seen high within the frame, because the start marker
      // can cross ahead of the rise of the synchronized frame valid.
      if (issue_sof) begin
        fv_seen <= fv_sync;
      end else if (fv_sync) begin
        fv_seen <= 1'b1;
      end

      if (end_found) begin
        ended <= 1'b1;
      end else if (issue_sof) begin
        ended <= 1'b0;
      end
    end
  end

  assign pix_data  = token[PIXEL_W-1:0];
  assign pix_eol   = token_valid & token[EOL_BIT];
  assign pix_sof   = token_valid & token[SOF_BIT];
  assign pix_eof   = token_valid & token[EOF_BIT];
  assign pix_valid = token_valid & ~token[EOL_BIT] & ~token[SOF_BIT] & ~token[EOF_BIT];

  // ---------------------------------------------------------------
  // Overflow count into clk
  // ---------------------------------------------------------------
  logic [15:0] lost_gray_sync;
  logic [15:0] lost_sync_bin;

  for (genvar i = 0; i < 16; i++) begin : gen_lost_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_regs_n),
      .d     (lost_gray[i]),
      .q     (lost_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lost_sync_bin[i] = ^(lost_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      overflow_count <= '0;
      overflow_event <= 1'b0;
    end else begin
      overflow_count <= lost_sync_bin;
      overflow_event <= (lost_sync_bin != overflow_count);
    end
  end

endmodule
