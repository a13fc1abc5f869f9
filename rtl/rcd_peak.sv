// Peak search over the metric store. The search reads the 256 energies in
// code order, one a cycle, and keeps the largest energy above the bar, which
// starts at the threshold (S x F) >> 12. A strict compare keeps the lower
// code on a tie. Codes already reported for the region are skipped. The
// PRBS state of each code is stepped along with the reads, so the state of
// the chosen code is ready when the search ends.
module rcd_peak #(
  parameter int RD_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] energy_sum,
  input  logic [7:0]  factor,
  input  logic [14:0] seed,
  input  logic [2:0]  reported_count,
  input  logic [23:0] reported_codes,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [23:0] rd_data,
  output logic        done,
  output logic        found,
  output logic [7:0]  code,
  output logic [23:0] energy,
  output logic [23:0] mean,
  output logic [14:0] code_state
);

  import rcd_pkg::*;

  logic [RD_LATENCY-1:0] data_valid;
  logic                  search_busy;
  logic                  search_clk;

  // Search clock
  // Outside a search every register holds, so the unit runs only from start
  // until done has fallen again.
  assign search_busy = start | rd_en | (|data_valid) | done;

  rcd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (search_busy),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  // Read addresses
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else if (start) begin
      rd_en <= 1'b1;
      rd_addr <= '0;
    end else if (rd_en) begin
      rd_en <= rd_addr != 8'd255;
      rd_addr <= rd_addr + 8'd1;
    end
  end

  // Read data valid, delayed with the store
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else if (start) begin
      data_valid <= '0;
    end else begin
      data_valid <= RD_LATENCY'({data_valid, rd_en});
    end
  end

  // Region inputs captured at the start
  logic [2:0]  skip_count;
  logic [7:0]  skip_code [3];

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
      skip_code <= '{default: '0};
      mean <= '0;
    end else if (start) begin
      skip_count <= reported_count;
      skip_code[0] <= reported_codes[7:0];
      skip_code[1] <= reported_codes[15:8];
      skip_code[2] <= reported_codes[23:16];
      mean <= energy_sum[31:8];
    end
  end

  // Compare
  // The bar is 28 bits wide for the threshold and holds the best energy
  // once a code is found.
  logic [7:0]  index;
  logic [14:0] index_state;
  logic [27:0] bar;
  logic        skipped;

  always_comb begin
    skipped = 1'b0;
    for (int n = 0; n < 3; n++) begin
      if (n < int'(skip_count) && index == skip_code[n]) begin
        skipped = 1'b1;
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      index_state <= '0;
      bar <= '0;
      found <= 1'b0;
      code <= '0;
      code_state <= '0;
    end else if (start) begin
      index <= '0;
      index_state <= seed;
      bar <= 28'((40'(energy_sum) * 40'(factor)) >> 12);
      found <= 1'b0;
    end else if (data_valid[RD_LATENCY-1]) begin
      index <= index + 8'd1;
      index_state <= prbs_jump144(index_state);
      if (28'(rd_data) > bar && !skipped) begin
        bar <= 28'(rd_data);
        found <= 1'b1;
        code <= index;
        code_state <= index_state;
      end
    end
  end

  assign energy = bar[23:0];

  // Done after the last compare
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= data_valid[RD_LATENCY-1] && index == 8'd255;
    end
  end

endmodule
