// ---------------------------------------------------------------
// line_ctrl.sv  Kernel step sequencer at the pixel FIFO output
// ---------------------------------------------------------------
module line_ctrl import minivet_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       pix_valid,
  input  logic                       pix_eol,
  input  logic                       pix_sof,
  input  logic                       pix_eof,
  output logic                       pix_ready,
  input  logic                       resp_ready,
  input  logic                       cfg_enable,
  input  logic [K-1:0][OFFSET_W-1:0] cfg_start,
  input  logic [K-1:0][OFFSET_W-1:0] cfg_end,
  output logic                       frame_start,
  output logic [3:0]                 live_row,
  output logic                       cmd_step,
  output logic                       cmd_pixel,
  output logic                       cmd_row_start,
  output logic                       cmd_capture,
  output logic                       cmd_half,
  output logic                       cmd_first,
  output logic [4:0]                 cmd_fill,
  output logic                       cmd_frame_begin,
  output logic                       cmd_line_end,
  output logic                       cmd_frame_end,
  output logic                       cmd_emit,
  output logic                       cmd_searched,
  output logic                       cmd_resp_sol,
  output logic                       cmd_resp_eol
);

  localparam int STEP_W = 12;

  typedef enum logic [2:0] {
    IDLE,
    DISCARD,
    SETUP,
    READ,
    CAPTURE,
    PRE,
    LINE,
    POST
  } state_t;

  state_t              state;
  logic [1:0]          setup_count;
  logic [3:0]          drain_count;
  logic [STEP_W-1:0]   column;
  logic [STEP_W-1:0]   line_width;
  logic [STEP_W-1:0]   width_end;
  logic [STEP_W-1:0]   width_last;
  logic                width_known;
  logic [ROW_W:0]      row;
  logic [4:0]          read_ahead;
  logic                lanes_on;

  // ---------------------------------------------------------------
  // Lowest lane that is on
  // ---------------------------------------------------------------
  logic [K-1:0]        lane_on;
  logic [3:0]          lowest;
  logic [OFFSET_W-1:0] lowest_end;

  always_comb begin
    lowest     = '0;
    lowest_end = '0;
    for (int j = 0; j < K; j++) begin
      lane_on[j] = (cfg_start[j] <= cfg_end[j]);
      if (lane_on[j]) begin
        lowest     = 4'(j);
        lowest_end = cfg_end[j];
      end
    end
  end

  // ---------------------------------------------------------------
  // Token handling
  // ---------------------------------------------------------------
  logic              token;
  logic              in_row;
  logic              take_pixel;
  logic              take_eol;
  logic              take_eof;
  logic              take_sof;
  logic              take_drop;
  logic              pre_step;
  logic              post_step;
  logic              post_done;
  logic              row_active;
  logic              skip_post;
  logic [STEP_W-1:0] line_end_width;

  assign token      = pix_valid | pix_eol | pix_sof | pix_eof;
  assign in_row     = (state == PRE) | (state == LINE);
  assign take_pixel = (state == LINE) & resp_ready & pix_valid;
  assign take_eol   = (state == LINE) & resp_ready & pix_eol;
  assign take_eof   = in_row & resp_ready & pix_eof;
  assign take_sof   = (state == IDLE) & resp_ready & pix_sof & (drain_count == '0);
  assign take_drop  = (((state == IDLE) & ~pix_sof) | (state == DISCARD)) & resp_ready & token;
  assign pix_ready  = take_pixel | take_eol | take_eof | take_sof | take_drop;

  assign post_done = (column >= width_end);
  assign post_step = (state == POST) & resp_ready & (column <= width_end);

  // Prefill steps from column 8 on emit responses, so they wait for a pixel
  // to show that the row exists.
  assign pre_step  = (state == PRE) & resp_ready & ((column < STEP_W'(8)) | pix_valid);

  assign row_active = lanes_on & (row >= (ROW_W+1)'(live_row));

  // With a read-ahead above 8 the last pixel steps already pass the row
  // end, so the line end goes straight to the next row.
  assign line_end_width = width_known ? width_end : line_width + STEP_W'(7);
  assign skip_post      = (column > line_end_width);

  // ---------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------
  assign cmd_step        = pre_step | take_pixel | post_step;
  assign cmd_pixel       = take_pixel;
  assign cmd_row_start   = (state == READ) & resp_ready;
  assign cmd_capture     = (state == CAPTURE) & resp_ready;
  assign cmd_half        = column[0];
  assign cmd_first       = (column == '0);
  assign cmd_fill        = (column > STEP_W'(REACH + 1)) ? 5'(REACH + 1) : column[4:0];
  assign cmd_frame_begin = (state == SETUP) & (setup_count == 2'd2);
  assign cmd_line_end    = take_eol;
  assign cmd_frame_end   = take_eof;
  assign cmd_emit        = cmd_step & row_active & (column >= STEP_W'(8)) & (column <= width_end);
  assign cmd_searched    = (column >= STEP_W'(16)) & (column <= width_last);
  assign cmd_resp_sol    = (column == STEP_W'(8));
  assign cmd_resp_eol    = (column == width_end);

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state       <= IDLE;
      setup_count <= '0;
      drain_count <= '0;
      column      <= '0;
      line_width  <= '0;
      width_end   <= '0;
      width_last  <= '0;
      width_known <= 1'b0;
      row         <= '0;
      live_row    <= '0;
      read_ahead  <= '0;
      lanes_on    <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= take_sof & cfg_enable;
      if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end

      case (state)
        IDLE: begin
          if (take_sof) begin
            setup_count <= '0;
            state       <= cfg_enable ? SETUP : DISCARD;
          end
        end

        DISCARD: begin
          if (resp_ready & pix_eof) begin
            state <= IDLE;
          end
        end

        // The active set is copied in the cycle after frame_start, so it
        // is read two cycles later.
        SETUP: begin
          setup_count <= setup_count + 1'b1;
          if (setup_count == 2'd2) begin
            live_row    <= lowest;
            read_ahead  <= 5'(REACH) - lowest_end;
            // Lane 0 alone forms nothing, because the frame width is not yet
            // known while its live row, the first line, arrives.
            lanes_on    <= |lane_on & (lowest != '0);
            row         <= '0;
            width_known <= 1'b0;
            width_end   <= STEP_W'(2048 + 7);
            width_last  <= STEP_W'(2048 - 1);
            state       <= READ;
          end
        end

        READ: begin
          if (resp_ready) begin
            column     <= '0;
            line_width <= '0;
            state      <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (resp_ready) begin
            state <= (read_ahead == '0) ? LINE : PRE;
          end
        end

        PRE: begin
          if (pre_step) begin
            column <= column + 1'b1;
            if (column == STEP_W'(read_ahead - 1'b1)) begin
              state <= LINE;
            end
          end
          if (take_eof) begin
            drain_count <= '1;
            state       <= IDLE;
          end
        end

        LINE: begin
          if (take_pixel) begin
            column     <= column + 1'b1;
            line_width <= line_width + 1'b1;
          end
          if (take_eol) begin
            state <= skip_post ? READ : POST;
            if (skip_post) begin
              row <= row + 1'b1;
            end
            if (!width_known) begin
              width_known <= 1'b1;
              width_end   <= line_width + STEP_W'(7);
              width_last  <= line_width - 1'b1;
            end
          end
          if (take_eof) begin
            drain_count <= '1;
            state       <= IDLE;
          end
        end

        POST: begin
          if (post_step) begin
            column <= column + 1'b1;
          end
          if (post_done & (resp_ready | (column != width_end))) begin
            row   <= row + 1'b1;
            state <= READ;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
