// ----------------------------------------------------------------------------
// lane_write_probe.sv : counts lane clocks opened for a write alone
// ----------------------------------------------------------------------------
module lane_write_probe (
  input logic core_clk,
  input logic lane_enable,
  input logic sample_go,
  input logic in_valid,
  input logic stage2_valid,
  input logic stage3_valid
);

  longint opened     = 0;
  longint write_only = 0;

  always @(posedge core_clk) begin
    if (lane_enable)
      opened++;
    if (lane_enable && !(sample_go || in_valid || stage2_valid || stage3_valid))
      write_only++;
  end

  final
    $display("lane probe %m: clock opened %0d cycles, %0d of them for a write alone",
             opened, write_only);

endmodule

bind lane lane_write_probe u_write_probe (.*);
