// ---------------------------------------------------------------
// linebuf.sv  Write-bus station, row rotation and line buffers
// ---------------------------------------------------------------
module linebuf import minivet_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_core_n,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [DIFF_W-1:0]                  diff,
  input  logic                               in_step,
  input  logic                               in_pixel,
  input  logic                               in_row_start,
  input  logic                               in_capture,
  input  logic                               in_half,
  input  logic                               in_first,
  input  logic [4:0]                         in_fill,
  input  logic                               in_frame_begin,
  input  logic                               in_line_end,
  input  logic                               in_frame_end,
  input  logic                               in_emit,
  input  logic                               in_searched,
  input  logic                               in_resp_sol,
  input  logic                               in_resp_eol,
  output logic                               step,
  output logic                               first,
  output logic [REACH+1:0]                   filled,
  output logic                               row_start,
  output logic [2:0]                         row_slot,
  output logic [DIFF_W-1:0]                  live_pixel,
  output logic [LINE_BUFFERS-1:0][DIFF_W-1:0] lane_pixel,
  output logic                               emit,
  output logic                               searched,
  output logic                               resp_sol,
  output logic                               resp_eol,
  output logic                               frame_end
);

  localparam int HALF_W = LB_DATA_W / 2;
  localparam int CHANNEL_SPLIT = LINE_BUFFERS / 2;

  // ---------------------------------------------------------------
  // Station
  // ---------------------------------------------------------------
  logic              pixel;
  logic              capture;
  logic              half;
  logic              frame_begin;
  logic              line_end;
  logic [DIFF_W-1:0] diff_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step        <= 1'b0;
      pixel       <= 1'b0;
      row_start   <= 1'b0;
      capture     <= 1'b0;
      half        <= 1'b0;
      first       <= 1'b0;
      frame_begin <= 1'b0;
      line_end    <= 1'b0;
      frame_end   <= 1'b0;
      emit        <= 1'b0;
      searched    <= 1'b0;
      resp_sol    <= 1'b0;
      resp_eol    <= 1'b0;
    end else begin
      step        <= in_step;
      pixel       <= in_pixel;
      row_start   <= in_row_start;
      capture     <= in_capture;
      half        <= in_half;
      first       <= in_first;
      frame_begin <= in_frame_begin;
      line_end    <= in_line_end;
      frame_end   <= in_frame_end;
      emit        <= in_emit;
      searched    <= in_searched;
      resp_sol    <= in_resp_sol;
      resp_eol    <= in_resp_eol;
    end
  end

  always_ff @(posedge clk) begin
    diff_q <= diff;
  end

  // Window positions that already hold a pixel of this row
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i <= REACH + 1; i++) begin
        filled[i] <= (in_fill >= 5'(i));
      end
    end
  end

  // Free steps carry no pixel into the live lane.
  assign live_pixel = pixel ? diff_q : '0;

  // ---------------------------------------------------------------
  // Row slot and column
  // ---------------------------------------------------------------
  logic [COLUMN_W:0]  column;
  logic [DIFF_W-1:0]  pending;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_slot <= '0;
      column   <= '0;
    end else begin
      if (frame_begin) begin
        row_slot <= '0;
      end else if (line_end) begin
        row_slot <= (row_slot == 3'(LINE_BUFFERS - 1)) ? 3'd0 : row_slot + 1'b1;
      end
      if (row_start) begin
        column <= '0;
      end else if (pixel) begin
        column <= column + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel & ~column[0]) begin
      pending <= diff_q;
    end
  end

  // ---------------------------------------------------------------
  // Write bus, one register set at each channel entry
  // ---------------------------------------------------------------
  logic                    write_now;
  logic [LB_DATA_W-1:0]    write_word;
  logic [LINE_BUFFERS-1:0] wr_en;
  logic [LB_ADDR_W-1:0]    wr_addr_upper;
  logic [LB_ADDR_W-1:0]    wr_addr_lower;
  logic [LB_DATA_W-1:0]    wr_data_upper;
  logic [LB_DATA_W-1:0]    wr_data_lower;

  // A line of odd width writes its last pixel alone at the line end.
  assign write_now  = (pixel | line_end) & column[0];
  assign write_word = line_end ? {HALF_W'(0), HALF_W'(signed'(pending))}
                               : {HALF_W'(signed'(diff_q)), HALF_W'(signed'(pending))};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_en <= '0;
    end else begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        wr_en[b] <= write_now & (row_slot == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_upper <= column[LB_ADDR_W:1];
    wr_addr_lower <= column[LB_ADDR_W:1];
    wr_data_upper <= write_word;
    wr_data_lower <= write_word;
  end

  // ---------------------------------------------------------------
  // Read side, shared by every buffer
  // ---------------------------------------------------------------
  logic                 rd_en;
  logic [LB_ADDR_W-1:0] rd_addr;
  logic [LB_ADDR_W-1:0] read_word;
  logic                 read_load;

  // Each word is read on the even step ahead of its use and lands in the
  // read register on the odd step, so reads stay ahead of the row written.
  assign rd_en     = row_start | (step & ~half);
  assign rd_addr   = row_start ? '0 : read_word;
  assign read_load = capture | (step & half);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= '0;
    end else if (rd_en) begin
      read_word <= rd_addr + 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Buffers and read registers at their pins
  // ---------------------------------------------------------------
  localparam int LOWER_COUNT = LINE_BUFFERS - CHANNEL_SPLIT;

  logic [LINE_BUFFERS-1:0][LB_DATA_W-1:0]  rd_data;
  logic [CHANNEL_SPLIT-1:0][LB_DATA_W-1:0] read_upper;
  logic [LOWER_COUNT-1:0][LB_DATA_W-1:0]   read_lower;
  logic [LINE_BUFFERS-1:0][LB_DATA_W-1:0]  read_q;
  logic                                    read_clk_upper;
  logic                                    read_clk_lower;

  clock_gate u_read_gate_upper (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk_upper)
  );

  clock_gate u_read_gate_lower (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk_lower)
  );

  always_ff @(posedge read_clk_upper) begin
    read_upper <= rd_data[CHANNEL_SPLIT-1:0];
  end

  always_ff @(posedge read_clk_lower) begin
    read_lower <= rd_data[LINE_BUFFERS-1:CHANNEL_SPLIT];
  end

  assign read_q = {read_lower, read_upper};

  always_comb begin
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      lane_pixel[b] = half ? read_q[b][HALF_W +: DIFF_W] : read_q[b][0 +: DIFF_W];
    end
  end

  sram_2p_1024x32 u_lb_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[0]),
    .wr_addr   (wr_addr_upper),
    .wr_data   (wr_data_upper),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[0])
  );

  sram_2p_1024x32 u_lb_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[1]),
    .wr_addr   (wr_addr_upper),
    .wr_data   (wr_data_upper),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[1])
  );

  sram_2p_1024x32 u_lb_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[2]),
    .wr_addr   (wr_addr_upper),
    .wr_data   (wr_data_upper),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[2])
  );

  sram_2p_1024x32 u_lb_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[3]),
    .wr_addr   (wr_addr_upper),
    .wr_data   (wr_data_upper),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[3])
  );

  sram_2p_1024x32 u_lb_4 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[4]),
    .wr_addr   (wr_addr_lower),
    .wr_data   (wr_data_lower),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[4])
  );

  sram_2p_1024x32 u_lb_5 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[5]),
    .wr_addr   (wr_addr_lower),
    .wr_data   (wr_data_lower),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[5])
  );

  sram_2p_1024x32 u_lb_6 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[6]),
    .wr_addr   (wr_addr_lower),
    .wr_data   (wr_data_lower),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[6])
  );

  sram_2p_1024x32 u_lb_7 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[7]),
    .wr_addr   (wr_addr_lower),
    .wr_data   (wr_data_lower),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data[7])
  );

endmodule
