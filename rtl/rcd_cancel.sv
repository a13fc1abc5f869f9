// Estimate and cancel for the chosen code. Each word read from the banks is
// despread with the code's chips, the four tones are averaged into the tile
// estimate, and the residuals x - c E go back to the banks three cycles after
// the read. The same word feeds the phase slope: six multipliers form the
// real parts of conj(d_p) d_(p+1) in the cycle after the read and the
// imaginary parts in the cycle after that, which relies on reads coming at
// most every other cycle.
module rcd_cancel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [14:0]        code_state,
  input  logic               rd_valid,
  input  logic [1:0]         rd_word,
  input  logic [95:0]        rd_tile,
  output logic               wr_valid,
  output logic [95:0]        wr_tile,
  output logic signed [31:0] slope0_re,
  output logic signed [31:0] slope0_im,
  output logic signed [31:0] slope1_re,
  output logic signed [31:0] slope1_im
);

  import rcd_pkg::*;

  // Chip generator, four steps ahead as in the lanes
  logic [14:0] prbs_ahead;
  logic [3:0]  chips;

  assign chips = {prbs_ahead[0], prbs_ahead[1], prbs_ahead[2], prbs_ahead[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_ahead <= '0;
    end else if (start) begin
      prbs_ahead <= prbs_advance4(code_state);
    end else if (rd_valid && rd_word == 2'd3) begin
      prbs_ahead <= prbs_advance4(prbs_ahead);
    end
  end

  // Input register
  // The word stays here for two cycles, so the residual stage and the
  // imaginary slope products read the tones from it too.
  logic        input_valid;
  logic [95:0] tones;
  logic [3:0]  tone_chips;
  logic        tone_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      tones <= '0;
      tone_chips <= '0;
      tone_symbol <= 1'b0;
    end else begin
      input_valid <= rd_valid;
      if (rd_valid) begin
        tones <= rd_tile;
        tone_chips <= chips;
        tone_symbol <= rd_word[1];
      end
    end
  end

  logic signed [11:0] tone [4][2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tone[p][0] = tones[24*p +: 12];
      tone[p][1] = tones[24*p+12 +: 12];
    end
  end

  // Tile estimates, index 0 for I and 1 for Q
  // Despreading by -1 inverts the tone and adds one. The carry-ins and the
  // rounding offset of 2 join the adder tree.
  logic [2:0]         carry_in;
  logic signed [14:0] tile_sum [2];

  always_comb begin
    carry_in = 3'd2;
    for (int p = 0; p < 4; p++) begin
      carry_in = carry_in + 3'(tone_chips[p]);
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      tile_sum[c] = 15'(carry_in);
      for (int p = 0; p < 4; p++) begin
        tile_sum[c] = tile_sum[c] + (15'(tone[p][c]) ^ {15{tone_chips[p]}});
      end
    end
  end

  logic               sum_valid;
  logic signed [12:0] estimate [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      estimate <= '{default: '0};
    end else begin
      sum_valid <= input_valid;
      estimate[0] <= tile_sum[0][14:2];
      estimate[1] <= tile_sum[1][14:2];
    end
  end

  // Residuals
  logic signed [13:0] difference [4][2];
  logic [95:0]        residual;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 2; c++) begin
        if (tone_chips[p]) begin
          difference[p][c] = 14'(tone[p][c]) + 14'(estimate[c]);
        end else begin
          difference[p][c] = 14'(tone[p][c]) - 14'(estimate[c]);
        end
        if (difference[p][c] > 14'sd2047) begin
          residual[24*p+12*c +: 12] = 12'h7ff;
        end else if (difference[p][c] < -14'sd2048) begin
          residual[24*p+12*c +: 12] = 12'h800;
        end else begin
          residual[24*p+12*c +: 12] = difference[p][c][11:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_tile <= '0;
    end else begin
      wr_valid <= sum_valid;
      wr_tile <= residual;
    end
  end

  // Second slope factors
  // This copy of tones 1 to 3 feeds the multipliers without a select: it
  // loads with the read, then swaps I and Q for the imaginary products.
  logic [71:0] swap_tones;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_tones <= '0;
    end else if (rd_valid) begin
      swap_tones <= rd_tile[95:24];
    end else begin
      for (int p = 0; p < 3; p++) begin
        swap_tones[24*p +: 24] <= {swap_tones[24*p +: 12], swap_tones[24*p+12 +: 12]};
      end
    end
  end

  // Slope products
  // The multipliers run on offset-binary factors u = a + 2048, so they stay
  // unsigned, as a * b = ua * ub - 2048 (ua + ub) + 2^22. The chip signs
  // are applied in the sum.
  logic [11:0]        offset_a [6];
  logic [11:0]        offset_b [6];
  logic signed [23:0] product_next [6];
  logic [5:0]         negate_next;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int c = 0; c < 2; c++) begin
        offset_a[2*p+c] = {~tone[p][c][11], tone[p][c][10:0]};
        offset_b[2*p+c] = {~swap_tones[24*p+12*c+11], swap_tones[24*p+12*c +: 11]};
      end
      negate_next[2*p] = tone_chips[p] ^ tone_chips[p+1];
      negate_next[2*p+1] = tone_chips[p] ^ tone_chips[p+1] ^ !input_valid;
    end
    for (int m = 0; m < 6; m++) begin
      product_next[m] = 24'(offset_a[m] * offset_b[m]) - (24'(offset_a[m]) << 11) - (24'(offset_b[m]) << 11) + 24'(1 << 22);
    end
  end

  logic signed [23:0] product [6];
  logic [5:0]         negate;
  logic               product_valid;
  logic [1:0]         product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '{default: '0};
      negate <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
    end else begin
      product <= product_next;
      negate <= negate_next;
      product_valid <= input_valid || sum_valid;
      product_index <= {tone_symbol, !input_valid};
    end
  end

  // Word terms
  // A product with a negative chip sign is inverted and its one is added
  // with the others.
  logic [2:0]         negate_count;
  logic signed [25:0] term_next;

  always_comb begin
    negate_count = '0;
    for (int m = 0; m < 6; m++) begin
      negate_count = negate_count + 3'(negate[m]);
    end
  end

  always_comb begin
    term_next = 26'(negate_count);
    for (int m = 0; m < 6; m++) begin
      term_next = term_next + (26'(product[m]) ^ {26{negate[m]}});
    end
  end

  logic signed [25:0] term;
  logic               term_valid;
  logic [1:0]         term_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
      term_valid <= 1'b0;
      term_index <= '0;
    end else begin
      term <= term_next;
      term_valid <= product_valid;
      term_index <= product_index;
    end
  end

  // Slope sums, indexed by {symbol, imaginary}
  logic signed [31:0] slope [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '{default: '0};
    end else if (start) begin
      slope <= '{default: '0};
    end else if (term_valid) begin
      slope[term_index] <= slope[term_index] + 32'(term);
    end
  end

  assign slope0_re = slope[0];
  assign slope0_im = slope[1];
  assign slope1_re = slope[2];
  assign slope1_im = slope[3];

endmodule
