// ---------------------------------------------------------------
// minivet.sv  Chip top with pad ring cells and core
// ---------------------------------------------------------------
module minivet (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        pix_clk,
  input  wire        pix_lv,
  input  wire        pix_fv,
  input  wire [11:0] pix_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        rec_clk,
  output wire        rec_valid,
  output wire [7:0]  rec_data,
  output wire        frame_irq
);

  // ---------------------------------------------------------------
  // Core side of the pads
  // ---------------------------------------------------------------
  logic        clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        pix_clk_core;
  logic        pix_lv_core;
  logic        pix_fv_core;
  logic [11:0] pix_data_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        rec_clk_core;
  logic        rec_valid_core;
  logic [7:0]  rec_data_core;
  logic        frame_irq_core;

  // ---------------------------------------------------------------
  // North: clock, reset and test
  // ---------------------------------------------------------------
  pad_in u_pad_clk       (.pad(clk),       .p2c(clk_core));
  pad_in u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_core));
  pad_in u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  pad_in u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_core));

  // ---------------------------------------------------------------
  // West: sensor port
  // ---------------------------------------------------------------
  pad_in u_pad_pix_clk     (.pad(pix_clk),      .p2c(pix_clk_core));
  pad_in u_pad_pix_lv      (.pad(pix_lv),       .p2c(pix_lv_core));
  pad_in u_pad_pix_fv      (.pad(pix_fv),       .p2c(pix_fv_core));
  pad_in u_pad_pix_data_0  (.pad(pix_data[0]),  .p2c(pix_data_core[0]));
  pad_in u_pad_pix_data_1  (.pad(pix_data[1]),  .p2c(pix_data_core[1]));
  pad_in u_pad_pix_data_2  (.pad(pix_data[2]),  .p2c(pix_data_core[2]));
  pad_in u_pad_pix_data_3  (.pad(pix_data[3]),  .p2c(pix_data_core[3]));
  pad_in u_pad_pix_data_4  (.pad(pix_data[4]),  .p2c(pix_data_core[4]));
  pad_in u_pad_pix_data_5  (.pad(pix_data[5]),  .p2c(pix_data_core[5]));
  pad_in u_pad_pix_data_6  (.pad(pix_data[6]),  .p2c(pix_data_core[6]));
  pad_in u_pad_pix_data_7  (.pad(pix_data[7]),  .p2c(pix_data_core[7]));
  pad_in u_pad_pix_data_8  (.pad(pix_data[8]),  .p2c(pix_data_core[8]));
  pad_in u_pad_pix_data_9  (.pad(pix_data[9]),  .p2c(pix_data_core[9]));
  pad_in u_pad_pix_data_10 (.pad(pix_data[10]), .p2c(pix_data_core[10]));
  pad_in u_pad_pix_data_11 (.pad(pix_data[11]), .p2c(pix_data_core[11]));

  // ---------------------------------------------------------------
  // East: record port and interrupt
  // ---------------------------------------------------------------
  pad_out u_pad_rec_clk     (.pad(rec_clk),     .c2p(rec_clk_core));
  pad_out u_pad_rec_valid   (.pad(rec_valid),   .c2p(rec_valid_core));
  pad_out u_pad_rec_data_0  (.pad(rec_data[0]), .c2p(rec_data_core[0]));
  pad_out u_pad_rec_data_1  (.pad(rec_data[1]), .c2p(rec_data_core[1]));
  pad_out u_pad_rec_data_2  (.pad(rec_data[2]), .c2p(rec_data_core[2]));
  pad_out u_pad_rec_data_3  (.pad(rec_data[3]), .c2p(rec_data_core[3]));
  pad_out u_pad_rec_data_4  (.pad(rec_data[4]), .c2p(rec_data_core[4]));
  pad_out u_pad_rec_data_5  (.pad(rec_data[5]), .c2p(rec_data_core[5]));
  pad_out u_pad_rec_data_6  (.pad(rec_data[6]), .c2p(rec_data_core[6]));
  pad_out u_pad_rec_data_7  (.pad(rec_data[7]), .c2p(rec_data_core[7]));
  pad_out u_pad_frame_irq   (.pad(frame_irq),   .c2p(frame_irq_core));

  // ---------------------------------------------------------------
  // South: SPI
  // ---------------------------------------------------------------
  pad_in  u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  pad_in  u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  pad_in  u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  pad_out u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // ---------------------------------------------------------------
  // Supply pads
  // ---------------------------------------------------------------
  // Their side and order along the edge are set by the pad ring table.
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_0     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_1     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_2     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_3     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_4     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_5     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_6     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_7     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_8     ();
  (* keep *) pad_supply #(.KIND("VDD")  ) u_pad_vdd_9     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_0     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_1     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_2     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_3     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_4     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_5     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_6     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_7     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_8     ();
  (* keep *) pad_supply #(.KIND("VSS")  ) u_pad_vss_9     ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_0   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_1   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_2   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_3   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_4   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_5   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_6   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_7   ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_8   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_0   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_1   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_2   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_3   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_4   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_5   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_6   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_7   ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_8   ();

  // ---------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------
  minivet_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .pix_clk   (pix_clk_core),
    .pix_lv    (pix_lv_core),
    .pix_fv    (pix_fv_core),
    .pix_data  (pix_data_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .rec_clk   (rec_clk_core),
    .rec_valid (rec_valid_core),
    .rec_data  (rec_data_core),
    .frame_irq (frame_irq_core)
  );

endmodule
