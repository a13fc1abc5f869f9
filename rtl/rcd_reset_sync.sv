// Reset synchronizer with an early port gate and a late internal reset
module rcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_enable,
  output logic rst_core_n,
  output logic checks_on
);

  logic meta_n;
  logic sync_n;
  logic hold_n;
  logic core_n;

  // The four stages carry no reset, so rst_n is sampled on both edges.
  // The synchronizer pair must drive nothing but the next stage and the port gate.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
    hold_n <= sync_n;
    core_n <= hold_n;
  end

  // Test bypass
  assign port_enable = test_mode ? rst_n : sync_n;
  assign rst_core_n = test_mode ? rst_n : core_n;

  // The raw input keeps the RTL assertions quiet until the first reset has
  // passed through, because every flop, the synchronizer too, powers up random.
  assign checks_on = rst_n & rst_core_n;

endmodule
