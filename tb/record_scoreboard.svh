// ---------------------------------------------------------------
// record_scoreboard.svh  record order, value and latency checks
// ---------------------------------------------------------------

class record_scoreboard;

  expected_record_t   expected[$];
  bit                 subset;
  int                 next;
  int                 received;
  int                 skipped;
  longint             core_period_ps;
  longint             pixel_period_ps;
  int                 latency_limit;
  int                 latency_max;
  int                 latency_last;
  int                 latency_count;
  int                 last_row_max;
  int                 last_row_count;

  // Sample time of column 0 and width, per enabled frame and row
  realtime            row_time[longint];
  int                 frame_width[int];

  function new(expected_record_t expected[$], bit subset, longint core_period_ps, longint pixel_period_ps);
    this.expected        = expected;
    this.subset          = subset;
    this.core_period_ps  = core_period_ps;
    this.pixel_period_ps = pixel_period_ps;
    next                 = 0;
    received             = 0;
    skipped              = 0;
    latency_limit        = 80;
    latency_max          = -1;
    latency_last         = -1;
    latency_count        = 0;
    last_row_max         = -1;
    last_row_count       = 0;
  endfunction

  function void note_row(int frame, int row, int width, realtime sampled);
    row_time[longint'(frame) * 4096 + row] = sampled;
    frame_width[frame]                      = width;
  endfunction

  function int missing();
    return expected.size() - next;
  endfunction

  // ---------------------------------------------------------------
  // One arriving record; returns an error text or ""
  // ---------------------------------------------------------------

  function string accept(bit [63:0] value, realtime last_byte);
    int found = -1;
    received++;

    if (next >= expected.size())
      return $sformatf("unexpected record %0d: 0x%016h (%s)", received, value, describe_record(value));

    if (subset) begin
      for (int i = next; i < expected.size(); i++)
        if (expected[i].value == value) begin
          found = i;
          break;
        end
    end else if (expected[next].value == value) begin
      found = next;
    end

    if (found < 0)
      return $sformatf("record %0d is 0x%016h (%s), expected 0x%016h (%s) of expect.txt line %0d",
                       received, value, describe_record(value), expected[next].value,
                       describe_record(expected[next].value), expected[next].line);

    skipped += found - next;
    next     = found + 1;
    if (expected[found].isolated)
      return measure(expected[found], last_byte);
    return "";
  endfunction

  // Core cycles from the reference pixel's sampling edge to the last byte's edge, rounded up
  function string measure(expected_record_t record, realtime last_byte);
    longint   key = longint'(record.frame) * 4096 + record.row;
    realtime  reference_time;
    longint   delay_ps;
    int       cycles;

    if (!row_time.exists(key) || record.column >= frame_width[record.frame])
      return $sformatf("reference pixel (frame %0d, row %0d, column %0d) of expect.txt line %0d was never driven",
                       record.frame, record.row, record.column, record.line);
    reference_time = row_time[key] + (realtime'(record.column * pixel_period_ps) / 1000.0);
    delay_ps       = longint'((last_byte - reference_time) * 1000.0 + 0.5);
    if (delay_ps <= 0)
      return $sformatf("record of expect.txt line %0d left before its reference pixel arrived", record.line);
    cycles         = int'((delay_ps + core_period_ps - 1) / core_period_ps);

    // Regions of the last searched row wait for the frame end, and are held
    // to one line time on top of the limit.
    if (record.last_row) begin
      last_row_count++;
      if (cycles > last_row_max)
        last_row_max = cycles;
      if (cycles > frame_width[record.frame] + 100)
        return $sformatf("record of expect.txt line %0d in the last searched row took %0d core cycles from the frame's last pixel, limit %0d",
                         record.line, cycles, frame_width[record.frame] + 100);
      return "";
    end

    latency_count++;
    latency_last = cycles;
    if (cycles > latency_max)
      latency_max = cycles;
    if (cycles > latency_limit)
      return $sformatf("record of expect.txt line %0d took %0d core cycles from its reference pixel, limit %0d",
                       record.line, cycles, latency_limit);
    return "";
  endfunction

endclass
