// Reference arithmetic of the latency proofs, included in latency_miter.sv
// and latency_accumulate.sv
//
// Plain formulations of the lane's stages 4 to 6 as the plan states them,
// written independently of rcd_lane's adder tree and squarer.

// Tile sum of one component (0 for I, 1 for Q) rounded at bit 4: the
// 12-bit components of the four tones, each negated where its chip is 1,
// plus 8, divided by 16 and rounded down. The sum lies within -8,184 to
// +8,200, so 15 bits hold it.
function automatic logic signed [10:0] tile_sum(input logic [95:0] tile, input logic [3:0] chips, input int c);
  logic signed [14:0] sum;
  logic signed [14:0] tone;
  sum = 15'sd8;
  for (int p = 0; p < 4; p++) begin
    tone = 15'(signed'(tile[24 * p + 12 * c +: 12]));
    sum = chips[p] ? sum - tone : sum + tone;
  end
  return sum[14:4];
endfunction

// Square of a tile sum limited to the 10-bit range
function automatic logic [18:0] square_of(input logic signed [10:0] sum);
  logic signed [9:0]  limited;
  logic signed [19:0] product;
  limited = (sum > 11'sd511) ? 10'sd511 : (sum < -11'sd512) ? -10'sd512 : sum[9:0];
  product = limited * limited;
  return product[18:0];
endfunction

// Energy plus two squares, saturated at 24 bits
function automatic logic [23:0] accumulate(input logic [23:0] energy_in, input logic [18:0] square_i,
                                            input logic [18:0] square_q);
  logic [25:0] total;
  total = 26'(energy_in) + 26'(square_i) + 26'(square_q);
  return (total > 26'hffffff) ? 24'hffffff : total[23:0];
endfunction
