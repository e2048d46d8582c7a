// ---------------------------------------------------------------
// nms.sv  3x3 peak window and labeler column registers
// ---------------------------------------------------------------
module nms import minivet_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,

  // Column item: row y response, row y-1 and y-2 from memory
  input  logic                item_valid,
  input  logic [1:0]          item_kind,
  input  logic [COLUMN_W-1:0] item_column,
  input  logic [ROW_W-1:0]    item_row,
  input  logic                item_sol,
  input  logic [RESP_W-1:0]   item_resp,
  input  logic [RESP_W-1:0]   item_above_resp,
  input  logic                item_above_upgt,
  input  logic [LABEL_W-1:0]  item_above_label,
  input  logic                item_above_cand,
  input  logic                item_above_provisional,

  // Column of row y for the labeler, with peaks of row y-1
  output logic                col_valid,
  output logic                col_end,
  output logic [COLUMN_W-1:0] col_column,
  output logic [1:0]          col_row_tag,
  output logic                col_sol,
  output logic                col_eol,
  output logic [RESP_W-1:0]   col_resp,
  output logic                col_cand,
  output logic                col_fg_next,
  output logic [LABEL_W-1:0]  col_label,
  output logic [LABEL_W-1:0]  col_label_next,
  output logic [LABEL_W-1:0]  col_label_stored,
  output logic                col_cand_up,
  output logic                col_cand_up_next,
  output logic                col_provisional,
  output logic                col_provisional_above,
  output logic [22:0]         col_moment_x,
  output logic [22:0]         col_moment_y,
  output logic [RESP_W-1:0]   col_wb_resp,
  output logic                col_wb_upgt,

  // Label-row run starting at the item, three columns ahead of the column
  output logic                ahead_start,
  output logic [LABEL_W-1:0]  ahead_label,

  // Last two links of the labeler
  input  logic                link_valid,
  input  logic [LABEL_W-1:0]  link_label,
  input  logic [LABEL_W-1:0]  link_root,
  input  logic                prior_link_valid,
  input  logic [LABEL_W-1:0]  prior_link_label,
  input  logic [LABEL_W-1:0]  prior_link_root
);

  localparam logic [1:0] KIND_COLUMN = 2'd0;
  localparam logic [1:0] KIND_FLUSH  = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  // ---------------------------------------------------------------
  // Window of the two previous columns
  // ---------------------------------------------------------------
  logic [RESP_W-1:0]   resp_1;
  logic [RESP_W-1:0]   resp_2;
  logic [RESP_W-1:0]   above_1;
  logic [RESP_W-1:0]   above_2;
  logic                upgt_1;
  logic [LABEL_W-1:0]  label_1;
  logic                cand_1;
  logic                provisional_1;
  logic [COLUMN_W-1:0] column_1;
  logic                first_1;

  logic                take;
  logic                emit;
  logic [RESP_W-1:0]   resp_2_eff;
  logic [RESP_W-1:0]   above_2_eff;

  assign take = advance & item_valid;
  assign emit = (item_kind != KIND_COLUMN) | ~item_sol;

  // Left neighbours of column 0 are outside the frame.
  assign resp_2_eff  = first_1 ? '0 : resp_2;
  assign above_2_eff = first_1 ? '0 : above_2;

  always_ff @(posedge clk) begin
    if (take) begin
      resp_1        <= item_resp;
      resp_2        <= resp_1;
      above_1       <= item_above_resp;
      above_2       <= above_1;
      upgt_1        <= item_above_upgt;
      label_1       <= item_above_label;
      cand_1        <= item_above_cand;
      provisional_1 <= item_above_provisional;
      column_1      <= item_column;
      first_1       <= item_sol;
    end
  end

  // ---------------------------------------------------------------
  // Peak candidate of row y-1 and upgt of row y
  // ---------------------------------------------------------------
  logic [RESP_W-1:0] above_max;
  logic [RESP_W-1:0] below_max;
  logic [RESP_W-1:0] side_max;
  logic [RESP_W-1:0] neighbour_max;
  logic              candidate;
  logic              upgt;
  logic              provisional;

  always_comb begin
    above_max = above_2_eff;
    if (item_above_resp > above_max) begin
      above_max = item_above_resp;
    end
    below_max = resp_2_eff;
    if (resp_1 > below_max) begin
      below_max = resp_1;
    end
    if (item_resp > below_max) begin
      below_max = item_resp;
    end
    side_max = above_max;
    if (above_1 > side_max) begin
      side_max = above_1;
    end
    neighbour_max = (below_max > above_max) ? below_max : above_max;
  end

  assign candidate = (above_1 != '0) & ~upgt_1 & (above_1 >= neighbour_max);

  assign ahead_label = item_above_label;
  assign ahead_start = item_valid & (item_kind == KIND_COLUMN) & (item_above_label != '0)
                     & (item_sol | (label_1 == '0));
  assign upgt      = (side_max > resp_1);

  // Candidate of row y if the row below were zero, as it is below the
  // last searched row
  assign provisional = (resp_1 != '0) & ~upgt & (resp_1 >= resp_2_eff) & (resp_1 >= item_resp);

  // A label that the labeler has linked away is passed on as its root, so
  // the later runs of a comb need no entry of their own. The prefetch three
  // columns ahead still sees the label as stored, which keeps the compare
  // off its path to the macros. A link learned after a label has passed is
  // followed by the labeler itself.
  function automatic logic [LABEL_W-1:0] through_link(input logic [LABEL_W-1:0] label);
    if (link_valid && label == link_label) begin
      return link_root;
    end else if (prior_link_valid && label == prior_link_label) begin
      return prior_link_root;
    end
    return label;
  endfunction

  // ---------------------------------------------------------------
  // Column registers, two stages
  // The second stage gives the prefetch of the labeler three columns
  // of lookahead, enough for a table read to return in time.
  logic                      early_end;
  logic [COLUMN_W-1:0]       early_column;
  logic [1:0]                early_row_tag;
  logic                      early_sol;
  logic                      early_eol;
  logic [RESP_W-1:0]         early_resp;
  logic                      early_cand;
  logic                      early_fg_next;
  logic [LABEL_W-1:0]        early_label;
  logic [LABEL_W-1:0]        early_label_next;
  logic                      early_cand_up;
  logic                      early_cand_up_next;
  logic                      early_provisional;
  logic                      early_provisional_above;
  logic [22:0]               early_moment_x;
  logic [22:0]               early_moment_y;
  logic [RESP_W-1:0]         early_wb_resp;
  logic                      early_wb_upgt;
  logic                      early_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      col_valid   <= 1'b0;
    end else if (advance) begin
      early_valid <= item_valid & emit;
      col_valid   <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      early_end                    <= (item_kind == KIND_END);
      early_column                 <= column_1;
      early_row_tag                <= item_row[1:0];
      early_sol                    <= first_1;
      early_eol                    <= (item_kind == KIND_FLUSH);
      early_resp                   <= resp_1;
      early_cand                   <= candidate;
      early_fg_next                <= (item_resp != '0);
      early_label                  <= label_1;
      early_label_next             <= item_above_label;
      early_cand_up                <= cand_1;
      early_cand_up_next           <= item_above_cand;
      early_provisional            <= provisional;
      early_provisional_above      <= provisional_1;
      early_moment_x               <= resp_1 * column_1;
      early_moment_y               <= resp_1 * item_row;
      early_wb_resp                <= resp_1;
      early_wb_upgt                <= upgt;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && early_valid) begin
      col_end                    <= early_end;
      col_column                 <= early_column;
      col_row_tag                <= early_row_tag;
      col_sol                    <= early_sol;
      col_eol                    <= early_eol;
      col_resp                   <= early_resp;
      col_cand                   <= early_cand;
      col_fg_next                <= early_fg_next;
      col_label                  <= through_link(early_label);
      col_label_next             <= through_link(early_label_next);
      col_label_stored           <= early_label;
      col_cand_up                <= early_cand_up;
      col_cand_up_next           <= early_cand_up_next;
      col_provisional            <= early_provisional;
      col_provisional_above      <= early_provisional_above;
      col_moment_x               <= early_moment_x;
      col_moment_y               <= early_moment_y;
      col_wb_resp                <= early_wb_resp;
      col_wb_upgt                <= early_wb_upgt;
    end
  end

endmodule
