// ---------------------------------------------------------------
// spi_regs.sv  Register file behind the SPI port
// ---------------------------------------------------------------
module spi_regs
  import minivet_pkg::*;
(
  input  logic               clk,
  input  logic               rst_regs_n,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               spi_clk,
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  input  logic               frame_start,
  input  logic [15:0]        overflow_count,
  input  logic               overflow_event,
  input  logic               rec_sent,
  input  logic               region_drop,
  input  logic               frame_done,
  input  logic               soft_reset_active,
  output logic               soft_reset_req,
  output logic               cfg_enable,
  output logic [11:0]        cfg_threshold,
  output logic [3:0]         cfg_scale,
  output logic [K-1:0][4:0]  cfg_start,
  output logic [K-1:0][4:0]  cfg_end,
  output logic               frame_irq
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  localparam logic [6:0] ADDR_ID               = 7'h00;
  localparam logic [6:0] ADDR_CONTROL          = 7'h01;
  localparam logic [6:0] ADDR_STATUS           = 7'h02;
  localparam logic [6:0] ADDR_IRQ_MASK         = 7'h03;
  localparam logic [6:0] ADDR_THRESHOLD        = 7'h04;
  localparam logic [6:0] ADDR_SCALE            = 7'h05;
  localparam logic [6:0] ADDR_OFFSET           = 7'h08;
  localparam logic [6:0] ADDR_ACTIVE_THRESHOLD = 7'h14;
  localparam logic [6:0] ADDR_ACTIVE_SCALE     = 7'h15;
  localparam logic [6:0] ADDR_ACTIVE_OFFSET    = 7'h18;
  localparam logic [6:0] ADDR_FRAME_COUNT      = 7'h24;
  localparam logic [6:0] ADDR_RECORD_COUNT     = 7'h25;
  localparam logic [6:0] ADDR_DROP_COUNT       = 7'h26;
  localparam logic [6:0] ADDR_OVERFLOW_COUNT   = 7'h27;

  localparam logic [31:0] ID_VALUE      = {16'h4D56, 8'h01, 8'(KERNEL_ROWS)};
  localparam logic [4:0]  OFFSET_LIMIT  = 5'd16;
  localparam logic [4:0]  START_RESET   = 5'd16;
  localparam logic [4:0]  END_RESET     = 5'd0;
  localparam int          READ_DELAY    = 6;

  // ---------------------------------------------------------------
  // SPI side
  // ---------------------------------------------------------------
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [31:0] response_data;

  spi_slave u_spi_slave (
    .spi_clk         (spi_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  // ---------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------
  logic       request_sync;
  logic       request_seen;
  logic [2:0] settle;
  logic       request_take;
  logic       write_take;
  logic       read_take;
  logic [2:0] read_wait;
  logic       read_capture;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_regs_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // The seen copy follows the synchronizer until it has settled after
  // reset, so a command that completed during reset is ignored.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      settle       <= '0;
      request_seen <= 1'b0;
    end else begin
      settle       <= {settle[1:0], 1'b1};
      request_seen <= request_sync;
    end
  end

  assign request_take = settle[2] & (request_sync != request_seen);
  assign write_take   = request_take & request_write;
  assign read_take    = request_take & ~request_write;

  // Reads are sampled a fixed time after the command byte.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      read_wait <= '0;
    end else if (read_take) begin
      read_wait <= 3'(READ_DELAY);
    end else if (read_wait != 3'd0) begin
      read_wait <= read_wait - 3'd1;
    end
  end

  assign read_capture = (read_wait == 3'd1);

  // ---------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------
  logic         write_control;
  logic         write_status;
  logic         write_irq_mask;
  logic         write_threshold;
  logic         write_scale;
  logic [K-1:0] write_offset;
  logic [4:0]   data_start;
  logic [4:0]   data_end;
  logic         offset_legal;
  logic         offset_refused;
  logic         commit_write;

  assign write_control   = write_take & (request_address == ADDR_CONTROL);
  assign write_status    = write_take & (request_address == ADDR_STATUS);
  assign write_irq_mask  = write_take & (request_address == ADDR_IRQ_MASK);
  assign write_threshold = write_take & (request_address == ADDR_THRESHOLD);
  assign write_scale     = write_take & (request_address == ADDR_SCALE);

  assign data_start   = request_data[4:0];
  assign data_end     = request_data[12:8];
  assign offset_legal = (data_start <= OFFSET_LIMIT) & (data_end <= OFFSET_LIMIT);

  for (genvar lane = 0; lane < K; lane++) begin : g_offset_write
    assign write_offset[lane] = write_take & offset_legal & (request_address == ADDR_OFFSET + 7'(lane));
  end

  assign offset_refused = write_take & ~offset_legal & (request_address >= ADDR_OFFSET) & (request_address < ADDR_OFFSET + 7'(K));
  assign commit_write   = write_control & request_data[2];
  assign soft_reset_req = write_control & request_data[1];

  // ---------------------------------------------------------------
  // Control, status and interrupt
  // ---------------------------------------------------------------
  logic       enable;
  logic [3:0] status;
  logic [3:0] status_event;
  logic [3:0] status_clear;
  logic [3:0] irq_mask;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= request_data[0];
    end
  end

  assign cfg_enable = enable;

  assign status_event = {offset_refused, region_drop, overflow_event, frame_done};
  assign status_clear = write_status ? request_data[3:0] : 4'd0;

  // A new event wins over a clear of the same bit in one cycle.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      irq_mask <= 4'h1;
    end else if (write_irq_mask) begin
      irq_mask <= request_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      frame_irq <= 1'b0;
    end else begin
      frame_irq <= |(status & irq_mask);
    end
  end

  // ---------------------------------------------------------------
  // Shadow, pending and active sets
  // ---------------------------------------------------------------
  logic [11:0]       shadow_threshold;
  logic [3:0]        shadow_scale;
  logic [K-1:0][4:0] shadow_start;
  logic [K-1:0][4:0] shadow_end;
  logic [11:0]       pending_threshold;
  logic [3:0]        pending_scale;
  logic [K-1:0][4:0] pending_start;
  logic [K-1:0][4:0] pending_end;
  logic              commit_armed;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      shadow_threshold <= 12'hFFF;
    end else if (write_threshold) begin
      shadow_threshold <= request_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      shadow_scale <= 4'd0;
    end else if (write_scale) begin
      shadow_scale <= request_data[3:0];
    end
  end

  // The offset, pending and active sets change a few times a frame, so
  // each is clocked through a gate of its own.
  for (genvar lane = 0; lane < K; lane++) begin : g_shadow_offset
    logic offset_clk;

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (write_offset[lane]),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_regs_n) begin
      if (!rst_regs_n) begin
        shadow_start[lane] <= START_RESET;
        shadow_end[lane]   <= END_RESET;
      end else begin
        shadow_start[lane] <= data_start;
        shadow_end[lane]   <= data_end;
      end
    end
  end

  logic pending_clk;
  logic cfg_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_write),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      pending_threshold <= 12'hFFF;
      pending_scale     <= 4'd0;
      pending_start     <= {K{START_RESET}};
      pending_end       <= {K{END_RESET}};
    end else begin
      pending_threshold <= shadow_threshold;
      pending_scale     <= shadow_scale;
      pending_start     <= shadow_start;
      pending_end       <= shadow_end;
    end
  end

  // A commit in the cycle of a frame start stays armed for the next one.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      commit_armed <= 1'b0;
    end else if (commit_write) begin
      commit_armed <= 1'b1;
    end else if (frame_start) begin
      commit_armed <= 1'b0;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (frame_start & commit_armed),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      cfg_threshold <= 12'hFFF;
      cfg_scale     <= 4'd0;
      cfg_start     <= {K{START_RESET}};
      cfg_end       <= {K{END_RESET}};
    end else begin
      cfg_threshold <= pending_threshold;
      cfg_scale     <= pending_scale;
      cfg_start     <= pending_start;
      cfg_end       <= pending_end;
    end
  end

  // ---------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------
  logic [15:0] frame_count;
  logic [31:0] record_count;
  logic [15:0] drop_count;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      frame_count <= '0;
    end else if (frame_start) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      record_count <= '0;
    end else if (rec_sent) begin
      record_count <= record_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      drop_count <= '0;
    end else if (region_drop) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CONTROL:          read_value = {29'd0, commit_armed, soft_reset_active, enable};
      ADDR_STATUS:           read_value = {28'd0, status};
      ADDR_IRQ_MASK:         read_value = {28'd0, irq_mask};
      ADDR_THRESHOLD:        read_value = {20'd0, shadow_threshold};
      ADDR_SCALE:            read_value = {28'd0, shadow_scale};
      ADDR_ACTIVE_THRESHOLD: read_value = {20'd0, cfg_threshold};
      ADDR_ACTIVE_SCALE:     read_value = {28'd0, cfg_scale};
      ADDR_FRAME_COUNT:      read_value = {16'd0, frame_count};
      ADDR_RECORD_COUNT:     read_value = record_count;
      ADDR_DROP_COUNT:       read_value = {16'd0, drop_count};
      ADDR_OVERFLOW_COUNT:   read_value = {16'd0, overflow_count};
      default:               read_value = '0;
    endcase
    for (int lane = 0; lane < K; lane++) begin
      if (request_address == ADDR_OFFSET + 7'(lane)) begin
        read_value = {19'd0, shadow_end[lane], 3'd0, shadow_start[lane]};
      end
      if (request_address == ADDR_ACTIVE_OFFSET + 7'(lane)) begin
        read_value = {19'd0, cfg_end[lane], 3'd0, cfg_start[lane]};
      end
    end
  end

  // Read response
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      response_data <= '0;
    end else if (read_capture) begin
      response_data <= read_value;
    end
  end

  // The toggle answers only once the held data are in place. It follows
  // the request while settling after reset, so the SPI side never takes a
  // stale toggle as the answer to its next read.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      response_toggle <= 1'b0;
    end else if (~settle[2] | write_take | read_capture) begin
      response_toggle <= request_sync;
    end
  end

endmodule
