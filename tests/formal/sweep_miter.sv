// Sweep and metric store against the mutant sweep, with the lane energies free
//
// The lanes see only sweep outputs that are compared, so one free energy
// vector stands for the lanes of both sides. drain_addr and drain_energy go
// only to the metric store, so they are compared where the store uses them.
module sweep_miter #(
  parameter int LANES = 10
) (
  input logic                clk,
  input logic                rst_n,
  input logic                sweep_start,
  input logic                sweep_prime,
  input logic [14:0]         region_seed,
  input logic [8:0]          region_base,
  input logic                cancel_start,
  input logic                cancel_write,
  input logic                cancel_wr_valid,
  input logic [24*LANES-1:0] lane_energy,
  input logic                rd_en,
  input logic [7:0]          rd_addr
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

  // Sweep, original and mutant
  logic                 sweep_done;
  logic                 cancel_done;
  logic                 bank_read;
  logic [8:0]           bank_read_addr;
  logic                 bank_write;
  logic [8:0]           bank_write_addr;
  logic [LANES-1:0]     lane_enable;
  logic                 lane_seed_load;
  logic [15*LANES-1:0]  lane_seed;
  logic                 tile_valid;
  logic [1:0]           tile_word;
  logic                 cancel_rd_valid;
  logic [1:0]           cancel_rd_word;
  logic                 sum_clear;
  logic                 drain_write;
  logic [7:0]           drain_addr;
  logic [23:0]          drain_energy;
  logic                 mutant_sweep_done;
  logic                 mutant_cancel_done;
  logic                 mutant_bank_read;
  logic [8:0]           mutant_bank_read_addr;
  logic                 mutant_bank_write;
  logic [8:0]           mutant_bank_write_addr;
  logic [LANES-1:0]     mutant_lane_enable;
  logic                 mutant_lane_seed_load;
  logic [15*LANES-1:0]  mutant_lane_seed;
  logic                 mutant_tile_valid;
  logic [1:0]           mutant_tile_word;
  logic                 mutant_cancel_rd_valid;
  logic [1:0]           mutant_cancel_rd_word;
  logic                 mutant_sum_clear;
  logic                 mutant_drain_write;
  logic [7:0]           mutant_drain_addr;
  logic [23:0]          mutant_drain_energy;

  rcd_sweep #(
    .LANES (LANES)
  ) sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .sweep_start     (sweep_start),
    .sweep_prime     (sweep_prime),
    .region_seed     (region_seed),
    .region_base     (region_base),
    .sweep_done      (sweep_done),
    .cancel_start    (cancel_start),
    .cancel_write    (cancel_write),
    .cancel_done     (cancel_done),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .lane_enable     (lane_enable),
    .lane_seed_load  (lane_seed_load),
    .lane_seed       (lane_seed),
    .tile_valid      (tile_valid),
    .tile_word       (tile_word),
    .lane_energy     (lane_energy),
    .cancel_rd_valid (cancel_rd_valid),
    .cancel_rd_word  (cancel_rd_word),
    .cancel_wr_valid (cancel_wr_valid),
    .sum_clear       (sum_clear),
    .drain_write     (drain_write),
    .drain_addr      (drain_addr),
    .drain_energy    (drain_energy)
  );

  rcd_sweep_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .sweep_start     (sweep_start),
    .sweep_prime     (sweep_prime),
    .region_seed     (region_seed),
    .region_base     (region_base),
    .sweep_done      (mutant_sweep_done),
    .cancel_start    (cancel_start),
    .cancel_write    (cancel_write),
    .cancel_done     (mutant_cancel_done),
    .bank_read       (mutant_bank_read),
    .bank_read_addr  (mutant_bank_read_addr),
    .bank_write      (mutant_bank_write),
    .bank_write_addr (mutant_bank_write_addr),
    .lane_enable     (mutant_lane_enable),
    .lane_seed_load  (mutant_lane_seed_load),
    .lane_seed       (mutant_lane_seed),
    .tile_valid      (mutant_tile_valid),
    .tile_word       (mutant_tile_word),
    .lane_energy     (lane_energy),
    .cancel_rd_valid (mutant_cancel_rd_valid),
    .cancel_rd_word  (mutant_cancel_rd_word),
    .cancel_wr_valid (cancel_wr_valid),
    .sum_clear       (mutant_sum_clear),
    .drain_write     (mutant_drain_write),
    .drain_addr      (mutant_drain_addr),
    .drain_energy    (mutant_drain_energy)
  );

  // Metric stores, one behind each sweep
  logic [23:0] rd_data;
  logic [31:0] energy_sum;
  logic [23:0] mutant_rd_data;
  logic [31:0] mutant_energy_sum;

  rcd_metric_store store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .checks_on    (1'b0),
    .sum_clear    (sum_clear),
    .drain_write  (drain_write),
    .drain_addr   (drain_addr),
    .drain_energy (drain_energy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .energy_sum   (energy_sum)
  );

  rcd_metric_store mutant_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .checks_on    (1'b0),
    .sum_clear    (mutant_sum_clear),
    .drain_write  (mutant_drain_write),
    .drain_addr   (mutant_drain_addr),
    .drain_energy (mutant_drain_energy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (mutant_rd_data),
    .energy_sum   (mutant_energy_sum)
  );

  // Outputs
  always_comb begin
    assert (mutant_sweep_done == sweep_done);
    assert (mutant_cancel_done == cancel_done);
    assert (mutant_bank_read == bank_read);
    assert (mutant_bank_read_addr == bank_read_addr);
    assert (mutant_bank_write == bank_write);
    assert (mutant_bank_write_addr == bank_write_addr);
    assert (mutant_lane_enable == lane_enable);
    assert (mutant_lane_seed_load == lane_seed_load);
    assert (mutant_lane_seed == lane_seed);
    assert (mutant_tile_valid == tile_valid);
    assert (mutant_tile_word == tile_word);
    assert (mutant_cancel_rd_valid == cancel_rd_valid);
    assert (mutant_cancel_rd_word == cancel_rd_word);
    assert (mutant_sum_clear == sum_clear);
    assert (mutant_drain_write == drain_write);
    assert (mutant_energy_sum == energy_sum);
  end

  // Store macro pins
  // The macros are cut out, so their pins are compared in place of rd_data.
  // A_DIN is compared only in a write, because the macro ignores it otherwise.
  always_comb begin
    assert (mutant_store.macro_enable == store.macro_enable);
    assert (mutant_store.macro_write == store.macro_write);
    assert (mutant_store.macro_addr == store.macro_addr);
    if (store.macro_enable && store.macro_write) begin
      assert (mutant_store.macro_wdata == store.macro_wdata);
    end
    assert (mutant_store.macro_read == store.macro_read);
  end

  // Invariants
  // Every sweep register outside the drain matches.
  always_comb begin
    assert (mutant.state == sweep.state);
    assert (mutant.cycle == sweep.cycle);
    assert (mutant.code_base == sweep.code_base);
    assert (mutant.write_enable == sweep.write_enable);
    assert (mutant.read_cancel == sweep.read_cancel);
    assert (mutant.tag_valid == sweep.tag_valid);
    assert (mutant.tag_cancel == sweep.tag_cancel);
    assert (mutant.chain_run == sweep.chain_run);
    assert (mutant.chain_restart == sweep.chain_restart);
    assert (mutant.chain_step == sweep.chain_step);
    assert (mutant.chain == sweep.chain);
    for (int i = 0; i < 4; i++) begin
      assert (mutant.tag_word[i] == sweep.tag_word[i]);
    end
    for (int l = 0; l < LANES; l++) begin
      assert (mutant.seed[l] == sweep.seed[l]);
    end
  end

  // A drain is quiet once it has no steps left or has reached code 256. It
  // never wraps past code 511, so a quiet drain stays quiet until the next
  // capture.
  logic original_quiet;
  logic mutant_quiet;
  logic drain_same;

  assign original_quiet = (sweep.drain_left == 5'd0) || sweep.drain_code[8];
  assign mutant_quiet = (mutant.drain_left == 5'd0) || mutant.drain_code[8];

  always_comb begin
    drain_same = (mutant.drain_left == sweep.drain_left) && (mutant.drain_code == sweep.drain_code);
    for (int l = 0; l < LANES; l++) begin
      drain_same = drain_same && (mutant.hold[l] == sweep.hold[l]);
    end
  end

  always_comb begin
    assert (sweep.state inside {3'd0, 3'd1, 3'd2, 3'd3, 3'd4});
    assert (sweep.code_base < 9'd256);
    assert (sweep.code_base == 9'd0 || sweep.code_base >= 9'(LANES));
    if (sweep.state == 3'd1) begin
      assert (sweep.cycle == 9'd0);
    end
    if (sweep.state == 3'd2) begin
      assert (sweep.cycle <= 9'd150);
    end
    assert (sweep.drain_left <= 5'(LANES));
    assert (mutant.drain_left <= 5'(LANES));
    assert (10'(sweep.drain_code) + 10'(sweep.drain_left) <= 10'd512);
    assert (10'(mutant.drain_code) + 10'(mutant.drain_left) <= 10'd512);
    assert (drain_same || (original_quiet && mutant_quiet));

    // The original drain is quiet before the first pass of a sweep.
    if (sweep.state inside {3'd0, 3'd1, 3'd4} || (sweep.state == 3'd2 && sweep.code_base == 9'd0 && sweep.cycle == 9'd0)) begin
      assert (original_quiet);
    end
  end

endmodule
