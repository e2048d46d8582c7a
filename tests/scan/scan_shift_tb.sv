// ---------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ---------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain count and lengths from the chain report
  `include "scan_chains.svh"

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------
  localparam int CLK_PERIOD_NS = 40;
  localparam int CHECKED_BITS  = 256;
  localparam int REPORT_LIMIT  = 4;

  // Pattern bits are compared from the moment the first one reaches the
  // chain's output, so every chain gets at least CHECKED_BITS compared.
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + CHECKED_BITS;

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------
  // spi_cs_n is held idle (high) and rst_n inactive. In test mode every
  // reset of the chip is rst_n itself, so no chip select may clear a flop.
  logic       clk_drive = 1'b0;
  logic [7:0] scan_in   = '0;

  wire        clk       = clk_drive;
  wire        rst_n     = 1'b1;
  wire        test_mode = 1'b1;
  wire        scan_en   = 1'b1;
  wire        pix_clk   = 1'b0;
  wire        pix_lv    = 1'b0;
  wire        pix_fv    = 1'b0;
  wire [11:0] pix_data  = {4'b0000, scan_in};
  wire        spi_sclk  = 1'b0;
  wire        spi_cs_n  = 1'b1;
  wire        spi_mosi  = 1'b0;
  wire        spi_miso;
  wire        rec_clk;
  wire        rec_valid;
  wire [7:0]  rec_data;
  wire        frame_irq;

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

  always #(CLK_PERIOD_NS / 2.0) clk_drive = ~clk_drive;

  // ---------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------
  // One 16-bit LFSR per chain, each from its own seed. The sequence never
  // repeats within the run, so a chain one flop short or long shows.
  logic [7:0] pattern  [SHIFT_CYCLES];
  logic [7:0] observed [SHIFT_CYCLES];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return state[0] ? ((state >> 1) ^ 16'hB400) : (state >> 1);
  endfunction

  initial begin
    logic [15:0] state [CHAIN_COUNT];
    foreach (state[chain]) begin
      state[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        pattern[cycle][chain] = state[chain][0];
        state[chain]          = lfsr_step(state[chain]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------
  // Each falling edge first samples the chain outputs left by the last
  // rising edge, then presents the next scan input bit.
  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_drive);
      observed[cycle] = rec_data;
      scan_in         = pattern[cycle];
    end
    check_chains();
    $finish;
  end

  // ---------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------
  // The bit presented before rising edge n+1 is in flop L of the chain
  // after edge n+L, so it is sampled at falling edge n+L.
  function automatic int delay_seen(int chain);
    for (int delay = 1; delay <= SHIFT_CYCLES - 64; delay++) begin
      bit match = 1'b1;
      for (int cycle = SHIFT_CYCLES - 64; cycle < SHIFT_CYCLES; cycle++) begin
        if (observed[cycle][chain] !== pattern[cycle - delay][chain]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check_chains();
    int failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length     = CHAIN_LENGTH[chain];
      int compared   = 0;
      int mismatches = 0;
      for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
        compared++;
        if (observed[cycle][chain] !== pattern[cycle - length][chain]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("scan chain %0d: cycle %0d shows %b, expected %b", chain, cycle,
                     observed[cycle][chain], pattern[cycle - length][chain]);
          end
        end
      end
      $display("scan chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, length, compared, mismatches);
      if (mismatches != 0) begin
        int delay = delay_seen(chain);
        failed_chains++;
        if (delay > 0) begin
          $display("scan chain %0d: the pattern leaves after %0d cycles", chain, delay);
        end else begin
          $display("scan chain %0d: the pattern never leaves the chain", chain);
        end
      end
    end
    if (failed_chains != 0) begin
      $error("scan check failed: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end else begin
      $display("SCAN CHECK PASS");
    end
  endtask

endmodule
