// ---------------------------------------------------------------
// region_path.sv  Response rows to region records
// ---------------------------------------------------------------
module region_path import minivet_pkg::*; (
  input  logic        clk, rst_core_n, scan_en, test_mode,
  input  logic        rec_div_clk, rst_rec_n, soft_reset_active,
  input  logic        resp_valid, resp_fg, resp_sol, resp_eol, resp_eof,
  input  logic [11:0] resp_data,
  output logic        resp_ready,
  output logic        rec_valid_q,
  output logic [7:0]  rec_data_q,
  output logic        rec_sent, region_drop, frame_done, rec_busy
);

  // ---------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------
  logic                advance;
  logic                hold;

  logic                item_valid;
  logic [1:0]          item_kind;
  logic [COLUMN_W-1:0] item_column;
  logic [ROW_W-1:0]    item_row;
  logic                item_sol;
  logic [RESP_W-1:0]   item_resp;
  logic [RESP_W-1:0]   item_above_resp;
  logic                item_above_upgt;
  logic [LABEL_W-1:0]  item_above_label;
  logic                item_above_cand;
  logic                item_above_provisional;

  logic                col_valid;
  logic                col_end;
  logic [COLUMN_W-1:0] col_column;
  logic [1:0]          col_row_tag;
  logic                col_sol;
  logic                col_eol;
  logic [RESP_W-1:0]   col_resp;
  logic                col_cand;
  logic                col_fg_next;
  logic [LABEL_W-1:0]  col_label;
  logic [LABEL_W-1:0]  col_label_next;
  logic [LABEL_W-1:0]  col_label_stored;
  logic                col_cand_up;
  logic                col_cand_up_next;
  logic                col_provisional;
  logic                col_provisional_above;
  logic [22:0]         col_moment_x;
  logic [22:0]         col_moment_y;
  logic [RESP_W-1:0]   col_wb_resp;
  logic                col_wb_upgt;
  logic                ahead_start;
  logic [LABEL_W-1:0]  ahead_label;

  logic                st_valid;
  logic                st_end;
  logic [COLUMN_W-1:0] st_column;
  logic [COLUMN_W-1:0] st_column_left;
  logic [1:0]          st_row_tag;
  logic                st_eol;
  logic                st_fg;
  logic                st_run_start;
  logic                st_run_end;
  logic [LABEL_W-1:0]  st_label;
  logic [LABEL_W-1:0]  st_label_next;
  logic [LABEL_W-1:0]  st_up_left;
  logic [LABEL_W-1:0]  st_up_left_stored;
  logic                st_touch_left;
  logic [LABEL_W-1:0]  st_touch_left_label;
  logic                st_touch_right;
  logic                st_above_start;
  logic                st_need_close;
  logic                st_cache_needed;
  logic signed [11:0]  st_peak_step;
  logic signed [11:0]  st_scan_step;
  region_pkg::region_sums_t st_run_total;
  logic                st_cand;
  logic                st_provisional;
  logic [RESP_W-1:0]   st_wb_resp;
  logic                st_wb_upgt;
  logic                link_valid;
  logic [LABEL_W-1:0]  link_label;
  logic [LABEL_W-1:0]  link_root;
  logic                prior_link_valid;
  logic [LABEL_W-1:0]  prior_link_label;
  logic [LABEL_W-1:0]  prior_link_root;

  logic                wb_valid;
  logic [COLUMN_W-1:0] wb_column;
  logic [22:0]         wb_word;

  logic                label_req;
  logic                label_write;
  logic [LABEL_W-1:0]  label_addr;
  logic [127:0]        label_wdata;
  logic                record_req;
  logic                table_busy;
  logic                fetch_req;
  logic [LABEL_W-1:0]  fetch_addr;
  logic                written_now;
  logic [LABEL_W-1:0]  written_label;
  logic [LABEL_W-1:0]  record_addr;
  logic                record_grant;
  logic                record_rvalid;
  logic [127:0]        table_rdata;

  logic                close_push;
  logic                close_frame_end;
  logic [LABEL_W-1:0]  close_label;
  logic                close_full;
  logic                free_valid;
  logic [LABEL_W-1:0]  free_label;

  // The pipeline from the memory read to the column station stalls as
  // one, on the station's ready register.
  logic station_ready;

  assign advance = station_ready;

  // ---------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------
  resp_buf u_resp_buf (
    .clk                    (clk),
    .rst_n                  (rst_core_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .resp_valid             (resp_valid),
    .resp_fg                (resp_fg),
    .resp_sol               (resp_sol),
    .resp_eol               (resp_eol),
    .resp_eof               (resp_eof),
    .resp_data              (resp_data),
    .resp_ready             (resp_ready),
    .advance                (advance),
    .item_valid             (item_valid),
    .item_kind              (item_kind),
    .item_column            (item_column),
    .item_row               (item_row),
    .item_sol               (item_sol),
    .item_resp              (item_resp),
    .item_above_resp        (item_above_resp),
    .item_above_upgt        (item_above_upgt),
    .item_above_label       (item_above_label),
    .item_above_cand        (item_above_cand),
    .item_above_provisional (item_above_provisional),
    .wb_valid               (wb_valid),
    .wb_column              (wb_column),
    .wb_word                (wb_word)
  );

  nms u_nms (
    .clk                    (clk),
    .rst_n                  (rst_core_n),
    .advance                (advance),
    .item_valid             (item_valid),
    .item_kind              (item_kind),
    .item_column            (item_column),
    .item_row               (item_row),
    .item_sol               (item_sol),
    .item_resp              (item_resp),
    .item_above_resp        (item_above_resp),
    .item_above_upgt        (item_above_upgt),
    .item_above_label       (item_above_label),
    .item_above_cand        (item_above_cand),
    .item_above_provisional (item_above_provisional),
    .col_valid              (col_valid),
    .col_end                (col_end),
    .col_column             (col_column),
    .col_row_tag            (col_row_tag),
    .col_sol                (col_sol),
    .col_eol                (col_eol),
    .col_resp               (col_resp),
    .col_cand               (col_cand),
    .col_fg_next            (col_fg_next),
    .col_label              (col_label),
    .col_label_next         (col_label_next),
    .col_label_stored       (col_label_stored),
    .col_cand_up            (col_cand_up),
    .col_cand_up_next       (col_cand_up_next),
    .col_provisional        (col_provisional),
    .col_provisional_above  (col_provisional_above),
    .col_moment_x           (col_moment_x),
    .col_moment_y           (col_moment_y),
    .col_wb_resp            (col_wb_resp),
    .col_wb_upgt            (col_wb_upgt),
    .ahead_start            (ahead_start),
    .ahead_label            (ahead_label),
    .link_valid             (link_valid),
    .link_label             (link_label),
    .link_root              (link_root),
    .prior_link_valid       (prior_link_valid),
    .prior_link_label       (prior_link_label),
    .prior_link_root        (prior_link_root)
  );

  column_station u_station (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .in_valid             (col_valid),
    .in_end               (col_end),
    .in_column            (col_column),
    .in_row_tag           (col_row_tag),
    .in_sol               (col_sol),
    .in_eol               (col_eol),
    .in_resp              (col_resp),
    .in_cand              (col_cand),
    .in_fg_next           (col_fg_next),
    .in_label             (col_label),
    .in_label_next        (col_label_next),
    .in_label_stored      (col_label_stored),
    .in_cand_up           (col_cand_up),
    .in_cand_up_next      (col_cand_up_next),
    .in_provisional       (col_provisional),
    .in_provisional_above (col_provisional_above),
    .in_moment_x          (col_moment_x),
    .in_moment_y          (col_moment_y),
    .in_wb_resp           (col_wb_resp),
    .in_wb_upgt           (col_wb_upgt),
    .ready                (station_ready),
    .link_valid           (link_valid),
    .link_label           (link_label),
    .link_root            (link_root),
    .prior_link_valid     (prior_link_valid),
    .prior_link_label     (prior_link_label),
    .prior_link_root      (prior_link_root),
    .hold                 (hold),
    .col_valid            (st_valid),
    .col_end              (st_end),
    .col_column           (st_column),
    .col_column_left      (st_column_left),
    .col_row_tag          (st_row_tag),
    .col_eol              (st_eol),
    .col_fg               (st_fg),
    .col_run_start        (st_run_start),
    .col_run_end          (st_run_end),
    .col_label            (st_label),
    .col_label_next       (st_label_next),
    .col_up_left          (st_up_left),
    .col_up_left_stored   (st_up_left_stored),
    .col_touch_left       (st_touch_left),
    .col_touch_left_label (st_touch_left_label),
    .col_touch_right      (st_touch_right),
    .col_above_start      (st_above_start),
    .col_need_close       (st_need_close),
    .col_cache_needed     (st_cache_needed),
    .col_peak_step        (st_peak_step),
    .col_scan_step        (st_scan_step),
    .col_run_total        (st_run_total),
    .col_cand             (st_cand),
    .col_provisional      (st_provisional),
    .col_wb_resp          (st_wb_resp),
    .col_wb_upgt          (st_wb_upgt)
  );

  labeler u_labeler (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .col_valid             (st_valid),
    .col_end               (st_end),
    .col_column            (st_column),
    .col_column_left       (st_column_left),
    .col_row_tag           (st_row_tag),
    .col_eol               (st_eol),
    .col_fg                (st_fg),
    .col_run_start         (st_run_start),
    .col_run_end           (st_run_end),
    .col_label             (st_label),
    .col_label_next        (st_label_next),
    .col_up_left           (st_up_left),
    .col_up_left_stored    (st_up_left_stored),
    .col_touch_left        (st_touch_left),
    .col_touch_left_label  (st_touch_left_label),
    .col_touch_right       (st_touch_right),
    .col_above_start       (st_above_start),
    .col_need_close        (st_need_close),
    .col_cache_needed      (st_cache_needed),
    .col_peak_step         (st_peak_step),
    .col_scan_step         (st_scan_step),
    .col_run_total         (st_run_total),
    .col_cand              (st_cand),
    .col_provisional       (st_provisional),
    .col_wb_resp           (st_wb_resp),
    .col_wb_upgt           (st_wb_upgt),
    .hold                  (hold),
    .ahead_start           (ahead_start),
    .ahead_label           (ahead_label),
    .ahead_move            (advance),
    .wb_valid              (wb_valid),
    .wb_column             (wb_column),
    .wb_word               (wb_word),
    .table_req             (label_req),
    .table_write           (label_write),
    .table_addr            (label_addr),
    .table_wdata           (label_wdata),
    .table_rdata           (table_rdata),
    .record_req            (record_req),
    .table_busy            (table_busy),
    .fetch_req             (fetch_req),
    .fetch_addr            (fetch_addr),
    .written_now           (written_now),
    .written_label         (written_label),
    .close_push            (close_push),
    .close_frame_end       (close_frame_end),
    .close_label           (close_label),
    .close_full            (close_full),
    .free_valid            (free_valid),
    .free_label            (free_label),
    .region_drop           (region_drop),
    .link_valid            (link_valid),
    .link_label            (link_label),
    .link_root             (link_root),
    .prior_link_valid      (prior_link_valid),
    .prior_link_label      (prior_link_label),
    .prior_link_root       (prior_link_root)
  );

  region_table u_region_table (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .label_req     (label_req),
    .label_write   (label_write),
    .label_addr    (label_addr),
    .label_wdata   (label_wdata),
    .label_busy    (table_busy),
    .fetch_req     (fetch_req),
    .fetch_addr    (fetch_addr),
    .written_now   (written_now),
    .written_label (written_label),
    .record_req    (record_req),
    .record_addr   (record_addr),
    .record_grant  (record_grant),
    .record_rvalid (record_rvalid),
    .rdata         (table_rdata)
  );

  record_out u_record_out (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rec_div_clk       (rec_div_clk),
    .rst_rec_n         (rst_rec_n),
    .soft_reset_active (soft_reset_active),
    .close_push        (close_push),
    .close_frame_end   (close_frame_end),
    .close_label       (close_label),
    .close_full        (close_full),
    .table_req         (record_req),
    .table_addr        (record_addr),
    .table_grant       (record_grant),
    .table_rvalid      (record_rvalid),
    .table_rdata       (table_rdata[105:0]),
    .free_valid        (free_valid),
    .free_label        (free_label),
    .rec_valid_q       (rec_valid_q),
    .rec_data_q        (rec_data_q),
    .rec_sent          (rec_sent),
    .frame_done        (frame_done),
    .rec_busy          (rec_busy)
  );

endmodule
