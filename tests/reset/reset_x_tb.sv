// ---------------------------------------------------------------
// reset_x_tb.sv  Four-state check of the outputs after reset
// ---------------------------------------------------------------
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------
  localparam int      CLK_PERIOD_NS = 10;
  localparam realtime PIX_PERIOD_NS = 11.111;
  localparam realtime SPI_PERIOD_NS = 50.0;

  // The reset lasts eight periods of the slowest clock (spi_sclk), so every
  // domain sees several edges while it is held.
  localparam realtime RESET_NS      = 400.0;
  localparam int      WATCH_CYCLES  = 500;
  localparam int      REPORT_LIMIT  = 10;

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        pix_clk   = 1'b0;
  logic        pix_lv    = 1'b0;
  logic        pix_fv    = 1'b0;
  logic [11:0] pix_data  = '0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  wire         spi_miso;
  wire         rec_clk;
  wire         rec_valid;
  wire  [7:0]  rec_data;
  wire         frame_irq;

  minivet dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pix_clk   (pix_clk),
    .pix_lv    (pix_lv),
    .pix_fv    (pix_fv),
    .pix_data  (pix_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rec_clk   (rec_clk),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .frame_irq (frame_irq)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  always #(CLK_PERIOD_NS / 2.0) clk      = ~clk;
  always #(PIX_PERIOD_NS / 2.0) pix_clk  = ~pix_clk;
  always #(SPI_PERIOD_NS / 2.0) spi_sclk = ~spi_sclk;

  // ---------------------------------------------------------------
  // Output watch
  // ---------------------------------------------------------------
  // Outputs are sampled every nanosecond, half a nanosecond off the core
  // clock edges, so that zero-delay netlist events have settled.
  int unsigned samples       = 0;
  int unsigned unknowns      = 0;
  int unsigned rec_clk_edges = 0;
  logic        rec_clk_last;

  task automatic sample_outputs();
    logic [11:0] outputs;
    outputs = {rec_valid, rec_clk, frame_irq, spi_miso, rec_data};
    samples++;
    if (rec_clk === 1'b1 && rec_clk_last === 1'b0) begin
      rec_clk_edges++;
    end
    rec_clk_last = rec_clk;
    if ($isunknown(outputs)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("%t unknown output: rec_valid=%b rec_clk=%b frame_irq=%b spi_miso=%b rec_data=%b",
                 $realtime, rec_valid, rec_clk, frame_irq, spi_miso, rec_data);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    #(RESET_NS - CLK_PERIOD_NS + 0.5);

    // Last core cycle of the reset, then the release and the watch
    repeat (CLK_PERIOD_NS) begin
      sample_outputs();
      #1.0;
    end
    rst_n = 1'b1;
    repeat (WATCH_CYCLES * CLK_PERIOD_NS) begin
      sample_outputs();
      #1.0;
    end

    $display("reset check: %0d samples over %0d core cycles after release, %0d with an unknown output",
             samples, WATCH_CYCLES, unknowns);
    $display("reset check: %0d rising edges of rec_clk", rec_clk_edges);

    // The forwarded clock must run, or a design that never leaves reset
    // would pass unseen.
    if (unknowns != 0) begin
      $error("reset check failed: a control output is unknown after reset");
    end else if (rec_clk_edges < WATCH_CYCLES / 2 - 4) begin
      $error("reset check failed: rec_clk does not run at half the core clock");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
