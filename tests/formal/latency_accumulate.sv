// The accumulate of rcd_lane closes in one cycle
//
// The plan, section *Sweep and lane pipeline*: the lane's energy register
// takes its energy plus the two stage 5 squares, saturated at 24 bits, in
// every cycle a tile is valid. Here the lane runs alone on its own clock,
// which covers every pattern of enabled edges behind its gate, with every
// input free. At each edge the energy after the edge must be the saturated
// sum of the energy and the squares before it when stage5_valid is set, 0 at
// a seed load and the old energy otherwise. Each check reads the registers
// of the one cycle before, so no path may take a second cycle. With
// ARITHMETIC set it also proves the arithmetic of stages 4 and 5 that the
// latency proof assumes.
module latency_accumulate #(
  // Set by the arithmetic task of latency.sby
  parameter bit ARITHMETIC = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        seed_load,
  input  logic [14:0] seed,
  input  logic        tile_valid,
  input  logic [1:0]  tile_word,
  input  logic [95:0] tile
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic [23:0] energy;

  rcd_lane u_lane (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .seed_load  (seed_load),
    .seed       (seed),
    .tile_valid (tile_valid),
    .tile_word  (tile_word),
    .tile       (tile),
    .energy     (energy)
  );

  // Reference arithmetic
  `include "latency_reference.svh"

  // The next energy, from the lane's stage 5 registers and energy
  logic [23:0] energy_expected;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      energy_expected <= '0;
    end else if (seed_load) begin
      energy_expected <= '0;
    end else if (u_lane.stage5_valid) begin
      energy_expected <= accumulate(energy, u_lane.square[0], u_lane.square[1]);
    end else begin
      energy_expected <= energy;
    end
  end

  always_comb begin
    if (started) begin
      assert (energy == energy_expected);
    end
  end

  // Arithmetic of stages 4 and 5
  // The latency proof assumes these facts, so that its solver need not prove
  // the lane's arithmetic again in every step: the adder tree gives tile_sum
  // of the tile and the chips, the rounded tile sum never falls below -512,
  // since a tile sum lies within -8,184 to +8,200, and the squarer gives the
  // square of the sum saturated to 10 bits.
  always_comb begin
    if (ARITHMETIC && started) begin
      for (int c = 0; c < 2; c++) begin
        assert (u_lane.tile_sum_next[c][14:4] == tile_sum(tile, u_lane.chips, c));
        assert (u_lane.rounded[c] >= -11'sd512);
        assert (u_lane.square_next[c] == square_of(u_lane.rounded[c]));
      end
    end
  end

endmodule
