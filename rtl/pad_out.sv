// ----------------------------------------------------------------------------
// pad_out.sv : 16 mA output pad cell wrapper
// ----------------------------------------------------------------------------
module pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_pad (
    .c2p (core),
    .pad (pad)
  );

endmodule
