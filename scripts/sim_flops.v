// Flip-flops with a delayed Q, for zero-delay netlist simulation in Icarus
`timescale 1ns / 10ps

// Behind a buffered clock tree the kit's zero-delay flops race, since a flop on a
// late leaf can take its neighbour's new Q on the same edge. The scripts rename
// each flop to its wrapper below, which delays Q by 100 ps.

module sim_sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  wire q;
  sg13g2_dfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q;
endmodule

module sim_sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  wire q;
  wire q_n;
  sg13g2_dfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module sim_sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q;
  sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module sim_sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q;
  wire q_n;
  sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module sim_sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  wire q;
  sg13g2_dfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q;
endmodule

module sim_sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  wire q;
  wire q_n;
  sg13g2_dfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module sim_sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q;
  sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module sim_sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q;
  wire q_n;
  sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule
