// ---------------------------------------------------------------
// column_station.sv  Column register and decode ahead of the labeler
// ---------------------------------------------------------------
module column_station import minivet_pkg::*; import region_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,

  // Column of the scan row from the peak window
  input  logic                in_valid,
  input  logic                in_end,
  input  logic [COLUMN_W-1:0] in_column,
  input  logic [1:0]          in_row_tag,
  input  logic                in_sol,
  input  logic                in_eol,
  input  logic [RESP_W-1:0]   in_resp,
  input  logic                in_cand,
  input  logic                in_fg_next,
  input  logic [LABEL_W-1:0]  in_label,
  input  logic [LABEL_W-1:0]  in_label_next,
  input  logic [LABEL_W-1:0]  in_label_stored,
  input  logic                in_cand_up,
  input  logic                in_cand_up_next,
  input  logic                in_provisional,
  input  logic                in_provisional_above,
  input  logic [22:0]         in_moment_x,
  input  logic [22:0]         in_moment_y,
  input  logic [RESP_W-1:0]   in_wb_resp,
  input  logic                in_wb_upgt,
  output logic                ready,

  // Last two links of the labeler
  input  logic                link_valid,
  input  logic [LABEL_W-1:0]  link_label,
  input  logic [LABEL_W-1:0]  link_root,
  input  logic                prior_link_valid,
  input  logic [LABEL_W-1:0]  prior_link_label,
  input  logic [LABEL_W-1:0]  prior_link_root,

  // Decoded column to the labeler
  input  logic                hold,
  output logic                col_valid,
  output logic                col_end,
  output logic [COLUMN_W-1:0] col_column,
  output logic [COLUMN_W-1:0] col_column_left,
  output logic [1:0]          col_row_tag,
  output logic                col_eol,
  output logic                col_fg,
  output logic                col_run_start,
  output logic                col_run_end,
  output logic [LABEL_W-1:0]  col_label,
  output logic [LABEL_W-1:0]  col_label_next,
  output logic [LABEL_W-1:0]  col_up_left,
  output logic [LABEL_W-1:0]  col_up_left_stored,
  output logic                col_touch_left,
  output logic [LABEL_W-1:0]  col_touch_left_label,
  output logic                col_touch_right,
  output logic                col_above_start,
  output logic                col_need_close,
  output logic                col_cache_needed,
  output logic signed [11:0]  col_peak_step,
  output logic signed [11:0]  col_scan_step,
  output region_sums_t        col_run_total,
  output logic                col_cand,
  output logic                col_provisional,
  output logic [RESP_W-1:0]   col_wb_resp,
  output logic                col_wb_upgt
);

  // ---------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------
  // Two entries of decoded columns. Writes depend on registers alone, so
  // the labeler's hold reaches only the read pointer and the count.
  typedef struct packed {
    logic                end_mark;
    logic [COLUMN_W-1:0] column;
    logic [COLUMN_W-1:0] column_left;
    logic [1:0]          row_tag;
    logic                eol;
    logic                fg;
    logic                run_start;
    logic                run_end;
    logic [LABEL_W-1:0]  label;
    logic [LABEL_W-1:0]  label_next;
    logic [LABEL_W-1:0]  label_stored;
    logic [LABEL_W-1:0]  up_left;
    logic [LABEL_W-1:0]  up_left_stored;
    logic                touch_left;
    logic [LABEL_W-1:0]  touch_left_label;
    logic                touch_right;
    logic                above_start;
    logic                need_close;
    logic                cache_needed;
    logic signed [11:0]  peak_step;
    logic signed [11:0]  scan_step;
    region_sums_t        run_total;
    logic                cand;
    logic                cand_up;
    logic                provisional;
    logic                provisional_above;
    logic [RESP_W-1:0]   wb_resp;
    logic                wb_upgt;
  } entry_t;

  entry_t     entries [2];
  entry_t     last;
  entry_t     written;
  entry_t     head;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic       take;
  logic       consume;

  assign ready   = (count != 2'd2);
  assign take    = ready & in_valid;
  assign consume = col_valid & ~hold;
  assign last    = entries[~write_pointer];
  assign head    = entries[read_pointer];

  // ---------------------------------------------------------------
  // Column decode
  // ---------------------------------------------------------------
  // The entry written last is the left neighbour of the incoming column,
  // and holds the run sums up to it.
  logic               fg;
  logic               fg_left;
  logic [LABEL_W-1:0] up_left;
  logic [LABEL_W-1:0] up_left_stored;
  logic               cand_left;
  logic               cand_up_left;
  logic               provisional_left;
  logic               provisional_above_left;
  logic               run_start;
  logic               run_end;
  logic               above_start;
  logic               need_close;

  // Labels of the label row pass through the last link once more on the
  // way in and while they wait, so that a link made after the peak
  // detection's column register reaches the waiting columns too.
  function automatic logic [LABEL_W-1:0] through_link(input logic [LABEL_W-1:0] label);
    if (link_valid && label == link_label) begin
      return link_root;
    end else if (prior_link_valid && label == prior_link_label) begin
      return prior_link_root;
    end
    return label;
  endfunction

  logic [LABEL_W-1:0] label_now;
  logic [LABEL_W-1:0] label_next_now;

  assign label_now              = through_link(in_label);
  assign label_next_now         = through_link(in_label_next);
  assign fg                     = (in_resp != '0);
  assign fg_left                = in_sol ? 1'b0 : last.fg;
  assign up_left                = in_sol ? '0 : through_link(last.label);
  assign up_left_stored         = in_sol ? '0 : last.label_stored;
  assign cand_left              = in_sol ? 1'b0 : last.cand;
  assign cand_up_left           = in_sol ? 1'b0 : last.cand_up;
  assign provisional_left       = in_sol ? 1'b0 : last.provisional;
  assign provisional_above_left = in_sol ? 1'b0 : last.provisional_above;
  assign run_start              = fg & ~fg_left;
  assign run_end                = fg & ~in_fg_next;
  assign above_start            = (label_next_now != '0) & (label_now == '0);
  assign need_close             = (up_left != '0) & (up_left != LABEL_DROPPED) & (label_now == '0);

  // Peak sum of the label row: one per candidate run, less the
  // candidate runs of the row above it that it touches. The scan of the
  // label row added its provisional term, so the difference is added now.
  function automatic logic signed [11:0] euler_step(logic here, logic here_left, logic above,
                                                    logic above_left, logic above_next);
    logic signed [11:0] step;
    step = '0;
    if (here) begin
      if (!here_left) begin
        step = 12'sd1;
        if (above_left) begin
          step = step - 12'sd1;
        end
        if (above && !above_left) begin
          step = step - 12'sd1;
        end
      end
      if (above_next && !above) begin
        step = step - 12'sd1;
      end
    end
    return step;
  endfunction

  logic signed [11:0] peak_step;

  assign peak_step = euler_step(in_cand, cand_left, in_cand_up, cand_up_left, in_cand_up_next)
                   - euler_step(in_provisional_above, provisional_above_left, in_cand_up,
                                cand_up_left, in_cand_up_next);

  // Provisional term of the scan row, as if the row below were zero. The
  // candidates of the label row are not known one column ahead, so a run
  // of them that starts right of a provisional run is counted one column
  // late, which can fall just after the scan run's end.
  logic signed [11:0] scan_step;

  always_comb begin
    scan_step = '0;
    if (in_provisional && !provisional_left) begin
      scan_step = 12'sd1;
      if (cand_left || in_cand) begin
        scan_step = scan_step - 12'sd1;
      end
    end
    if (provisional_left && in_cand && !cand_left) begin
      scan_step = scan_step - 12'sd1;
    end
  end

  // Run sums up to and with this column
  region_sums_t run_total;

  always_comb begin
    run_total.flux     = 23'(in_resp);
    run_total.moment_x = 33'(in_moment_x);
    run_total.moment_y = 35'(in_moment_y);
    run_total.count    = 11'd1;
    run_total.peaks    = scan_step;
    run_total.overflow = 1'b0;
    if (!run_start) begin
      run_total.flux     = last.run_total.flux + 23'(in_resp);
      run_total.moment_x = last.run_total.moment_x + 33'(in_moment_x);
      run_total.moment_y = last.run_total.moment_y + 35'(in_moment_y);
      run_total.count    = last.run_total.count + 11'd1;
      run_total.peaks    = last.run_total.peaks + scan_step;
    end
  end

  // ---------------------------------------------------------------
  // Entry write and read
  // ---------------------------------------------------------------
  always_comb begin
    written.end_mark          = in_end;
    written.column            = in_column;
    written.column_left       = in_column - 1'b1;
    written.row_tag           = in_row_tag;
    written.eol               = in_eol;
    written.fg                = fg;
    written.run_start         = run_start;
    written.run_end           = run_end;
    written.label             = label_now;
    written.label_next        = label_next_now;
    written.label_stored      = in_label_stored;
    written.up_left           = up_left;
    written.up_left_stored    = up_left_stored;
    written.touch_left        = run_start & ((up_left != '0) | (label_now != '0));
    written.touch_left_label  = (label_now != '0) ? label_now : up_left;
    written.touch_right       = fg & above_start;
    written.above_start       = above_start;
    written.need_close        = need_close;
    written.cache_needed      = run_start | (fg & above_start) | run_end | in_end | need_close;
    written.peak_step         = peak_step;
    written.scan_step         = scan_step;
    written.run_total         = run_total;
    written.cand              = in_cand;
    written.cand_up           = in_cand_up;
    written.provisional       = in_provisional;
    written.provisional_above = in_provisional_above;
    written.wb_resp           = in_wb_resp;
    written.wb_upgt           = in_wb_upgt;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries[0]    <= '0;
      entries[1]    <= '0;
      write_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        entries[e].label            <= through_link(entries[e].label);
        entries[e].label_next       <= through_link(entries[e].label_next);
        entries[e].up_left          <= through_link(entries[e].up_left);
        entries[e].touch_left_label <= through_link(entries[e].touch_left_label);
      end
      if (take) begin
        entries[write_pointer] <= written;
        write_pointer          <= ~write_pointer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      count        <= '0;
    end else begin
      if (consume) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + take - consume;
    end
  end

  assign col_valid            = (count != '0);
  assign col_end              = head.end_mark;
  assign col_column           = head.column;
  assign col_column_left      = head.column_left;
  assign col_row_tag          = head.row_tag;
  assign col_eol              = head.eol;
  assign col_fg               = head.fg;
  assign col_run_start        = head.run_start;
  assign col_run_end          = head.run_end;
  assign col_label            = head.label;
  assign col_label_next       = head.label_next;
  assign col_up_left          = head.up_left;
  assign col_up_left_stored   = head.up_left_stored;
  assign col_touch_left       = head.touch_left;
  assign col_touch_left_label = head.touch_left_label;
  assign col_touch_right      = head.touch_right;
  assign col_above_start      = head.above_start;
  assign col_need_close       = head.need_close;
  assign col_cache_needed     = head.cache_needed;
  assign col_peak_step        = head.peak_step;
  assign col_scan_step        = head.scan_step;
  assign col_run_total        = head.run_total;
  assign col_cand             = head.cand;
  assign col_provisional      = head.provisional;
  assign col_wb_resp          = head.wb_resp;
  assign col_wb_upgt          = head.wb_upgt;

endmodule
