// Carry tree of the widest adders, built from the kit's AO21 and AND2 cells.
//
// Release 3.0's measurement (plan, *Speed grade*) found the CORDIC's iteration adders mapped by ABC to about 36
// levels of NAND2 and NAND3: the area script's mapping keeps no structure of the prefix tree that Yosys builds for
// an adder. A carry tree given here as cells stays a tree of log2(WIDTH) levels, since ABC maps only the generic
// gates around it; sizing and repair later treat its cells as any others.
//
// Only adders of 36 bits and more take this map. In release 3.0's RTL those are exactly the CORDIC's two iteration
// adders (x and y, the only 36-bit adders of Yosys's coarse synthesis; the next widest has 34 bits, in the control
// unit); every other adder keeps the platform's map.
(* techmap_celltype = "$lcu" *)
module _70_lcu_cells (P, G, CI, CO);
  parameter WIDTH = 2;
  (* force_downto *) input [WIDTH-1:0] P, G;
  input CI;
  (* force_downto *) output [WIDTH-1:0] CO;

  localparam LEVELS = $clog2(WIDTH);
  wire _TECHMAP_FAIL_ = WIDTH < 36;
  wire [1023:0] _TECHMAP_DO_ = "proc; opt_clean";

  // Level i holds the group generate and propagate of each bit over 2**i bits; bit 0 takes the carry in first.
  wire [(LEVELS+1)*WIDTH-1:0] g;
  wire [(LEVELS+1)*WIDTH-1:0] p;

  genvar i, j;
  generate
    sg13g2_a21o_1 carry_in (.A1(P[0]), .A2(CI), .B1(G[0]), .X(g[0]));
    assign p[0] = P[0];
    assign g[WIDTH-1:1] = G[WIDTH-1:1];
    assign p[WIDTH-1:1] = P[WIDTH-1:1];
    for (i = 0; i < LEVELS; i = i + 1) begin : level
      for (j = 0; j < WIDTH; j = j + 1) begin : bit
        if (j >= 2**i) begin : node
          sg13g2_a21o_1 lcu_generate (.A1(p[i*WIDTH+j]), .A2(g[i*WIDTH+j-2**i]), .B1(g[i*WIDTH+j]),
                                      .X(g[(i+1)*WIDTH+j]));
          // A group that already reaches bit 0 needs no propagate above this level.
          if (j >= 2**(i+1)) begin : propagate
            sg13g2_and2_1 lcu_propagate (.A(p[i*WIDTH+j]), .B(p[i*WIDTH+j-2**i]), .X(p[(i+1)*WIDTH+j]));
          end else begin : reached
            assign p[(i+1)*WIDTH+j] = 1'b0;
          end
        end else begin : pass
          assign g[(i+1)*WIDTH+j] = g[i*WIDTH+j];
          assign p[(i+1)*WIDTH+j] = p[i*WIDTH+j];
        end
      end
    end
  endgenerate

  assign CO = g[LEVELS*WIDTH +: WIDTH];
endmodule
