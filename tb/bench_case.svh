// ---------------------------------------------------------------
// bench_case.svh  reader of one test case folder
// ---------------------------------------------------------------

class bench_case;

  string              error;
  longint             pixel_period_ps;
  longint             end_ns;
  bit                 subset;
  frame_command_t     frames[$];
  bit [11:0]          pixels[$];
  spi_command_t       spi[$];
  reset_command_t     resets[$];
  clock_stop_t        clock_stops[$];
  mode_command_t      modes[$];
  expected_record_t   expected[$];

  function new();
    error           = "";
    pixel_period_ps = 11111;
    end_ns          = -1;
    subset          = 0;
  endfunction

  function bit load(string folder);
    read_stimulus({folder, "/stim.txt"});
    if (error == "")
      read_expectation({folder, "/expect.txt"});
    return error == "";
  endfunction

  // ---------------------------------------------------------------
  // Word parsing
  // ---------------------------------------------------------------

  function void complain(string path, int line, string text);
    if (error == "")
      error = $sformatf("%s line %0d: %s", path, line, text);
  endfunction

  // Words of a line, with everything from '#' on taken as comment
  static function void split(string text, ref string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte character = (i < text.len()) ? text.getc(i) : 8'h20;
      bit  space     = character inside {8'h20, 8'h09, 8'h0a, 8'h0d, 8'h23};
      if (space && start >= 0) begin
        words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
      if (character == 8'h23)
        break;
    end
  endfunction

  static function bit is_decimal(string word);
    if (word.len() == 0 || word.len() > 18)
      return 0;
    for (int i = 0; i < word.len(); i++)
      if (!(word.getc(i) inside {["0":"9"]}))
        return 0;
    return 1;
  endfunction

  static function bit is_hex(string word, int digits);
    if (word.len() != digits)
      return 0;
    for (int i = 0; i < word.len(); i++)
      if (!(word.getc(i) inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 0;
    return 1;
  endfunction

  static function longint decimal(string word);
    longint value = 0;
    for (int i = 0; i < word.len(); i++)
      value = value * 10 + (word.getc(i) - "0");
    return value;
  endfunction

  static function bit [63:0] hex(string word);
    bit [63:0] value = 0;
    for (int i = 0; i < word.len(); i++) begin
      byte character = word.getc(i);
      value = value << 4;
      if (character inside {["0":"9"]})
        value[3:0] = 4'(character - "0");
      else if (character inside {["a":"f"]})
        value[3:0] = 4'(character - "a" + 10);
      else
        value[3:0] = 4'(character - "A" + 10);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------
  // stim.txt
  // ---------------------------------------------------------------

  function void read_stimulus(string path);
    int      file;
    string   text;
    string   words[$];
    int      number    = 0;
    int      rows_left = 0;
    int      width     = 0;
    longint  last_time = 0;
    longint  time_ns;

    file = $fopen(path, "r");
    if (file == 0) begin
      complain(path, 0, "cannot be opened");
      return;
    end

    while (error == "") begin
      text = "";
      if ($fgets(text, file) == 0)
        break;
      number++;
      split(text, words);
      if (words.size() == 0)
        continue;

      // pixel rows of the open frame
      if (rows_left > 0) begin
        if (words[0] != "row" || words.size() != width + 1) begin
          complain(path, number, $sformatf("expected a row of %0d pixels", width));
          break;
        end
        for (int i = 1; i <= width; i++) begin
          if (!is_hex(words[i], 3)) begin
            complain(path, number, $sformatf("pixel '%s' is not three hex digits", words[i]));
            break;
          end
          pixels.push_back(12'(hex(words[i])));
        end
        rows_left--;
        continue;
      end

      if (words[0] == "pixclk") begin
        if (words.size() != 2 || !is_decimal(words[1]) || decimal(words[1]) < 2000)
          complain(path, number, "expected 'pixclk P' with P in ps");
        else
          pixel_period_ps = decimal(words[1]);
        continue;
      end

      // every other command starts with its time
      if (words.size() < 2 || !is_decimal(words[1])) begin
        complain(path, number, $sformatf("'%s' needs a time in ns", words[0]));
        break;
      end
      time_ns = decimal(words[1]);
      if (time_ns < last_time)
        complain(path, number, "commands are not sorted by time");
      last_time = time_ns;

      case (words[0])
        "frame": begin
          frame_command_t frame;
          if (words.size() != 5 || !is_decimal(words[2]) || !is_decimal(words[3]) || !is_decimal(words[4])) begin
            complain(path, number, "expected 'frame T W H HB'");
            break;
          end
          frame.time_ns     = time_ns;
          frame.width       = int'(decimal(words[2]));
          frame.height      = int'(decimal(words[3]));
          frame.blanking    = int'(decimal(words[4]));
          frame.first_pixel = pixels.size();
          frame.line        = number;
          if (frame.width < 1 || frame.width > 2048 || frame.height < 1 || frame.height > 2048)
            complain(path, number, "frame size outside 1 to 2048");
          if (frame.blanking < 8)
            complain(path, number, "line blanking below 8 pix_clk cycles");
          frames.push_back(frame);
          width     = frame.width;
          rows_left = frame.height;
        end
        "spiw", "spir", "spinz", "spicut": begin
          spi_command_t command;
          int           size;
          command.kind    = (words[0] == "spiw") ? SPI_WRITE :
                            (words[0] == "spir") ? SPI_READ :
                            (words[0] == "spinz") ? SPI_NONZERO : SPI_CUT;
          size            = (command.kind == SPI_WRITE || command.kind == SPI_NONZERO) ? 4 : 5;
          command.time_ns = time_ns;
          command.line    = number;
          command.data    = '0;
          command.mask    = '1;
          command.clocks  = (command.kind == SPI_WRITE) ? 40 : 48;
          if (words.size() != size || !is_hex(words[2], 2)) begin
            complain(path, number, $sformatf("wrong fields for '%s'", words[0]));
            break;
          end
          command.address = int'(hex(words[2]));
          if (command.address > 127)
            complain(path, number, "address above 0x7f");
          if (command.kind == SPI_NONZERO) begin
            if (!is_hex(words[3], 8))
              complain(path, number, "mask is not eight hex digits");
            command.mask = 32'(hex(words[3]));
          end else begin
            if (!is_hex(words[3], 8))
              complain(path, number, "data is not eight hex digits");
            command.data = 32'(hex(words[3]));
          end
          if (command.kind == SPI_READ) begin
            if (!is_hex(words[4], 8))
              complain(path, number, "mask is not eight hex digits");
            command.mask = 32'(hex(words[4]));
          end
          if (command.kind == SPI_CUT) begin
            if (!is_decimal(words[4]) || decimal(words[4]) > 48)
              complain(path, number, "clock count of 'spicut' is not 0 to 48");
            command.clocks = int'(decimal(words[4]));
          end
          spi.push_back(command);
        end
        "rst": begin
          reset_command_t reset;
          if (words.size() != 3 || !is_decimal(words[2]) || decimal(words[2]) == 0) begin
            complain(path, number, "expected 'rst T DUR'");
            break;
          end
          reset.time_ns     = time_ns;
          reset.duration_ns = decimal(words[2]);
          resets.push_back(reset);
        end
        "pixstop": begin
          clock_stop_t stop;
          if (words.size() != 3 || !is_decimal(words[2]) || decimal(words[2]) == 0) begin
            complain(path, number, "expected 'pixstop T DUR'");
            break;
          end
          stop.time_ns     = time_ns;
          stop.duration_ns = decimal(words[2]);
          clock_stops.push_back(stop);
        end
        "testmode", "testrec": begin
          mode_command_t mode;
          if (words.size() != 4 || !(words[2] inside {"0", "1"}) || !(words[3] inside {"0", "1"})) begin
            complain(path, number, $sformatf("expected '%s T TEST_MODE SCAN_EN'", words[0]));
            break;
          end
          mode.time_ns   = time_ns;
          mode.test_mode = (words[2] == "1");
          mode.scan_en   = (words[3] == "1");
          mode.at_record = (words[0] == "testrec");
          modes.push_back(mode);
        end
        "end": begin
          if (words.size() != 2)
            complain(path, number, "expected 'end T'");
          end_ns = time_ns;
        end
        default:
          complain(path, number, $sformatf("unknown command '%s'", words[0]));
      endcase
    end

    if (rows_left > 0)
      complain(path, number, "the last frame has fewer rows than its height");
    if (end_ns < 0)
      complain(path, number, "no 'end' command");
    $fclose(file);
  endfunction

  // ---------------------------------------------------------------
  // expect.txt
  // ---------------------------------------------------------------

  function void read_expectation(string path);
    int      file;
    string   text;
    string   words[$];
    int      number = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      complain(path, 0, "cannot be opened");
      return;
    end

    while (error == "") begin
      expected_record_t record;
      text = "";
      if ($fgets(text, file) == 0)
        break;
      number++;
      split(text, words);
      if (words.size() == 0)
        continue;

      if (words[0] == "mode") begin
        if (words.size() != 2 || words[1] != "subset" || expected.size() != 0)
          complain(path, number, "only 'mode subset' is known, ahead of every record");
        subset = 1;
        continue;
      end

      if (words[0] != "rec" || words.size() != 6 || !is_decimal(words[1]) || !is_hex(words[2], 16)
          || !is_decimal(words[3]) || !is_decimal(words[4]) || !(words[5] inside {"0", "1", "2"})) begin
        complain(path, number, "expected 'rec F HHHHHHHHHHHHHHHH RR CC ISO'");
        break;
      end
      record.frame    = int'(decimal(words[1]));
      record.value    = hex(words[2]);
      record.row      = int'(decimal(words[3]));
      record.column   = int'(decimal(words[4]));
      record.isolated = (words[5] != "0");
      record.last_row = (words[5] == "2");
      record.line     = number;
      expected.push_back(record);
    end
    $fclose(file);
  endfunction

endclass
