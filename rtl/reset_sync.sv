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

  // In test mode the soft resets must not clear these flops, which shift in a scan chain
  assign clear_n = test_mode ? por_n : rst_in_n;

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
  assign rst_out_n = test_mode ? por_n : stage2;

endmodule
