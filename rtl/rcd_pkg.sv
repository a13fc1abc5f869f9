// Ranging PRBS helpers shared by the sweep, lanes, cancel and peak search
package rcd_pkg;

  // Rows of the 144-step transition matrix: bit i of row r is set when s[i]
  // of the old state feeds bit r of the new one. We got them by stepping
  // each of the 15 unit states through 144 steps of the generator.
  localparam logic [14:0] JUMP144_ROWS [15] = '{
    15'h4fbf, 15'h1fed, 15'h3fda, 15'h7fb4, 15'h7ffb,
    15'h7f65, 15'h7e59, 15'h7c21, 15'h78d1, 15'h7131,
    15'h62f1, 15'h4571, 15'h0a71, 15'h14e2, 15'h29c4
  };

  function automatic logic [3:0] prbs_chips4(input logic [14:0] state);
    logic [14:0] s;
    logic [3:0] bits;
    s = state;
    for (int n = 0; n < 4; n++) begin
      bits[n] = s[0] ^ s[3] ^ s[6] ^ s[14];
      s = {s[13:0], bits[n]};
    end
    return bits;
  endfunction

  function automatic logic [14:0] prbs_advance4(input logic [14:0] state);
    logic [3:0] bits;
    bits = prbs_chips4(state);
    return {state[10:0], bits[0], bits[1], bits[2], bits[3]};
  endfunction

  function automatic logic [14:0] prbs_jump144(input logic [14:0] state);
    logic [14:0] next;
    for (int r = 0; r < 15; r++) begin
      next[r] = ^(state & JUMP144_ROWS[r]);
    end
    return next;
  endfunction

endpackage
