// ---------------------------------------------------------------
// minivet_tb_pkg.sv  testbench types, case reader and scoreboard
// ---------------------------------------------------------------

package minivet_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Stimulus and expectation entries
  // ---------------------------------------------------------------

  typedef enum {SPI_WRITE, SPI_READ, SPI_NONZERO, SPI_CUT} spi_kind_e;

  typedef struct {
    spi_kind_e   kind;
    longint      time_ns;
    int          address;
    bit [31:0]   data;
    bit [31:0]   mask;
    int          clocks;
    int          line;
  } spi_command_t;

  typedef struct {
    longint      time_ns;
    int          width;
    int          height;
    int          blanking;
    int          first_pixel;
    int          line;
  } frame_command_t;

  typedef struct {
    longint      time_ns;
    longint      duration_ns;
  } reset_command_t;

  typedef struct {
    longint      time_ns;
    longint      duration_ns;
  } clock_stop_t;

  typedef struct {
    longint      time_ns;
    bit          test_mode;
    bit          scan_en;
    bit          at_record;
  } mode_command_t;

  typedef struct {
    int          frame;
    bit [63:0]   value;
    int          row;
    int          column;
    bit          isolated;
    bit          last_row;
    int          line;
  } expected_record_t;

  // Record fields, most significant first
  function automatic string describe_record(bit [63:0] value);
    return $sformatf("flux %0d count %0d blend %0d overflow %0d x %0d/16 y %0d/16",
                     value[63:42], value[41:32], value[31], value[30], value[29:15], value[14:0]);
  endfunction

  `include "bench_case.svh"
  `include "record_scoreboard.svh"

endpackage
