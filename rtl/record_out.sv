// ---------------------------------------------------------------
// record_out.sv  Closed-label queue, centroids and record serializer
// ---------------------------------------------------------------
module record_out import minivet_pkg::*; import region_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rec_div_clk,
  input  logic               rst_rec_n,
  input  logic               soft_reset_active,

  // Closed labels and frame ends from the labeler
  input  logic               close_push,
  input  logic               close_frame_end,
  input  logic [LABEL_W-1:0] close_label,
  output logic               close_full,

  // Region table record port
  output logic               table_req,
  output logic [LABEL_W-1:0] table_addr,
  input  logic               table_grant,
  input  logic               table_rvalid,
  input  region_result_t     table_rdata,

  // Label release after the entry read
  output logic               free_valid,
  output logic [LABEL_W-1:0] free_label,

  // Record port, rec_div domain
  output logic               rec_valid_q,
  output logic [7:0]         rec_data_q,

  // Events for the registers
  output logic               rec_sent,
  output logic               frame_done,
  output logic               rec_busy
);

  // ---------------------------------------------------------------
  // Closed-label queue
  // ---------------------------------------------------------------
  logic               queue_pop;
  logic [8:0]         queue_head;
  logic               queue_empty;
  logic [4:0]         queue_count;
  logic               head_frame_end;
  logic [LABEL_W-1:0] head_label;

  sync_fifo #(.WIDTH(9), .DEPTH(16)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (close_push),
    .push_data ({close_frame_end, close_label}),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign close_full     = (queue_count == 5'd16);
  assign head_frame_end = queue_head[8];
  assign head_label     = queue_head[7:0];

  // ---------------------------------------------------------------
  // Entry read and centroid division
  // ---------------------------------------------------------------
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_READ,
    BUILD_WAIT,
    BUILD_DIVIDE,
    BUILD_HANDOFF
  } build_state_t;

  build_state_t       build_state;
  logic [21:0]        flux;
  logic [9:0]         count;
  logic               blend;
  logic               overflow;
  logic [32:0]        moment_x;
  logic [32:0]        moment_y;
  logic               divide_start;
  logic               x_done;
  logic               y_done;
  logic               x_ready;
  logic               y_ready;
  logic [14:0]        centroid_x;
  logic [14:0]        centroid_y;

  logic [63:0]        record_hold;
  logic               hold_toggle;
  logic               taken_toggle;
  logic               sent_toggle;
  logic               sent_seen;
  logic               handoff_free;
  logic               sending_record;
  logic               port_idle;

  // A record can be sending while the next one waits in record_hold,
  // so the port is idle only when both toggles have caught up.
  assign handoff_free   = (hold_toggle == taken_toggle);
  assign sending_record = (taken_toggle != sent_toggle);
  assign port_idle      = handoff_free & ~sending_record;
  assign table_req      = (build_state == BUILD_READ);
  assign table_addr     = head_label;

  always_comb begin
    queue_pop = 1'b0;
    if (build_state == BUILD_IDLE && !queue_empty && head_frame_end) begin
      queue_pop = port_idle;
    end
    if (build_state == BUILD_READ) begin
      queue_pop = table_grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_state  <= BUILD_IDLE;
      flux         <= '0;
      count        <= '0;
      blend        <= 1'b0;
      overflow     <= 1'b0;
      moment_x     <= '0;
      moment_y     <= '0;
      divide_start <= 1'b0;
      x_ready      <= 1'b0;
      y_ready      <= 1'b0;
      free_valid   <= 1'b0;
      free_label   <= '0;
      frame_done   <= 1'b0;
      record_hold  <= '0;
      hold_toggle  <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      free_valid   <= 1'b0;
      frame_done   <= 1'b0;
      case (build_state)
        BUILD_IDLE: begin
          if (!queue_empty) begin
            if (head_frame_end) begin
              frame_done <= port_idle;
            end else begin
              build_state <= BUILD_READ;
            end
          end
        end
        BUILD_READ: begin
          if (table_grant) begin
            free_label  <= head_label;
            build_state <= BUILD_WAIT;
          end
        end
        BUILD_WAIT: begin
          if (table_rvalid) begin
            flux         <= table_rdata.flux;
            count        <= table_rdata.count;
            blend        <= (table_rdata.peaks > 7'sd1);
            overflow     <= table_rdata.overflow | (table_rdata.peaks >= 7'sd31);
            moment_x     <= table_rdata.moment_x;
            moment_y     <= table_rdata.moment_y;
            divide_start <= 1'b1;
            x_ready      <= 1'b0;
            y_ready      <= 1'b0;
            free_valid   <= 1'b1;
            build_state  <= BUILD_DIVIDE;
          end
        end
        BUILD_DIVIDE: begin
          if (x_done) begin
            x_ready <= 1'b1;
          end
          if (y_done) begin
            y_ready <= 1'b1;
          end
          if ((x_ready || x_done) && (y_ready || y_done)) begin
            build_state <= BUILD_HANDOFF;
          end
        end
        BUILD_HANDOFF: begin
          if (handoff_free) begin
            record_hold <= {flux, count, blend, overflow, centroid_x, centroid_y};
            hold_toggle <= ~hold_toggle;
            build_state <= BUILD_IDLE;
          end
        end
        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

  centroid_div u_divide_x (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .moment   (moment_x),
    .flux     (flux),
    .done     (x_done),
    .centroid (centroid_x)
  );

  centroid_div u_divide_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .moment   (moment_y),
    .flux     (flux),
    .done     (y_done),
    .centroid (centroid_y)
  );

  // ---------------------------------------------------------------
  // Serializer, rec_div domain
  // ---------------------------------------------------------------
  // rec_div edges are clk edges, so the record and its toggle are
  // held in clk registers until the serializer has taken them. That
  // is safe whichever clk edge the divided clock starts on.
  logic [55:0] shift;
  logic [2:0]  bytes_left;
  logic        sending;

  always_ff @(posedge rec_div_clk or negedge rst_rec_n) begin
    if (!rst_rec_n) begin
      taken_toggle <= 1'b0;
      sent_toggle  <= 1'b0;
      shift        <= '0;
      bytes_left   <= '0;
      sending      <= 1'b0;
      rec_valid_q  <= 1'b0;
      rec_data_q   <= '0;
    end else if (sending) begin
      if (bytes_left != '0) begin
        rec_data_q <= shift[55:48];
        shift      <= {shift[47:0], 8'h00};
        bytes_left <= bytes_left - 1'b1;
      end else begin
        rec_valid_q <= 1'b0;
        rec_data_q  <= '0;
        sending     <= 1'b0;
        sent_toggle <= ~sent_toggle;
      end
    end else if (!handoff_free && !soft_reset_active) begin
      taken_toggle <= hold_toggle;
      rec_valid_q  <= 1'b1;
      rec_data_q   <= record_hold[63:56];
      shift        <= record_hold[55:0];
      bytes_left   <= 3'd7;
      sending      <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen <= 1'b0;
      rec_sent  <= 1'b0;
    end else begin
      sent_seen <= sent_toggle;
      rec_sent  <= (sent_seen != sent_toggle);
    end
  end

  // No record starts while a soft reset waits, so the queued ones are
  // dropped. The reset waits for the record that is leaving and for its
  // sent event, which the core reset would otherwise clear before the
  // registers count it.
  assign rec_busy = sending_record | (sent_seen != sent_toggle) | rec_sent;

endmodule
