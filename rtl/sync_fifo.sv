// ---------------------------------------------------------------
// sync_fifo.sv  Small single-clock register FIFO
// ---------------------------------------------------------------
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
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
  logic             do_push;
  logic             do_pop;

  assign empty    = (count == '0);
  assign do_push  = push & (count != ($clog2(DEPTH) + 1)'(DEPTH));
  assign do_pop   = pop & ~empty;
  assign pop_data = store[read_ptr];

  // Storage
  // The entry at the write pointer is free unless the FIFO is full, so it
  // takes the push data in every such cycle. Its enable then comes from
  // the count alone, and a late push request only moves the pointer.
  always_ff @(posedge clk) begin
    if (count != ($clog2(DEPTH) + 1)'(DEPTH)) begin
      store[write_ptr] <= push_data;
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
