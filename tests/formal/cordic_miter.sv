// CORDIC against its mutant
module cordic_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               start,
  input logic signed [31:0] p0_re,
  input logic signed [31:0] p0_im,
  input logic signed [31:0] p1_re,
  input logic signed [31:0] p1_im
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Original and mutant
  logic               original_busy;
  logic               original_done;
  logic signed [15:0] original_timing;
  logic               mutant_busy;
  logic               mutant_done;
  logic signed [15:0] mutant_timing;

  rcd_cordic original (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .p0_re  (p0_re),
    .p0_im  (p0_im),
    .p1_re  (p1_re),
    .p1_im  (p1_im),
    .busy   (original_busy),
    .done   (original_done),
    .timing (original_timing)
  );

  rcd_cordic_mutant mutant (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .p0_re  (p0_re),
    .p0_im  (p0_im),
    .p1_re  (p1_re),
    .p1_im  (p1_im),
    .busy   (mutant_busy),
    .done   (mutant_done),
    .timing (mutant_timing)
  );

  // Outputs
  always_comb begin
    assert (mutant_busy == original_busy);
    assert (mutant_done == original_done);
    assert (mutant_timing == original_timing);
  end

  // Invariants
  // turn_step may differ only while the sequence is idle.
  always_comb begin
    assert (mutant.shift == original.shift);
    assert (mutant.x == original.x);
    assert (mutant.y == original.y);
    assert (mutant.z == original.z);
    if (original.busy) begin
      assert (mutant.turn_step == original.turn_step);
    end
  end

endmodule
