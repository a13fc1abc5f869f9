// One code lane of the sweep. The lane steps its own PRBS, signs the four
// tones of each broadcast tile with its chips, sums and rounds them (stage
// 4), saturates the rounded sums to 10 bits and squares them (stage 5), and
// adds both squares into a saturating energy accumulator (stage 6). The
// accumulator holds its value after the pass until the next seed load.
module rcd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed_load,
  input  logic [14:0] seed,
  input  logic        tile_valid,
  input  logic [1:0]  tile_word,
  input  logic [95:0] tile,
  output logic [23:0] energy
);

  import rcd_pkg::*;

  localparam logic [23:0] ENERGY_MAX = 24'hffffff;

  // Chip generator
  // The register holds the state four steps ahead, so the chips of the
  // current tile are its low bits and no XOR sits in front of the adders.
  logic [14:0] prbs_ahead;
  logic [3:0]  chips;

  assign chips = {prbs_ahead[0], prbs_ahead[1], prbs_ahead[2], prbs_ahead[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_ahead <= '0;
    end else if (seed_load) begin
      prbs_ahead <= prbs_advance4(seed);
    end else if (tile_valid && tile_word == 2'd3) begin
      prbs_ahead <= prbs_advance4(prbs_ahead);
    end
  end

  // Stage 4: signed tile sums, index 0 for I and 1 for Q
  // A chip of -1 inverts the tone and adds one. The four carry-ins and the
  // rounding offset of 8 join the same adder tree, and only the bits above
  // the rounding point are kept.
  logic [3:0]         carry_in;
  logic signed [14:0] tile_sum_next [2];

  always_comb begin
    carry_in = 4'd8;
    for (int p = 0; p < 4; p++) begin
      carry_in = carry_in + 4'(chips[p]);
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      tile_sum_next[c] = 15'(carry_in);
      for (int p = 0; p < 4; p++) begin
        tile_sum_next[c] = tile_sum_next[c] + (15'(signed'(tile[24*p+12*c +: 12])) ^ {15{chips[p]}});
      end
    end
  end

  logic               stage4_valid;
  logic signed [10:0] rounded [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      rounded <= '{default: '0};
    end else begin
      stage4_valid <= tile_valid && !seed_load;
      rounded[0] <= tile_sum_next[0][14:4];
      rounded[1] <= tile_sum_next[1][14:4];
    end
  end

  // Stage 5: saturation and squares
  // Only +512 leaves the 10-bit range, because a tile sum lies within -8192
  // to +8192. A negative R is squared through its inverted bits m, as
  // R * R = m * m + 2m + 1, which keeps the negation out of the squarer. The
  // squarer adds each cross product once, shifted up by one bit.
  logic signed [9:0]  clamped [2];
  logic [8:0]         magnitude [2];
  logic [18:0]        square_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      clamped[c] = (rounded[c] > 11'sd511) ? 10'sd511 : rounded[c][9:0];
      magnitude[c] = clamped[c][8:0] ^ {9{clamped[c][9]}};
      square_next[c] = clamped[c][9] ? {9'd0, magnitude[c], 1'b1} : 19'd0;
      for (int i = 0; i < 9; i++) begin
        square_next[c] = square_next[c] + (((19'(magnitude[c] >> (i + 1)) << (2 * i + 2)) | (19'd1 << (2 * i))) & {19{magnitude[c][i]}});
      end
    end
  end

  logic        stage5_valid;
  logic [18:0] square [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      square <= '{default: '0};
    end else begin
      stage5_valid <= stage4_valid && !seed_load;
      square <= square_next;
    end
  end

  // Stage 6: saturating accumulate
  logic [24:0] energy_next;

  assign energy_next = 25'(energy) + 25'(square[0]) + 25'(square[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (seed_load) begin
      energy <= '0;
    end else if (stage5_valid) begin
      energy <= energy_next[24] ? ENERGY_MAX : energy_next[23:0];
    end
  end

endmodule
