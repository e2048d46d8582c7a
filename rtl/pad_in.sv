// ---------------------------------------------------------------
// pad_in.sv  Input pad cell
// ---------------------------------------------------------------
module pad_in (
  input  wire  pad,
  output logic p2c
);

  // Kept even where the core leaves the pin unread, so the ring stays whole.
  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
