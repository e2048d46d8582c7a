// ---------------------------------------------------------------
// pix_fifo.sv  Asynchronous pixel FIFO, 32 entries, Gray pointers
// ---------------------------------------------------------------
module pix_fifo #(
  parameter int WIDTH = 15
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  localparam int DEPTH = 32;
  localparam int PTR_W = 6;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_sync;

  // ---------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------
  assign wr_bin_next = wr_bin + 1'b1;

  // Each entry is clocked through a gate of its own, and only when written.
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (wr_en & (wr_bin[PTR_W-2:0] == (PTR_W-1)'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign full = (wr_gray == {~rd_gray_sync[PTR_W-1:PTR_W-2], rd_gray_sync[PTR_W-3:0]});

  // ---------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_data     = entry[rd_bin[PTR_W-2:0]];
  assign empty       = (rd_gray == wr_gray_sync);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------
  for (genvar i = 0; i < PTR_W; i++) begin : gen_pointer_sync
    sync_2ff u_wr_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
    sync_2ff u_rd_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

endmodule
