// ---------------------------------------------------------------
// region_table.sv  Region entries in two single-port macros
// ---------------------------------------------------------------
module region_table import minivet_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Labeler port, always served
  input  logic                label_req,
  input  logic                label_write,
  input  logic [LABEL_W-1:0]  label_addr,
  input  logic [127:0]        label_wdata,

  // Record port, served in free cycles
  input  logic                record_req,
  input  logic [LABEL_W-1:0]  record_addr,
  output logic                record_grant,
  output logic                record_rvalid,

  output logic [127:0]        rdata
);

  logic               enable;
  logic               write;
  logic [LABEL_W-1:0] addr;
  logic [63:0]        low_data;
  logic [63:0]        high_data;
  logic               record_read_1;

  assign record_grant = record_req & ~label_req;
  assign enable       = label_req | record_req;
  assign write        = label_req & label_write;
  assign addr         = label_req ? label_addr : record_addr;

  sram_1p_256x64 u_rt_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (enable),
    .wr        (write),
    .addr      (addr),
    .wr_data   (label_wdata[63:0]),
    .rd_data   (low_data)
  );

  sram_1p_256x64 u_rt_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (enable),
    .wr        (write),
    .addr      (addr),
    .wr_data   (label_wdata[127:64]),
    .rd_data   (high_data)
  );

  // Read data registered at the pins
  always_ff @(posedge clk) begin
    rdata <= {high_data, low_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_read_1 <= 1'b0;
      record_rvalid <= 1'b0;
    end else begin
      record_read_1 <= record_grant;
      record_rvalid <= record_read_1;
    end
  end

endmodule
