// Cancel pass behind its clock gate against a copy on an ungated clock
//
// Control and the sweep are shared and driven by the original side. The only
// output of the cancel unit that feeds them is wr_valid, and it is compared.
// Their other inputs are free, including sweep_start and sweep_done, so a
// cancel pass can begin a few cycles after reset.
module cancel_miter #(
  parameter int LANES = 10
) (
  input logic                clk,
  input logic                rst_n,
  input logic                region_ready,
  input logic [2:0]          region_limit,
  input logic                sweep_start,
  input logic                sweep_prime,
  input logic                sweep_done,
  input logic                peak_done,
  input logic                peak_found,
  input logic [7:0]          peak_code,
  input logic [23:0]         peak_energy,
  input logic [23:0]         peak_mean,
  input logic [14:0]         code_state,
  input logic                cordic_busy,
  input logic                cordic_done,
  input logic [15:0]         cordic_timing,
  input logic                report_room,
  input logic [14:0]         region_seed,
  input logic [8:0]          region_base,
  input logic [24*LANES-1:0] lane_energy,
  input logic [95:0]         rd_tile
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

  // Control and sweep, shared
  logic        cancel_start;
  logic        cancel_write;
  logic        cancel_clock_on;
  logic        cancel_done;
  logic        cancel_rd_valid;
  logic [1:0]  cancel_rd_word;

  rcd_control control (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .region_ready    (region_ready),
    .region_limit    (region_limit),
    .release_slot    (),
    .sweep_start     (),
    .sweep_prime     (),
    .sweep_done      (sweep_done),
    .peak_start      (),
    .peak_done       (peak_done),
    .peak_found      (peak_found),
    .peak_code       (peak_code),
    .peak_energy     (peak_energy),
    .peak_mean       (peak_mean),
    .reported_count  (),
    .reported_codes  (),
    .cancel_start    (cancel_start),
    .cancel_write    (cancel_write),
    .cancel_clock_on (cancel_clock_on),
    .cancel_done     (cancel_done),
    .cordic_start    (),
    .cordic_clock_on (),
    .cordic_busy     (cordic_busy),
    .cordic_done     (cordic_done),
    .cordic_timing   (cordic_timing),
    .report_room     (report_room),
    .report_push     (),
    .report_end      (),
    .report_code     (),
    .report_timing   (),
    .report_value    (),
    .report_count    ()
  );

  logic wr_valid;

  rcd_sweep #(
    .LANES (LANES)
  ) sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_start     (sweep_start),
    .sweep_prime     (sweep_prime),
    .region_seed     (region_seed),
    .region_base     (region_base),
    .sweep_done      (),
    .cancel_start    (cancel_start),
    .cancel_write    (cancel_write),
    .cancel_done     (cancel_done),
    .bank_read       (),
    .bank_read_addr  (),
    .bank_write      (),
    .bank_write_addr (),
    .lane_enable     (),
    .lane_seed_load  (),
    .lane_seed       (),
    .tile_valid      (),
    .tile_word       (),
    .lane_energy     (lane_energy),
    .cancel_rd_valid (cancel_rd_valid),
    .cancel_rd_word  (cancel_rd_word),
    .cancel_wr_valid (wr_valid),
    .sum_clear       (),
    .drain_write     (),
    .drain_addr      (),
    .drain_energy    ()
  );

  // Clock gates, original and mutant
  // scan_en is held low, as in service.
  logic cancel_clk;
  logic mutant_cancel_clk;

  rcd_clock_gate gate (
    .clk         (clk),
    .enable      (cancel_clock_on),
    .test_enable (1'b0),
    .gated_clk   (cancel_clk)
  );

  rcd_clock_gate_mutant gate_mutant (
    .clk         (clk),
    .enable      (cancel_clock_on),
    .test_enable (1'b0),
    .gated_clk   (mutant_cancel_clk)
  );

  // Cancel units, one behind each gate
  logic [95:0]        wr_tile;
  logic signed [31:0] slope0_re;
  logic signed [31:0] slope0_im;
  logic signed [31:0] slope1_re;
  logic signed [31:0] slope1_im;
  logic               mutant_wr_valid;
  logic [95:0]        mutant_wr_tile;
  logic signed [31:0] mutant_slope0_re;
  logic signed [31:0] mutant_slope0_im;
  logic signed [31:0] mutant_slope1_re;
  logic signed [31:0] mutant_slope1_im;

  rcd_cancel cancel (
    .clk        (cancel_clk),
    .rst_n      (rst_n),
    .start      (cancel_start),
    .code_state (code_state),
    .rd_valid   (cancel_rd_valid),
    .rd_word    (cancel_rd_word),
    .rd_tile    (rd_tile),
    .wr_valid   (wr_valid),
    .wr_tile    (wr_tile),
    .slope0_re  (slope0_re),
    .slope0_im  (slope0_im),
    .slope1_re  (slope1_re),
    .slope1_im  (slope1_im)
  );

  rcd_cancel mutant (
    .clk        (mutant_cancel_clk),
    .rst_n      (rst_n),
    .start      (cancel_start),
    .code_state (code_state),
    .rd_valid   (cancel_rd_valid),
    .rd_word    (cancel_rd_word),
    .rd_tile    (rd_tile),
    .wr_valid   (mutant_wr_valid),
    .wr_tile    (mutant_wr_tile),
    .slope0_re  (mutant_slope0_re),
    .slope0_im  (mutant_slope0_im),
    .slope1_re  (mutant_slope1_re),
    .slope1_im  (mutant_slope1_im)
  );

  // Outputs
  always_comb begin
    assert (mutant_wr_valid == wr_valid);
    assert (mutant_wr_tile == wr_tile);
    assert (mutant_slope0_re == slope0_re);
    assert (mutant_slope0_im == slope0_im);
    assert (mutant_slope1_re == slope1_re);
    assert (mutant_slope1_im == slope1_im);
  end

  // Invariants
  // The gate is open exactly while control is in CANCEL, and the sweep reads
  // for the cancel pass only inside that window.
  always_comb begin
    assert (cancel_clock_on == (control.state == 3'd4));
    if (cancel_start) begin
      assert (control.state == 3'd4);
    end
    assert (sweep.state inside {3'd0, 3'd1, 3'd2, 3'd3, 3'd4});
    if (sweep.state == 3'd4) begin
      assert (sweep.cycle <= 9'd296);
      assert (!cancel_done);
      assert (control.state == 3'd4);
    end
    if (cancel_done) begin
      assert (sweep.state == 3'd0);
      assert (control.state == 3'd4);
      assert (!cancel_start);
    end
    if (sweep.bank_read && sweep.read_cancel) begin
      assert (sweep.state == 3'd4 && sweep.cycle <= 9'd287);
    end
    for (int k = 0; k < 3; k++) begin
      if (sweep.tag_valid[k] && sweep.tag_cancel[k]) begin
        assert (sweep.state == 3'd4 && sweep.cycle <= 9'(288 + k));
      end
    end
  end

  // The pipeline of the original is empty before the gate closes.
  always_comb begin
    if (cancel.input_valid) begin
      assert (sweep.state == 3'd4 && sweep.cycle <= 9'd291);
    end
    if (cancel.sum_valid) begin
      assert (sweep.state == 3'd4 && sweep.cycle <= 9'd292);
    end
    if (cancel.product_valid || cancel.wr_valid) begin
      assert (sweep.state == 3'd4 && sweep.cycle <= 9'd293);
    end
    if (cancel.term_valid) begin
      assert (sweep.state == 3'd4 && sweep.cycle <= 9'd294);
    end
  end

  // With no word in flight, the estimate and the residual registers already
  // hold what another edge would load.
  always_comb begin
    if (!cancel.input_valid) begin
      assert (cancel.estimate[0] == cancel.tile_sum[0][14:2]);
      assert (cancel.estimate[1] == cancel.tile_sum[1][14:2]);
      if (!cancel.sum_valid) begin
        assert (cancel.wr_tile == cancel.residual);
      end
    end
  end

  // Both units match, except for the slope factors of an idle cycle. Each
  // idle edge swaps I and Q in swap_tones and forms products that no valid
  // flag carries into a sum.
  logic [71:0] swapped;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      swapped[24*p +: 24] = {cancel.swap_tones[24*p +: 12], cancel.swap_tones[24*p+12 +: 12]};
    end
  end

  always_comb begin
    assert (mutant.prbs_ahead == cancel.prbs_ahead);
    assert (mutant.input_valid == cancel.input_valid);
    assert (mutant.tones == cancel.tones);
    assert (mutant.tone_chips == cancel.tone_chips);
    assert (mutant.tone_symbol == cancel.tone_symbol);
    assert (mutant.sum_valid == cancel.sum_valid);
    assert (mutant.estimate[0] == cancel.estimate[0]);
    assert (mutant.estimate[1] == cancel.estimate[1]);
    assert (mutant.product_valid == cancel.product_valid);
    assert (mutant.term_valid == cancel.term_valid);
    for (int i = 0; i < 4; i++) begin
      assert (mutant.slope[i] == cancel.slope[i]);
    end
    assert (mutant.swap_tones == cancel.swap_tones || mutant.swap_tones == swapped);
    if (cancel.input_valid || cancel.sum_valid) begin
      assert (mutant.swap_tones == cancel.swap_tones);
    end
    if (cancel.product_valid) begin
      assert (mutant.negate == cancel.negate);
      assert (mutant.product_index == cancel.product_index);
      for (int m = 0; m < 6; m++) begin
        assert (mutant.product[m] == cancel.product[m]);
      end
    end
    if (cancel.term_valid) begin
      assert (mutant.term == cancel.term);
      assert (mutant.term_index == cancel.term_index);
    end
  end

endmodule
