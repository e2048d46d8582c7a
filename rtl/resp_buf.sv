// ---------------------------------------------------------------
// resp_buf.sv  Response buffer, row sequencing and response memories
// ---------------------------------------------------------------
module resp_buf import minivet_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  // Response stream
  input  logic                resp_valid,
  input  logic                resp_fg,
  input  logic                resp_sol,
  input  logic                resp_eol,
  input  logic                resp_eof,
  input  logic [RESP_W-1:0]   resp_data,
  output logic                resp_ready,

  // Pipeline stall
  input  logic                advance,

  // Column item with the row above from memory
  output logic                item_valid,
  output logic [1:0]          item_kind,
  output logic [COLUMN_W-1:0] item_column,
  output logic [ROW_W-1:0]    item_row,
  output logic                item_sol,
  output logic [RESP_W-1:0]   item_resp,
  output logic [RESP_W-1:0]   item_above_resp,
  output logic                item_above_upgt,
  output logic [LABEL_W-1:0]  item_above_label,
  output logic                item_above_cand,
  output logic                item_above_provisional,

  // Write-back from the labeler
  input  logic                wb_valid,
  input  logic [COLUMN_W-1:0] wb_column,
  input  logic [22:0]         wb_word
);

  localparam logic [1:0] KIND_COLUMN = 2'd0;
  localparam logic [1:0] KIND_FLUSH  = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  localparam int BUFFER_DEPTH = 24;
  localparam int IN_FLIGHT    = 12;
  localparam int READY_LIMIT  = BUFFER_DEPTH - IN_FLIGHT - 2;

  // ---------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------
  logic        fifo_push;
  logic [14:0] fifo_push_data;
  logic        fifo_pop;
  logic [14:0] fifo_pop_data;
  logic        fifo_empty;
  logic [$clog2(BUFFER_DEPTH):0] fifo_count;

  assign fifo_push      = resp_valid | resp_eof;
  assign fifo_push_data = {resp_eof, resp_sol, resp_eol, resp_fg ? resp_data : {RESP_W{1'b0}}};

  sync_fifo #(.WIDTH(15), .DEPTH(BUFFER_DEPTH), .GATED(1'b1)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (fifo_push_data),
    .pop       (fifo_pop),
    .pop_data  (fifo_pop_data),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  // Twelve responses can still arrive after resp_ready falls, and the
  // ready register adds one more. Eleven entries left standing cover the
  // front end's turnaround, so a hold leaves no gap in the stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_ready <= 1'b0;
    end else begin
      resp_ready <= (fifo_count <= ($bits(fifo_count))'(READY_LIMIT));
    end
  end

  // ---------------------------------------------------------------
  // Row sequencer
  // ---------------------------------------------------------------
  typedef enum logic [1:0] {
    SEQ_STREAM,
    SEQ_FLUSH,
    SEQ_END
  } seq_state_t;

  seq_state_t          seq_state;
  logic [COLUMN_W-1:0] last_column;
  logic [COLUMN_W-1:0] column_count;
  logic [ROW_W-1:0]    input_row;
  logic                first_row;

  logic                fifo_eof;
  logic                fifo_sol;
  logic                fifo_eol;
  logic [RESP_W-1:0]   fifo_resp;

  assign fifo_eof  = fifo_pop_data[14];
  assign fifo_sol  = fifo_pop_data[13];
  assign fifo_eol  = fifo_pop_data[12];
  assign fifo_resp = fifo_pop_data[11:0];

  logic                p0_valid;
  logic [1:0]          p0_kind;
  logic [COLUMN_W-1:0] p0_column;
  logic                p0_sol;
  logic [RESP_W-1:0]   p0_resp;
  logic [COLUMN_W-1:0] stream_column;

  assign stream_column = fifo_sol ? {COLUMN_W{1'b0}} : column_count;
  assign fifo_pop      = advance & (seq_state == SEQ_STREAM) & ~fifo_empty;

  always_comb begin
    p0_valid      = 1'b0;
    p0_kind       = KIND_COLUMN;
    p0_column     = column_count;
    p0_sol        = 1'b0;
    p0_resp       = '0;
    case (seq_state)
      SEQ_STREAM: begin
        p0_valid  = ~fifo_empty & ~fifo_eof;
        p0_column = stream_column;
        p0_sol    = fifo_sol;
        p0_resp   = fifo_resp;
      end
      SEQ_FLUSH: begin
        p0_valid  = 1'b1;
        p0_kind   = KIND_FLUSH;
        p0_column = last_column + 1'b1;
      end
      SEQ_END: begin
        p0_valid = 1'b1;
        p0_kind  = KIND_END;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state    <= SEQ_STREAM;
      last_column  <= '0;
      column_count <= '0;
      input_row    <= ROW_W'(KH);
      first_row    <= 1'b1;
    end else if (advance) begin
      case (seq_state)
        SEQ_STREAM: begin
          if (fifo_pop & fifo_eof) begin
            seq_state    <= SEQ_END;
            column_count <= '0;
          end else if (fifo_pop) begin
            column_count <= stream_column + 1'b1;
            if (fifo_eol) begin
              last_column <= stream_column;
              seq_state   <= SEQ_FLUSH;
            end
          end
        end
        SEQ_FLUSH: begin
          seq_state <= SEQ_STREAM;
          input_row <= input_row + 1'b1;
          first_row <= 1'b0;
        end
        SEQ_END: begin
          seq_state <= SEQ_STREAM;
          input_row <= ROW_W'(KH);
          first_row <= 1'b1;
        end
        default: begin
          seq_state <= SEQ_STREAM;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Memory read, two stages to the read registers
  // ---------------------------------------------------------------
  logic                p1_valid;
  logic [1:0]          p1_kind;
  logic [COLUMN_W-1:0] p1_column;
  logic [ROW_W-1:0]    p1_row;
  logic                p1_sol;
  logic [RESP_W-1:0]   p1_resp;
  logic                p1_mask;

  logic                p2_mask;

  logic                read_enable;
  logic                read_even;
  logic                read_odd;

  // The read does not wait for the advance, so the macro enables come
  // from registers. A stalled read is repeated, and the word of the item
  // ahead sits in the other macro or in its read register.
  assign read_enable = p0_valid & (p0_kind == KIND_COLUMN);
  assign read_even   = read_enable & ~p0_column[0];
  assign read_odd    = read_enable & p0_column[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid   <= 1'b0;
      item_valid <= 1'b0;
    end else if (advance) begin
      p1_valid   <= p0_valid;
      item_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_kind   <= p0_kind;
      p1_column <= p0_column;
      p1_row    <= input_row;
      p1_sol    <= p0_sol;
      p1_resp   <= p0_resp;
      p1_mask   <= first_row | (p0_kind != KIND_COLUMN);

      item_kind   <= p1_kind;
      item_column <= p1_column;
      item_row    <= p1_row;
      item_sol    <= p1_sol;
      item_resp   <= p1_resp;
      p2_mask     <= p1_mask | p1_column[0];
    end
  end

  // ---------------------------------------------------------------
  // Response memories, even and odd columns
  // ---------------------------------------------------------------
  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [22:0] even_q;
  logic [22:0] odd_q;
  logic        odd_mask;
  logic        write_even;
  logic        write_odd;

  assign write_even = wb_valid & ~wb_column[0];
  assign write_odd  = wb_valid & wb_column[0];

  sram_2p_1024x32 u_resp_even (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_even),
    .wr_addr   (wb_column[10:1]),
    .wr_data   ({9'd0, wb_word}),
    .rd_en     (read_even),
    .rd_addr   (p0_column[10:1]),
    .rd_data   (even_data)
  );

  sram_2p_1024x32 u_resp_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_odd),
    .wr_addr   (wb_column[10:1]),
    .wr_data   ({9'd0, wb_word}),
    .rd_en     (read_odd),
    .rd_addr   (p0_column[10:1]),
    .rd_data   (odd_data)
  );

  // Read registers at the macro pins
  logic [22:0] above_word;

  always_ff @(posedge clk) begin
    if (advance) begin
      even_q   <= even_data[22:0];
      odd_q    <= odd_data[22:0];
      odd_mask <= p1_mask | ~p1_column[0];
    end
  end

  always_comb begin
    above_word = '0;
    if (!p2_mask) begin
      above_word = even_q;
    end else if (!odd_mask) begin
      above_word = odd_q;
    end
  end

  assign item_above_resp        = above_word[11:0];
  assign item_above_upgt        = above_word[12];
  assign item_above_label       = above_word[20:13];
  assign item_above_cand        = above_word[21];
  assign item_above_provisional = above_word[22];

endmodule
