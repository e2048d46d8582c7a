// ---------------------------------------------------------------
// sync_fifo.sv  Small single-clock register FIFO
// ---------------------------------------------------------------
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             store_open;
  logic             do_push;
  logic             do_pop;

  assign empty      = (count == '0);
  assign store_open = (count != ($clog2(DEPTH) + 1)'(DEPTH));
  assign do_push    = push & store_open;
  assign do_pop     = pop & ~empty;
  assign pop_data   = store[read_ptr];

  // Storage
  // The entry at the write pointer is free unless the FIFO is full, so it
  // takes the push data in every such cycle. Its enable then comes from
  // the count alone, and a late push request only moves the pointer. A
  // gated FIFO clocks that entry alone, through a gate of its own.
  if (GATED) begin : g_gated
    logic [DEPTH-1:0] entry_clk;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (store_open & (write_ptr == PTR_W'(i))),
        .test_enable (scan_en),
        .gclk        (entry_clk[i])
      );

      logic [WIDTH-1:0] word;

      always_ff @(posedge entry_clk[i]) begin
        word <= push_data;
      end

      assign store[i] = word;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (store_open) begin
        store[write_ptr] <= push_data;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + do_push - do_pop;
    end
  end

endmodule
