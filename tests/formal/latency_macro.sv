// Tone bank macro of the latency proof: the synchronous read of port B
//
// Behavioural model of RM_IHPSG13_2P_512x32_c2_bm_bist as the kit's own
// model describes port B: at a clock edge with B_MEN and B_REN the output
// register at B_DOUT takes the word at B_ADDR, or B_DIN when B_WEN is set too,
// and it holds that word until the next read. The array itself is left out.
// stored_word stands for the word at B_ADDR in the current cycle, and
// latency.sby drives it from a free input of the miter, so every read returns
// an arbitrary word, as it would from arbitrary contents. Writes on either
// port only change contents, which are arbitrary anyway, and port A never
// reads.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Driven by latency.sby after flattening
  logic [31:0] stored_word;
  logic [31:0] b_dout;

  // The BIST port is held off and every mask bit is set, as in
  // rcd_sram_2p_512x32.
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      b_dout <= B_WEN ? B_DIN : stored_word;
    end
  end

  assign B_DOUT = b_dout;
  assign A_DOUT = '0;

endmodule
