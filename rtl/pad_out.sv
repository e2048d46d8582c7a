// ---------------------------------------------------------------
// pad_out.sv  Output pad cell, 16 mA drive
// ---------------------------------------------------------------
module pad_out (
  output wire  pad,
  input  logic c2p
);

  // Kept even where the core leaves the pin unread, so the ring stays whole.
  (* keep *)
  sg13g2_IOPadOut16mA u_pad (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
