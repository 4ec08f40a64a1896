// ----------------------------------------------------------------------------
// xcheck_pad_out_open.sv : output pad wrapper with its input open
// ----------------------------------------------------------------------------
module pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_pad (
    .c2p (),
    .pad (pad)
  );

endmodule
