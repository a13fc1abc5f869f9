// One copy of the broadcast tile register for a group of four lanes
module rcd_broadcast #(
  parameter int WIDTH = 96
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [WIDTH-1:0]           tile_d,
  (* keep *) output logic [WIDTH-1:0] tile_q
);

  // The keep goes on the process because Yosys puts it on the flops from
  // there. On the signal alone it does not stop flat synthesis from merging
  // the copies, which have equal inputs.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_q <= '0;
    end else begin
      tile_q <= tile_d;
    end
  end

endmodule
