// ---------------------------------------------------------------
// minivet_pkg.sv  Kernel size and shared widths
// ---------------------------------------------------------------
package minivet_pkg;

  // Kernel size
  localparam int KERNEL_ROWS  = 9;
  localparam int K            = KERNEL_ROWS;
  localparam int KH           = (K - 1) / 2;
  localparam int LINE_BUFFERS = K - 1;

  // Horizontal reach
  localparam int REACH        = 16;
  localparam int OFFSET_W     = 5;

  // Data widths
  localparam int PIXEL_W      = 12;
  localparam int DIFF_W       = 13;
  localparam int SUM_W        = 22;
  localparam int RESP_W       = 12;
  localparam int SCALE_W      = 4;
  localparam int LABEL_W      = 8;

  // Frame coordinates
  localparam int COLUMN_W     = 11;
  localparam int ROW_W        = 11;

  // Memories
  localparam int LB_ADDR_W    = 10;
  localparam int LB_DATA_W    = 32;
  localparam int RT_ADDR_W    = 8;
  localparam int RT_DATA_W    = 64;

  // Records
  localparam int RECORD_W     = 64;
  localparam int RECORD_BYTES = 8;

endpackage
