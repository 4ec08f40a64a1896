// ----------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronous release
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic por_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // Both selects are kit mux cells so that test_mode = 0 cuts rst_n off
  // structurally; synthesis folded the plain operator into gates that a
  // crossing search could not see through.

  // In test mode the soft resets must not clear these flops, which shift in a scan chain
  sg13g2_mux2_2 u_clear_select (
    .A0 (rst_in_n),
    .A1 (por_n),
    .S  (test_mode),
    .X  (clear_n)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode hands every flop straight to the reset pin
  sg13g2_mux2_2 u_bypass_select (
    .A0 (stage2),
    .A1 (por_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
