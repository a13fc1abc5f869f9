// CORDIC with the zero test against release 1.0
module cordic_zero_miter (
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

  // New unit and release 1.0
  logic               busy;
  logic               done;
  logic signed [15:0] timing;
  logic               release_busy;
  logic               release_done;
  logic signed [15:0] release_timing;

  rcd_cordic cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .p0_re  (p0_re),
    .p0_im  (p0_im),
    .p1_re  (p1_re),
    .p1_im  (p1_im),
    .busy   (busy),
    .done   (done),
    .timing (timing)
  );

  rcd_cordic_release cordic_release (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .p0_re  (p0_re),
    .p0_im  (p0_im),
    .p1_re  (p1_re),
    .p1_im  (p1_im),
    .busy   (release_busy),
    .done   (release_done),
    .timing (release_timing)
  );

  // Zero V at the last start, and done since then
  logic signed [35:0] start_re;
  logic signed [35:0] start_im;
  logic               vector_zero;
  logic               finished;

  assign start_re = 36'(p0_re) + 36'(p1_re);
  assign start_im = 36'(p0_im) + 36'(p1_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_zero <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      vector_zero <= start_re == '0 && start_im == '0;
      finished <= 1'b0;
    end else if (done) begin
      finished <= 1'b1;
    end
  end

  // Outputs
  always_comb begin
    assert (busy == release_busy);
    assert (done == release_done);
    if (done || finished) begin
      if (vector_zero) begin
        assert (timing == 16'sd0);
      end else begin
        assert (timing == release_timing);
      end
    end
  end

  // Invariants
  // The two sequences and datapaths are the same.
  always_comb begin
    assert (cordic.turn_step == cordic_release.turn_step);
    assert (cordic.shift == cordic_release.shift);
    assert (cordic.x == cordic_release.x);
    assert (cordic.y == cordic_release.y);
    assert (cordic.z == cordic_release.z);
  end

  // Vector bounds
  // Iteration s adds at most 2^(32-s) to x, so x stays at or below
  // 3 * 2^32 - 2^(33-s) and the 36-bit adders never wrap.
  localparam logic signed [35:0] LIMIT = 36'sd1 <<< 32;

  logic signed [35:0] x_limit;

  assign x_limit = 3 * LIMIT - (36'sd1 <<< (6'd33 - 6'(cordic.shift)));

  always_comb begin
    if (vector_zero) begin
      assert (cordic.x == '0 && cordic.y == '0);
    end
    if (done) begin
      assert (!busy && cordic.shift == 4'd0);
    end
    if (done || finished) begin
      assert (!busy);
      if (!vector_zero) begin
        assert (cordic.x > 36'sd0);
      end
    end
    if (busy && cordic.turn_step) begin
      assert (cordic.shift == 4'd0);
      assert (cordic.x >= -LIMIT && cordic.x <= LIMIT);
      assert (cordic.y >= -LIMIT && cordic.y <= LIMIT);
      assert (vector_zero == (cordic.x == '0 && cordic.y == '0));
    end
    if (busy && !cordic.turn_step) begin
      assert (cordic.x >= 36'sd0 && cordic.x <= x_limit);
      assert (cordic.y >= -LIMIT && cordic.y <= LIMIT);
      if (!vector_zero && cordic.shift == 4'd0) begin
        assert (cordic.x != '0 || cordic.y != '0);
      end
      if (!vector_zero && cordic.shift != 4'd0) begin
        assert (cordic.x > 36'sd0);
      end
    end
  end

endmodule
