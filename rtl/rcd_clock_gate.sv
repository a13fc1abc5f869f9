// Latch-based clock gate, held open in scan shift
module rcd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

  // Gate check
  // Most gated registers would load the same value again on an extra edge, so
  // a gate stuck open changes no output and only this check sees it. An
  // unknown enable at power-up, before the first reset, is no fault.
  always_ff @(posedge gated_clk) begin
    assert (enable !== 1'b0 || test_enable !== 1'b0)
      else $error("rcd_clock_gate: clock edge while the gate enable is low");
  end

endmodule
