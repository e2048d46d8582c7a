// ---------------------------------------------------------------
// reset_ctrl.sv  Reset synchronizers and soft reset sequencer
// ---------------------------------------------------------------
module reset_ctrl (
  input  logic clk,
  input  logic pix_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset_req,
  input  logic rec_busy,
  output logic soft_reset_active,
  output logic rst_regs_n,
  output logic rst_core_n,
  output logic rst_rec_n,
  output logic rst_pix_n,
  output logic rst_pix_chip_n
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  // Chip reset in the core clock domain
  reset_sync u_regs_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_regs_n)
  );

  // Soft reset sequencer
  logic       waiting;
  logic [4:0] hold_count;
  logic       hold_start;
  logic       core_release;

  assign hold_start = waiting & ~rec_busy;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      waiting <= 1'b0;
    end else if (hold_start) begin
      waiting <= 1'b0;
    end else if (soft_reset_req & (hold_count == 5'd0)) begin
      waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      hold_count <= '0;
    end else if (hold_start) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      core_release <= 1'b0;
    end else begin
      core_release <= ~hold_start & (hold_count <= 5'd1);
    end
  end

  assign soft_reset_active = waiting | (hold_count != 5'd0);

  // Pipeline and record port resets
  reset_mux u_core_bypass (
    .rst0_n    (core_release),
    .rst1_n    (rst_n),
    .sel       (test_mode),
    .rst_n_out (rst_core_n)
  );

  assign rst_rec_n  = rst_core_n;

  // Pixel side reset
  // Asserted at once by either reset and released on pix_clk, so both
  // sides of the pixel FIFO leave a soft reset cleared together.
  logic pix_arst_n;

  assign pix_arst_n = rst_n & (core_release | test_mode);

  // Chip reset alone on pix_clk, for the overflow count
  reset_sync u_pix_chip_sync (
    .clk       (pix_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_pix_chip_n)
  );

  reset_sync u_pix_sync (
    .clk       (pix_clk),
    .arst_n    (pix_arst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_pix_n)
  );

endmodule
