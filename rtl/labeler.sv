// ---------------------------------------------------------------
// labeler.sv  8-connected run labeling of the response rows
// ---------------------------------------------------------------
module labeler import minivet_pkg::*; import region_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,

  // Decoded column of the scan row from the column station
  input  logic                col_valid,
  input  logic                col_end,
  input  logic [COLUMN_W-1:0] col_column,
  input  logic [COLUMN_W-1:0] col_column_left,
  input  logic [1:0]          col_row_tag,
  input  logic                col_eol,
  input  logic                col_fg,
  input  logic                col_run_start,
  input  logic                col_run_end,
  input  logic [LABEL_W-1:0]  col_label,
  input  logic [LABEL_W-1:0]  col_label_next,
  input  logic [LABEL_W-1:0]  col_up_left,
  input  logic [LABEL_W-1:0]  col_up_left_stored,
  input  logic                col_touch_left,
  input  logic [LABEL_W-1:0]  col_touch_left_label,
  input  logic                col_touch_right,
  input  logic                col_above_start,
  input  logic                col_need_close,
  input  logic                col_cache_needed,
  input  logic signed [11:0]  col_peak_step,
  input  logic signed [11:0]  col_scan_step,
  input  region_sums_t        col_run_total,
  input  logic                col_cand,
  input  logic                col_provisional,
  input  logic [RESP_W-1:0]   col_wb_resp,
  input  logic                col_wb_upgt,
  output logic                hold,

  // Label-row run starting ahead of the column station, and the advance
  // of the pipeline that carries it
  input  logic                ahead_start,
  input  logic [LABEL_W-1:0]  ahead_label,
  input  logic                ahead_move,

  // Response memory write-back
  output logic                wb_valid,
  output logic [COLUMN_W-1:0] wb_column,
  output logic [22:0]         wb_word,

  // Region table
  output logic                table_req,
  output logic                table_write,
  output logic [LABEL_W-1:0]  table_addr,
  output logic [127:0]        table_wdata,
  input  logic [127:0]        table_rdata,
  input  logic                record_req,
  input  logic                table_busy,
  output logic                fetch_req,
  output logic [LABEL_W-1:0]  fetch_addr,
  input  logic                written_now,
  input  logic [LABEL_W-1:0]  written_label,

  // Closed labels and frame ends to the record path
  output logic                close_push,
  output logic                close_frame_end,
  output logic [LABEL_W-1:0]  close_label,
  input  logic                close_full,

  // Labels released after their record entry was read
  input  logic                free_valid,
  input  logic [LABEL_W-1:0]  free_label,

  output logic                region_drop,

  // Last two links made or read, for the label row
  output logic                link_valid,
  output logic [LABEL_W-1:0]  link_label,
  output logic [LABEL_W-1:0]  link_root,
  output logic                prior_link_valid,
  output logic [LABEL_W-1:0]  prior_link_label,
  output logic [LABEL_W-1:0]  prior_link_root
);

  // ---------------------------------------------------------------
  // Run kinds and table operations
  // ---------------------------------------------------------------
  typedef enum logic [1:0] {
    RUN_NONE,
    RUN_LABELED,
    RUN_NO_LABEL,
    RUN_DROPPED
  } run_kind_t;

  typedef enum logic [1:0] {
    OP_LOAD,
    OP_MERGE,
    OP_CLOSE_READ
  } op_kind_t;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    WAIT_ADDRESS,
    WAIT_MACRO,
    WAIT_DATA
  } wait_state_t;

  localparam int SLOTS  = 3;
  localparam int SLOT_W = $clog2(SLOTS);

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------
  logic [254:1]       free_map;
  logic [254:1]       free_clear;
  logic [254:1]       open_map;
  logic [254:1]       linked_now;
  logic [254:1]       linked_before;

  // Takes, closures, links and row ends of the last cycle
  logic               open_take;
  logic [LABEL_W-1:0] open_take_label;
  logic               open_close;
  logic [LABEL_W-1:0] open_close_label;
  logic               open_link;
  logic [LABEL_W-1:0] open_link_label;
  logic               open_link_by_op;
  logic               row_done_q;
  logic               frame_done_q;

  // The open map with the takes, closures and links of the last cycle,
  // which reach it a cycle late
  always_comb begin
    for (int i = 1; i <= 254; i++) begin
      open_now[i] = (open_map[i] | (open_take & (open_take_label == LABEL_W'(i))))
                  & ~(open_close & (open_close_label == LABEL_W'(i)))
                  & ~(open_link & (open_link_label == LABEL_W'(i)));
    end
  end

  always_comb begin
    free_now = free_map;
    if (frame_done_q) begin
      free_now = free_map | linked_now | linked_before;
    end else if (row_done_q) begin
      free_now = free_map | linked_before;
    end
  end

  logic [LABEL_W-1:0] current_root;
  logic               current_known;
  logic [LABEL_W-1:0] next_root;
  logic               next_known;

  run_kind_t          run_kind;
  logic [LABEL_W-1:0] run_label;
  logic               run_touch_drop;
  logic               tail_pending;

  region_entry_t      cache;
  logic [LABEL_W-1:0] cache_label;
  logic               cache_valid;
  logic               cache_dirty;

  // Sums of a merged root, added to the cache in a later cycle
  logic               merge_held;
  region_result_t     merge_held_sums;

  // Entry of a label-row root that the cache does not hold, or the
  // cache's last changed entry
  region_entry_t      upper;
  logic [LABEL_W-1:0] upper_label;
  logic               upper_valid;
  logic               upper_dirty;

  // Last label whose run came into view while the cache or the upper
  // entry held it, so that no slot was claimed for it
  logic               seen_valid;
  logic [LABEL_W-1:0] seen_label;

  wait_state_t        wait_state;
  op_kind_t           op_kind;
  logic [LABEL_W-1:0] op_label;
  logic [LABEL_W-1:0] op_keep;
  logic               op_next;

  logic [3:0]         drop_backlog;
  logic signed [11:0] above_peaks;
  logic               drop_free_valid;
  logic [LABEL_W-1:0] drop_free_label;

  logic               link_made;
  logic [LABEL_W-1:0] link_made_label;

  // Prefetched entries of label-row runs ahead of the scan
  logic               slot_valid   [SLOTS];
  logic               slot_arrived [SLOTS];
  logic [LABEL_W-1:0] slot_label   [SLOTS];
  region_entry_t      slot_entry   [SLOTS];
  logic               slot_issued  [SLOTS];
  logic               ahead_claimed;
  logic [1:0]         fetch_busy;
  logic [SLOT_W-1:0]  fetch_slot [2];

  // ---------------------------------------------------------------
  // Lowest free label, and lowest open label at the frame end
  // ---------------------------------------------------------------
  // The free choice is registered, so it lags the map by one cycle. Two
  // new labels are never taken in successive cycles, because run starts
  // are at least two columns apart. Takes and row ends reach the map a
  // cycle late, so the search applies those of the cycle before itself.
  // At the frame end no label is taken, and a search of its own finds the
  // open labels to close, with the changes of the cycle before applied
  // the same way.
  logic               frame_closing;
  logic               any_free;
  logic [LABEL_W-1:0] lowest_free;
  logic               free_found;
  logic [LABEL_W-1:0] free_first;
  logic               open_found;
  logic               any_open;
  logic [LABEL_W-1:0] lowest_open;
  logic [254:1]       free_now;
  logic [254:1]       open_now;

  // Lowest set bit of a map, in groups of 16
  function automatic logic [LABEL_W:0] lowest_label(logic [254:1] map);
    logic [255:0] padded;
    logic [15:0]  group_any;
    logic [3:0]   group_low [16];
    logic [3:0]   first_group;
    padded = {1'b0, map, 1'b0};
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |padded[g*16 +: 16];
      group_low[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (padded[g*16 + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    first_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
    return {|group_any, first_group, group_low[first_group]};
  endfunction

  assign frame_closing                 = col_valid & col_end & (wait_state == WAIT_IDLE);
  assign {free_found, free_first}      = lowest_label(free_now & ~free_clear);
  assign {open_found, lowest_open}     = lowest_label(open_now);
  assign any_open                      = frame_closing & open_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_free    <= 1'b0;
      lowest_free <= '0;
    end else if (!frame_closing) begin
      any_free    <= free_found;
      lowest_free <= free_first;
    end
  end

  // ---------------------------------------------------------------
  // Column view
  // ---------------------------------------------------------------
  logic               fg;
  logic [LABEL_W-1:0] up_left;
  logic [LABEL_W-1:0] up_left_stored;
  logic               run_start;
  logic               run_end;
  logic [1:0]         row_tag;
  logic [1:0]         above_tag;
  logic signed [11:0] peak_step;
  logic signed [11:0] scan_step;

  assign fg             = col_fg;
  assign up_left        = col_up_left;
  assign up_left_stored = col_up_left_stored;
  assign run_start      = col_run_start;
  assign run_end        = col_run_end;
  assign row_tag        = col_row_tag;
  assign above_tag      = row_tag - 2'd1;
  assign peak_step      = col_peak_step;
  assign scan_step      = col_scan_step;

  region_entry_t read_entry;

  assign read_entry = table_rdata;

  // A prefetched entry is used from its slot register, a cycle after its
  // read data arrive, which keeps the macro's read path out of the steps.
  logic               slot_present  [SLOTS];
  region_entry_t      slot_data_now [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_present[s]  = slot_arrived[s];
      slot_data_now[s] = slot_entry[s];
    end
  end

  // Peak sum added to an entry that is written straight back
  function automatic region_entry_t add_peaks(region_entry_t entry, logic signed [11:0] peaks);
    region_sums_t sums;
    sums       = '0;
    sums.peaks = peaks;
    return add_sums(entry, sums);
  endfunction

  function automatic region_entry_t linked_entry(region_entry_t entry, logic [7:0] root);
    region_entry_t result;
    result       = entry;
    result.state = STATE_LINKED;
    result.link  = root;
    return result;
  endfunction

  // ---------------------------------------------------------------
  // Column evaluation
  // ---------------------------------------------------------------
  // Steps run in order within one cycle: touch on the left, touch on
  // the right, new label, closure test. The table port serves one
  // step a cycle, and a step that finds it taken, or that waits for a
  // read, stops the rest until the next cycle. A label from the label
  // row is used as its own root until its entry shows a link, then the
  // link replaces it and the step is redone. A region is held in at most
  // one of the cache and the upper entry, and a slot copy of it counts
  // only when neither holds it.
  logic               blocked;
  logic               need_op;
  op_kind_t           want_op;
  logic               want_next;
  logic [LABEL_W-1:0] want_label;
  logic [LABEL_W-1:0] want_keep;

  logic               port_busy;
  logic               step_write;
  logic [LABEL_W-1:0] step_addr;
  region_entry_t      step_wdata;
  logic               step_link;
  logic               merge_now;

  run_kind_t          v_kind;
  logic [LABEL_W-1:0] v_label;
  logic               v_touch_drop;
  logic [LABEL_W-1:0] v_current_root;
  logic               v_current_known;
  logic [LABEL_W-1:0] v_next_root;
  logic               v_next_known;
  region_entry_t      v_cache;
  logic [LABEL_W-1:0] v_cache_label;
  logic               v_cache_valid;
  logic               v_cache_dirty;
  region_entry_t      v_upper;
  logic [LABEL_W-1:0] v_upper_label;
  logic               v_upper_valid;
  logic               v_upper_dirty;
  logic               v_allocate;

  logic               touch_left;
  logic [LABEL_W-1:0] touch_left_label;
  logic               touch_right;
  logic               need_close;
  logic [LABEL_W-1:0] close_root;
  logic [1:0]         close_last_row;
  logic [10:0]        close_right;
  logic               close_in_cache;
  logic               close_in_upper;
  region_entry_t      closed_upper;
  logic               closes;
  region_result_t     merge_source;

  assign touch_left       = col_touch_left;
  assign touch_left_label = col_touch_left_label;
  assign touch_right      = col_touch_right;
  assign need_close       = col_need_close;

  // Columns whose steps can use the cache entry
  logic cache_needed;

  assign cache_needed = col_cache_needed;

  always_comb begin
    logic [LABEL_W-1:0] root;
    logic               touch;
    logic               touch_next;
    logic               slot_ready;
    logic               slot_waiting;
    logic               swap_dirty;
    logic               keep_upper;
    region_entry_t      slot_data;
    region_entry_t      close_source;

    blocked         = 1'b0;
    need_op         = 1'b0;
    want_op         = OP_LOAD;
    want_next       = 1'b0;
    want_label      = '0;
    want_keep       = '0;
    port_busy       = (wait_state != WAIT_IDLE);
    step_write      = 1'b0;
    step_addr       = '0;
    step_wdata      = cache;
    step_link       = 1'b0;
    merge_now       = 1'b0;
    merge_source    = cache[105:0];
    v_kind          = run_kind;
    v_label         = run_label;
    v_touch_drop    = run_touch_drop;
    v_current_root  = current_root;
    v_current_known = current_known;
    v_next_root     = next_root;
    v_next_known    = next_known;
    v_cache         = cache;
    v_cache_label   = cache_label;
    v_cache_valid   = cache_valid;
    v_cache_dirty   = cache_dirty;
    v_upper         = upper;
    v_upper_label   = upper_label;
    v_upper_valid   = upper_valid;
    v_upper_dirty   = upper_dirty;
    v_allocate      = 1'b0;
    close_root      = '0;
    close_last_row  = cache.last_row;
    close_right     = cache.right_column;
    close_in_cache  = 1'b0;
    close_in_upper  = 1'b0;
    close_source    = upper;
    closed_upper    = upper;
    closes          = 1'b0;
    root            = '0;
    slot_ready      = 1'b0;
    slot_waiting    = 1'b0;
    slot_data       = cache;
    swap_dirty      = 1'b0;
    keep_upper      = 1'b0;

    // The sums of the last merge go to the cache in the next cycle, with
    // a provisional term due just after a run. A column that needs the
    // cache otherwise waits for that cycle, so a merge costs no hold
    // unless the next column works on the cache too.
    if (merge_held && col_valid && cache_needed) begin
      blocked = 1'b1;
    end

    // Touches: on the left at a run start, then an above run starting at x+1
    for (int step = 0; step < 2; step++) begin
      touch      = (step == 0) ? touch_left : touch_right;
      touch_next = (step == 1);
      if (col_valid && !col_end && !blocked && touch) begin
        if ((touch_next ? col_label_next : touch_left_label) == LABEL_DROPPED) begin
          v_touch_drop = 1'b1;
        end else begin
          if (touch_next) begin
            root         = v_next_known ? v_next_root : col_label_next;
            v_next_root  = root;
            v_next_known = 1'b1;
          end else begin
            root            = v_current_known ? v_current_root : touch_left_label;
            v_current_root  = root;
            v_current_known = 1'b1;
          end
          slot_ready   = 1'b0;
          slot_waiting = 1'b0;
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_valid[s] && slot_label[s] == root) begin
              slot_ready   = slot_present[s];
              slot_waiting = ~slot_present[s];
              slot_data    = slot_data_now[s];
            end
          end
          if (v_upper_valid && v_upper_label == root) begin
            slot_ready   = 1'b1;
            slot_waiting = 1'b0;
            slot_data    = v_upper;
          end
          keep_upper = v_upper_valid & seen_valid & (seen_label == v_upper_label);
          if (v_cache_valid && v_cache_label == root) begin
            v_kind  = RUN_LABELED;
            v_label = root;
          end else if (slot_ready && slot_data.state == STATE_LINKED) begin
            blocked = 1'b1;
            if (touch_next) begin
              v_next_root = slot_data.link;
            end else begin
              v_current_root = slot_data.link;
            end
          end else if (v_upper_valid && v_upper_label == root && v_kind != RUN_LABELED) begin
            // Swap the cache and the upper entry, with no table access.
            swap_dirty    = v_upper_dirty;
            v_upper       = v_cache;
            v_upper_label = v_cache_label;
            v_upper_valid = v_cache_valid;
            v_upper_dirty = v_cache_dirty;
            v_cache       = slot_data;
            v_cache_label = root;
            v_cache_valid = 1'b1;
            v_cache_dirty = swap_dirty;
            v_kind        = RUN_LABELED;
            v_label       = root;
          end else if (slot_ready && !port_busy) begin
            port_busy = 1'b1;
            if (v_kind == RUN_LABELED) begin
              // Merge the prefetched root into the cache and link it.
              merge_now    = 1'b1;
              merge_source = slot_data[105:0];
              step_write   = 1'b1;
              step_link    = 1'b1;
              step_addr    = root;
              step_wdata   = linked_entry(slot_data, v_label);
              if (v_current_root == root) begin
                v_current_root = v_label;
              end
              if (v_next_root == root) begin
                v_next_root = v_label;
              end
            end else begin
              // Load the prefetched root, displacing the cache.
              step_write = v_cache_valid & v_cache_dirty & (keep_upper | (v_upper_valid & v_upper_dirty));
              step_addr  = keep_upper ? v_cache_label : v_upper_label;
              step_wdata = keep_upper ? v_cache : v_upper;
              if (v_cache_valid && v_cache_dirty && !keep_upper) begin
                v_upper       = v_cache;
                v_upper_label = v_cache_label;
                v_upper_valid = 1'b1;
                v_upper_dirty = 1'b1;
              end
              v_cache       = slot_data;
              v_cache_label = root;
              v_cache_valid = 1'b1;
              v_cache_dirty = 1'b0;
              v_kind        = RUN_LABELED;
              v_label       = root;
            end
            if (v_upper_label == root) begin
              v_upper_valid = 1'b0;
            end
          end else if (slot_ready || slot_waiting) begin
            blocked = 1'b1;
          end else if (v_cache_valid && v_cache_dirty && v_kind != RUN_LABELED) begin
            blocked = 1'b1;
            if (!port_busy) begin
              port_busy     = 1'b1;
              step_write    = 1'b1;
              step_addr     = v_cache_label;
              step_wdata    = v_cache;
              v_cache_dirty = 1'b0;
            end
          end else begin
            blocked = 1'b1;
            if (!port_busy) begin
              port_busy  = 1'b1;
              need_op    = 1'b1;
              want_op    = (v_kind == RUN_LABELED) ? OP_MERGE : OP_LOAD;
              want_next  = touch_next;
              want_label = root;
              want_keep  = v_label;
            end
          end
        end
      end
    end

    // New label for a run that touches nothing
    keep_upper = v_upper_valid & seen_valid & (seen_label == v_upper_label);
    if (col_valid && !col_end && !blocked && run_start && v_kind == RUN_NONE) begin
      if (v_touch_drop) begin
        v_kind = RUN_DROPPED;
      end else if (!any_free) begin
        v_kind = RUN_NO_LABEL;
      end else if (v_cache_valid && v_cache_dirty && port_busy
                   && (keep_upper || (v_upper_valid && v_upper_dirty))) begin
        blocked = 1'b1;
      end else begin
        // A changed cache entry moves to the upper entry, whose own
        // changes are written back, unless a run of the upper's region
        // is in view. The cache is then written back.
        if (v_cache_valid && v_cache_dirty) begin
          if (keep_upper || (v_upper_valid && v_upper_dirty)) begin
            port_busy  = 1'b1;
            step_write = 1'b1;
            step_addr  = keep_upper ? v_cache_label : v_upper_label;
            step_wdata = keep_upper ? v_cache : v_upper;
          end
          if (!keep_upper) begin
            v_upper       = v_cache;
            v_upper_label = v_cache_label;
            v_upper_valid = 1'b1;
            v_upper_dirty = 1'b1;
          end
        end
        v_allocate       = 1'b1;
        v_kind           = RUN_LABELED;
        v_label          = lowest_free;
        v_cache          = '0;
        v_cache.state    = STATE_ROOT;
        v_cache.last_row = row_tag;
        v_cache_label    = lowest_free;
        v_cache_valid    = 1'b1;
        v_cache_dirty    = 1'b1;
      end
    end

    // Peak sum and closure test of the above run that ended at x-1. A
    // root that the cache does not hold is kept in the upper entry, which
    // takes the peak sums of its later runs without a table write.
    if (col_valid && !col_end && !blocked && need_close) begin
      root            = v_current_known ? v_current_root : up_left;
      slot_ready      = 1'b0;
      slot_waiting    = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[s] && slot_label[s] == root) begin
          slot_ready   = slot_present[s];
          slot_waiting = ~slot_present[s];
          slot_data    = slot_data_now[s];
        end
      end
      v_current_root  = root;
      v_current_known = 1'b1;
      close_root      = root;

      if (v_cache_valid && v_cache_label == root) begin
        close_in_cache = 1'b1;
        close_last_row = v_cache.last_row;
        close_right    = v_cache.right_column;
      end else if (v_upper_valid && v_upper_label == root) begin
        close_in_upper = 1'b1;
        close_source   = v_upper;
      end else if (slot_ready && slot_data.state == STATE_LINKED) begin
        blocked        = 1'b1;
        v_current_root = slot_data.link;
      end else if (slot_ready) begin
        // The upper entry moves to this root, written back first if changed.
        if (v_upper_valid && v_upper_dirty) begin
          if (port_busy) begin
            blocked = 1'b1;
          end else begin
            port_busy  = 1'b1;
            step_write = 1'b1;
            step_addr  = v_upper_label;
            step_wdata = v_upper;
          end
        end
        if (!blocked) begin
          close_in_upper = 1'b1;
          close_source   = slot_data;
          v_upper        = slot_data;
          v_upper_label  = root;
          v_upper_valid  = 1'b1;
          v_upper_dirty  = 1'b0;
        end
      end else begin
        blocked = 1'b1;
        if (!slot_waiting && !port_busy) begin
          port_busy  = 1'b1;
          need_op    = 1'b1;
          want_op    = OP_CLOSE_READ;
          want_label = root;
        end
      end
      closed_upper = add_peaks(close_source, above_peaks);
      if (close_in_upper) begin
        close_last_row = close_source.last_row;
        close_right    = close_source.right_column;
      end
      closes = ~blocked
             & (close_last_row == above_tag)
             & (close_right == col_column_left)
             & ~(fg & v_kind == RUN_LABELED & v_label == root);
      // A closure writes the entry back, unless the table already has it.
      if (closes && (close_in_cache || v_upper_dirty || above_peaks != '0)) begin
        if (port_busy) begin
          blocked = 1'b1;
          closes  = 1'b0;
        end else begin
          port_busy  = 1'b1;
          step_write = 1'b1;
          step_addr  = root;
          step_wdata = closed_upper;
        end
      end
    end

    // At the frame end the cache and the upper entry are written back,
    // every label still open closes, one a cycle, and the frame end
    // marker follows. Both wait for queue room, so none is dropped.
    if (frame_closing && !blocked) begin
      if (v_cache_valid && v_cache_dirty) begin
        blocked       = 1'b1;
        step_write    = 1'b1;
        step_addr     = v_cache_label;
        step_wdata    = v_cache;
        v_cache_dirty = 1'b0;
      end else if (v_upper_valid && v_upper_dirty) begin
        blocked       = 1'b1;
        step_write    = 1'b1;
        step_addr     = v_upper_label;
        step_wdata    = v_upper;
        v_upper_dirty = 1'b0;
      end
      if (any_open) begin
        blocked    = 1'b1;
        close_root = lowest_open;
      end else if (close_full) begin
        blocked = 1'b1;
      end
    end

    // A second drop waits for the first one's free.
    if (col_valid && closes && close_full && drop_free_valid) begin
      blocked = 1'b1;
      closes  = 1'b0;
    end
  end

  // No column step runs at the frame end, so a frame-end closure needs
  // only registers: the merge sums due and the queue room.
  logic end_push;

  assign end_push = frame_closing & ~merge_held & any_open & ~close_full;

  // ---------------------------------------------------------------
  // Column completion
  // ---------------------------------------------------------------
  logic          finish;
  logic          close_queued;
  logic          close_dropped;
  logic          fold_drop;
  region_sums_t  run_total;

  assign finish        = col_valid & ~blocked & (wait_state == WAIT_IDLE);
  assign hold          = col_valid & ~finish;
  assign close_queued  = finish & ~col_end & closes & ~close_full;
  assign close_dropped = finish & ~col_end & closes & close_full;
  assign fold_drop     = finish & ~col_end & run_end & (v_kind == RUN_NO_LABEL);

  always_comb begin
    run_total          = col_run_total;
    run_total.overflow = v_touch_drop;
  end

  // The peak sum of a label-row run goes to its region at the run end,
  // and the scan run's provisional term at its own end. A term counted
  // just after the scan run goes to the cache, which still holds its
  // region. Only a column in the station gives the term, because a merge
  // joined in a cycle without one would add the stale entry's term again.
  logic               peak_in_cache;
  logic               fold_here;
  logic               tail_here;
  region_sums_t       finish_sums;

  assign peak_in_cache = need_close & close_in_cache;
  assign fold_here     = run_end & (v_kind == RUN_LABELED);
  assign tail_here     = col_valid & ~fg & tail_pending & (scan_step != '0);

  always_comb begin
    finish_sums       = fold_here ? run_total : '0;
    finish_sums.peaks = (fold_here ? run_total.peaks : 12'sd0)
                      + (peak_in_cache ? above_peaks : 12'sd0)
                      + (tail_here ? scan_step : 12'sd0);
  end

  // ---------------------------------------------------------------
  // Region sums, shared by the run fold and the merges
  // ---------------------------------------------------------------
  region_entry_t join_base;
  region_sums_t  join_sums;
  region_entry_t joined;
  region_result_t merge_entry;

  always_comb begin
    merge_entry = (wait_state == WAIT_DATA) ? read_entry[105:0] : merge_held_sums;
    if ((wait_state == WAIT_DATA && op_kind == OP_MERGE) || merge_held) begin
      join_base          = cache;
      join_sums.flux     = {1'b0, merge_entry.flux};
      join_sums.moment_x = merge_entry.moment_x;
      join_sums.moment_y = {2'b00, merge_entry.moment_y};
      join_sums.count    = {1'b0, merge_entry.count};
      join_sums.peaks    = 12'(merge_entry.peaks) + ((merge_held && tail_here) ? scan_step : 12'sd0);
      join_sums.overflow = merge_entry.overflow;
    end else begin
      join_base = v_cache;
      join_sums = finish_sums;
    end
    joined = add_sums(join_base, join_sums);
  end

  // ---------------------------------------------------------------
  // Table requests
  // ---------------------------------------------------------------
  logic          read_linked;
  logic          start_op;
  logic          op_write;
  logic          fetch_issue;
  logic [SLOT_W-1:0] fetch_free_slot;
  logic          fetch_room;
  logic          fetch_known;

  assign read_linked = (read_entry.state == STATE_LINKED);
  assign start_op    = col_valid & need_op & (wait_state == WAIT_IDLE);
  // A read for the closure test replaces the upper entry, which is
  // written back in the cycle that the read returns.
  assign op_write    = (wait_state == WAIT_DATA) & ~read_linked
                     & ((op_kind == OP_MERGE) | ((op_kind == OP_CLOSE_READ) & upper_valid & upper_dirty));

  // Prefetch: a run of the label row that starts three columns ahead
  // takes the next slot at once, and the slots are read in the same
  // order in cycles that nothing else needs the port.
  function automatic logic [SLOT_W-1:0] next_slot(logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic               fetch_claim;
  logic               fetch_pending;
  logic               fetch_skip;
  logic [SLOT_W-1:0]  fetch_next_slot;
  logic [SLOT_W-1:0]  claim_pointer;
  logic [SLOT_W-1:0]  issue_pointer;

  always_comb begin
    fetch_room  = ~slot_valid[claim_pointer]
                & ~(fetch_busy[0] & (fetch_slot[0] == claim_pointer))
                & ~(fetch_busy[1] & (fetch_slot[1] == claim_pointer))
                & (next_slot(claim_pointer) != issue_pointer);
    fetch_known = (cache_valid & (cache_label == ahead_label))
                | (upper_valid & (upper_label == ahead_label));
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && slot_label[s] == ahead_label) begin
        fetch_known = 1'b1;
      end
    end
    fetch_free_slot = claim_pointer;
    fetch_next_slot = issue_pointer;
    fetch_pending   = (issue_pointer != claim_pointer)
                    & slot_valid[issue_pointer] & ~slot_issued[issue_pointer];
    fetch_skip      = (issue_pointer != claim_pointer) & ~fetch_pending;
  end

  assign fetch_claim = ahead_start & ~ahead_claimed & (ahead_label != LABEL_DROPPED)
                     & fetch_room & ~fetch_known;

  // An upper entry whose region has a run in view stays when the cache is
  // displaced, because that run found no slot and would need a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_label <= '0;
    end else if (finish && col_end) begin
      seen_valid <= 1'b0;
    end else if (ahead_start && ((cache_valid && cache_label == ahead_label)
                                 || (upper_valid && upper_label == ahead_label))) begin
      seen_valid <= 1'b1;
      seen_label <= ahead_label;
    end
  end
  // A claim with nothing older pending is read in its own cycle.
  logic fetch_port_free;
  logic fetch_direct;

  assign fetch_port_free = ~table_busy;
  assign fetch_direct    = fetch_claim & (issue_pointer == claim_pointer) & fetch_port_free;
  assign fetch_issue     = (fetch_pending & fetch_port_free) | fetch_direct;

  always_comb begin
    table_req   = 1'b0;
    table_write = 1'b0;
    table_addr  = want_label;
    table_wdata = cache;
    if (op_write && op_kind == OP_MERGE) begin
      table_req   = 1'b1;
      table_write = 1'b1;
      table_addr  = op_label;
      table_wdata = linked_entry(read_entry, op_keep);
    end else if (op_write) begin
      table_req   = 1'b1;
      table_write = 1'b1;
      table_addr  = upper_label;
      table_wdata = upper;
    end else if (start_op) begin
      table_req = 1'b1;
    end else if (col_valid && step_write && wait_state == WAIT_IDLE) begin
      table_req   = 1'b1;
      table_write = 1'b1;
      table_addr  = step_addr;
      table_wdata = (closes && close_in_cache) ? joined : step_wdata;
    end
  end

  assign fetch_req  = fetch_issue;
  assign fetch_addr = fetch_direct ? ahead_label : slot_label[fetch_next_slot];

  // ---------------------------------------------------------------
  // Prefetch slots
  // ---------------------------------------------------------------
  logic               table_written;
  logic               slot_retire;

  assign table_written = table_req & table_write;
  assign slot_retire   = finish & ~col_end & need_close;

  // A slot is retired by the label as stored, because the label row can
  // reach the scan through the last link as the root of the slot's label.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s]   <= 1'b0;
        slot_issued[s]  <= 1'b0;
        slot_arrived[s] <= 1'b0;
        slot_label[s]   <= '0;
        slot_entry[s]   <= '0;
      end
      ahead_claimed <= 1'b0;
      claim_pointer <= '0;
      issue_pointer <= '0;
      fetch_busy    <= '0;
      fetch_slot[0] <= '0;
      fetch_slot[1] <= '0;
    end else begin
      fetch_busy    <= {fetch_busy[0], fetch_issue};
      fetch_slot[0] <= fetch_next_slot;
      fetch_slot[1] <= fetch_slot[0];

      if (fetch_claim) begin
        claim_pointer <= next_slot(claim_pointer);
      end
      if (fetch_issue || fetch_skip) begin
        issue_pointer <= next_slot(issue_pointer);
      end

      // One slot for each label-row run that comes into view
      if (ahead_move) begin
        ahead_claimed <= 1'b0;
      end else if (fetch_claim) begin
        ahead_claimed <= 1'b1;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (fetch_busy[1] && fetch_slot[1] == SLOT_W'(s) && slot_valid[s]) begin
          slot_arrived[s] <= 1'b1;
          slot_entry[s]   <= read_entry;
        end
        if (fetch_issue && fetch_next_slot == SLOT_W'(s)) begin
          slot_issued[s] <= 1'b1;
        end

        if (fetch_claim && fetch_free_slot == SLOT_W'(s)) begin
          slot_valid[s]   <= 1'b1;
          slot_issued[s]  <= fetch_direct;
          slot_arrived[s] <= 1'b0;
          slot_label[s]   <= ahead_label;
        end

        // A write makes the copy stale, and a passed run needs it no more.
        // A prefetch that goes to the macro ahead of a write still in the
        // pin registers is dropped when that write reaches the macro. In
        // the cycle of a claim the slot's label is still its last one, so
        // only the frame end clears it then.
        if (((table_written && table_addr == slot_label[s])
             || (written_now && written_label == slot_label[s])
             || (slot_retire && slot_label[s] == up_left_stored))
            && !(fetch_claim && fetch_free_slot == SLOT_W'(s))
            || (finish && col_end)) begin
          slot_valid[s]   <= 1'b0;
          slot_arrived[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Label maps
  // ---------------------------------------------------------------
  // A linked label can still sit in the label row until the end of
  // the row after its link, so it is freed at that row end. Takes, links
  // and row ends reach the maps a cycle late, all from registers, so that
  // no map bit waits for the column steps.
  logic [254:1] free_set;
  logic [254:1] link_set;
  logic         row_done;
  logic         frame_done;

  assign row_done   = finish & ~col_end & col_eol;
  assign frame_done = finish & col_end;

  always_comb begin
    logic [LABEL_W-1:0] freed;
    logic               freeing;

    freed   = free_valid ? free_label : drop_free_label;
    freeing = free_valid | drop_free_valid;
    for (int i = 1; i <= 254; i++) begin
      free_set[i]   = freeing & (freed == LABEL_W'(i));
      free_clear[i] = open_take & (open_take_label == LABEL_W'(i));
      link_set[i]   = open_link & (open_link_label == LABEL_W'(i));
    end
  end

  // Links made in a step or by a merge read
  assign link_made       = (op_write & (op_kind == OP_MERGE)) | (col_valid & (wait_state == WAIT_IDLE) & step_link);
  assign link_made_label = (wait_state == WAIT_DATA) ? op_label : step_addr;

  // Open labels: taken and neither closed nor linked away. Takes,
  // closures and links during the row reach the map a cycle later, which
  // is always before the frame end. A frame-end closure clears its label
  // at once, because the next one is searched in the following cycle.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_take        <= 1'b0;
      open_take_label  <= '0;
      open_close       <= 1'b0;
      open_close_label <= '0;
      open_link        <= 1'b0;
      open_link_label  <= '0;
      open_link_by_op  <= 1'b0;
      row_done_q       <= 1'b0;
      frame_done_q     <= 1'b0;
      open_map         <= '0;
    end else begin
      open_take        <= col_valid & (wait_state == WAIT_IDLE) & v_allocate;
      open_take_label  <= lowest_free;
      open_close       <= close_queued | close_dropped;
      open_close_label <= close_root;
      open_link        <= link_made;
      open_link_label  <= link_made_label;
      open_link_by_op  <= (wait_state == WAIT_DATA);
      row_done_q       <= row_done;
      frame_done_q     <= frame_done;
      for (int i = 1; i <= 254; i++) begin
        if (open_take && open_take_label == LABEL_W'(i)) begin
          open_map[i] <= 1'b1;
        end
        if ((open_close && open_close_label == LABEL_W'(i))
            || (open_link && open_link_label == LABEL_W'(i))
            || (end_push && lowest_open == LABEL_W'(i))) begin
          open_map[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map      <= '1;
      linked_now    <= '0;
      linked_before <= '0;
    end else begin
      if (frame_done_q) begin
        free_map      <= (free_map | free_set | linked_now | linked_before) & ~free_clear;
        linked_now    <= '0;
        linked_before <= '0;
      end else if (row_done_q) begin
        free_map      <= (free_map | free_set | linked_before) & ~free_clear;
        linked_before <= linked_now;
        linked_now    <= link_set;
      end else begin
        free_map      <= (free_map | free_set) & ~free_clear;
        linked_now    <= linked_now | link_set;
      end
    end
  end

  // ---------------------------------------------------------------
  // Last link
  // ---------------------------------------------------------------
  // The label row passes through the last link on its way to the scan, so
  // the later runs of a linked label arrive as its root. Every source of the
  // register is itself a register, which keeps the column steps free of it.
  // A link made in a step is taken a cycle late from the open-map registers,
  // with its root still in run_label or op_keep, and is passed on directly
  // in that cycle. A link that an operation or a prefetch reads comes from
  // the read register. A linked entry stays as it is until its label is
  // freed, and taking the label again clears the register.
  logic               last_valid;
  logic [LABEL_W-1:0] last_label;
  logic [LABEL_W-1:0] last_root;
  logic [LABEL_W-1:0] open_link_root;
  logic               read_link;
  logic [LABEL_W-1:0] read_link_label;

  assign open_link_root = open_link_by_op ? op_keep : run_label;

  always_comb begin
    read_link       = (wait_state == WAIT_DATA) & read_linked;
    read_link_label = op_label;
    for (int s = 0; s < SLOTS; s++) begin
      if (fetch_busy[1] && fetch_slot[1] == SLOT_W'(s) && slot_valid[s] && read_linked) begin
        read_link       = 1'b1;
        read_link_label = slot_label[s];
      end
    end
  end

  // The link before the last one is kept too, so that the teeth of two
  // combs linked away in one row reach the scan as their roots when they
  // alternate. A new link whose label is the prior one's root makes that
  // root its own, so a passed label is never a linked one. A link that was
  // read stays in the prior entry against a made one, because a read shows
  // that its label still reaches the scan unpassed, while a made link is
  // mostly needed only by the columns already past the register.
  logic               last_read;
  logic               prior_valid;
  logic               prior_read;
  logic [LABEL_W-1:0] prior_label;
  logic [LABEL_W-1:0] prior_root;
  logic               prior_keep;
  logic               new_link;
  logic [LABEL_W-1:0] new_link_label;
  logic [LABEL_W-1:0] new_link_root;

  assign new_link       = open_link | read_link;
  assign new_link_label = open_link ? open_link_label : read_link_label;
  assign new_link_root  = open_link ? open_link_root : read_entry.link;
  assign prior_keep     = prior_valid & prior_read & ~last_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid  <= 1'b0;
      last_read   <= 1'b0;
      last_label  <= '0;
      last_root   <= '0;
      prior_valid <= 1'b0;
      prior_read  <= 1'b0;
      prior_label <= '0;
      prior_root  <= '0;
    end else if (col_valid && col_end) begin
      last_valid  <= 1'b0;
      prior_valid <= 1'b0;
    end else if (new_link) begin
      last_valid <= 1'b1;
      last_read  <= ~open_link;
      last_label <= new_link_label;
      last_root  <= new_link_root;
      // A take in the same cycle clears the entry of its label here too,
      // the one that moves to the prior entry included.
      if (last_valid && last_label != new_link_label && !prior_keep) begin
        prior_valid <= ~(open_take && open_take_label == last_label);
        prior_read  <= last_read;
        prior_label <= last_label;
        prior_root  <= (last_root == new_link_label) ? new_link_root : last_root;
      end else begin
        if (prior_root == new_link_label) begin
          prior_root <= new_link_root;
        end
        if (open_take && open_take_label == prior_label) begin
          prior_valid <= 1'b0;
        end
      end
    end else begin
      if (open_take && open_take_label == last_label) begin
        last_valid <= 1'b0;
      end
      if (open_take && open_take_label == prior_label) begin
        prior_valid <= 1'b0;
      end
    end
  end

  assign link_valid       = open_link | last_valid;
  assign link_label       = open_link ? open_link_label : last_label;
  assign link_root        = open_link ? open_link_root : last_root;
  assign prior_link_valid = prior_valid;
  assign prior_link_label = prior_label;
  assign prior_link_root  = prior_root;

  // A label dropped at closure is freed in a cycle the record path
  // leaves free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_free_valid <= 1'b0;
      drop_free_label <= '0;
    end else if (close_dropped) begin
      drop_free_valid <= 1'b1;
      drop_free_label <= close_root;
    end else if (!free_valid) begin
      drop_free_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Register update
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_root     <= '0;
      current_known    <= 1'b0;
      next_root        <= '0;
      next_known       <= 1'b0;
      run_kind         <= RUN_NONE;
      run_label        <= '0;
      run_touch_drop   <= 1'b0;
      tail_pending     <= 1'b0;
      cache            <= '0;
      cache_label      <= '0;
      cache_valid      <= 1'b0;
      cache_dirty      <= 1'b0;
      merge_held       <= 1'b0;
      merge_held_sums  <= '0;
      upper            <= '0;
      upper_label      <= '0;
      upper_valid      <= 1'b0;
      upper_dirty      <= 1'b0;
      wait_state       <= WAIT_IDLE;
      op_kind          <= OP_LOAD;
      op_label         <= '0;
      op_keep          <= '0;
      op_next          <= 1'b0;
      drop_backlog     <= '0;
      above_peaks      <= '0;
    end else begin

      // Drop pulses, at most one a cycle
      drop_backlog <= drop_backlog + close_dropped + fold_drop - (drop_backlog != '0);

      // Steps done before a blocking one keep their result.
      if (col_valid && wait_state == WAIT_IDLE) begin
        run_kind        <= v_kind;
        run_label       <= v_label;
        run_touch_drop  <= v_touch_drop;
        current_root    <= v_current_root;
        current_known   <= v_current_known;
        next_root       <= v_next_root;
        next_known      <= v_next_known;
        cache           <= merge_held ? joined : v_cache;
        cache_label     <= v_cache_label;
        cache_valid     <= v_cache_valid;
        cache_dirty     <= v_cache_dirty | merge_held;
        upper           <= v_upper;
        upper_label     <= v_upper_label;
        upper_valid     <= v_upper_valid;
        upper_dirty     <= v_upper_dirty;
        merge_held      <= merge_now;
        merge_held_sums <= merge_source;
      end else if (merge_held && wait_state == WAIT_IDLE) begin
        cache       <= joined;
        cache_dirty <= 1'b1;
        merge_held  <= 1'b0;
      end

      // Table operations
      case (wait_state)
        WAIT_IDLE: begin
          if (start_op) begin
            op_kind    <= want_op;
            op_label   <= want_label;
            op_keep    <= want_keep;
            op_next    <= want_next;
            wait_state <= WAIT_ADDRESS;
          end
        end
        WAIT_ADDRESS: begin
          wait_state <= WAIT_MACRO;
        end
        WAIT_MACRO: begin
          wait_state <= WAIT_DATA;
        end
        WAIT_DATA: begin
          wait_state <= WAIT_IDLE;
          if (read_linked) begin
            // Follow the link and redo the step with its target.
            if (op_next) begin
              next_root <= read_entry.link;
            end else begin
              current_root <= read_entry.link;
            end
          end else if (op_kind == OP_LOAD) begin
            cache       <= read_entry;
            cache_label <= op_label;
            cache_valid <= 1'b1;
            cache_dirty <= 1'b0;
          end else if (op_kind == OP_MERGE) begin
            // The last row and rightmost column of the joined region
            // need no update: the run that caused the merge sets them
            // when it ends.
            cache       <= joined;
            cache_dirty <= 1'b1;
            if (current_root == op_label) begin
              current_root <= op_keep;
            end
            if (next_root == op_label) begin
              next_root <= op_keep;
            end
          end else begin
            upper       <= read_entry;
            upper_label <= op_label;
            upper_valid <= 1'b1;
            upper_dirty <= 1'b0;
          end
        end
        default: begin
          wait_state <= WAIT_IDLE;
        end
      endcase

      // Column completion
      if (finish) begin
        tail_pending <= 1'b0;
        if (col_end) begin
          cache_valid   <= 1'b0;
          cache_dirty   <= 1'b0;
          upper_valid   <= 1'b0;
          upper_dirty   <= 1'b0;
          run_kind      <= RUN_NONE;
          current_known <= 1'b0;
          next_known    <= 1'b0;
        end else begin
          // Above run bookkeeping
          if (col_above_start) begin
            current_root  <= v_next_root;
            current_known <= v_next_known;
          end
          next_known <= 1'b0;

          // Fold at the run end
          if (run_end) begin
            run_kind       <= RUN_NONE;
            run_touch_drop <= 1'b0;
          end
          if (fold_here || peak_in_cache || tail_here) begin
            cache       <= joined;
            cache_dirty <= 1'b1;
          end
          if (fold_here) begin
            cache.last_row     <= row_tag;
            cache.right_column <= col_column;
            tail_pending       <= 1'b1;
          end

          // Peak sum of the label-row run under way
          if (col_label != '0) begin
            above_peaks <= ((up_left == '0) ? 12'sd0 : above_peaks) + peak_step;
          end

          // Closure, or the peak sum kept in the upper entry
          if (closes && close_in_cache) begin
            cache_valid <= 1'b0;
            cache_dirty <= 1'b0;
          end
          if (close_in_upper) begin
            upper       <= closed_upper;
            upper_valid <= ~closes;
            upper_dirty <= ~closes & (v_upper_dirty | (above_peaks != '0));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------
  assign close_push      = (finish & col_end) | close_queued | end_push;
  assign close_frame_end = finish & col_end;
  assign close_label     = close_root;
  assign region_drop     = (drop_backlog != '0);

  assign wb_valid  = finish & ~col_end;
  assign wb_column = col_column;

  always_comb begin
    logic [LABEL_W-1:0] label;
    label = '0;
    if (fg) begin
      label = (v_kind == RUN_LABELED) ? v_label : LABEL_DROPPED;
    end
    wb_word = {col_provisional, col_cand, label, col_wb_upgt, col_wb_resp};
  end

endmodule
