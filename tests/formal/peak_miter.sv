// Peak search against its mutant, with the store's read data as a free input
module peak_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [31:0] energy_sum,
  input logic [7:0]  factor,
  input logic [14:0] seed,
  input logic [2:0]  reported_count,
  input logic [23:0] reported_codes,
  input logic [23:0] rd_data
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Original and mutant
  logic        original_rd_en;
  logic [7:0]  original_rd_addr;
  logic        original_done;
  logic        original_found;
  logic [7:0]  original_code;
  logic [23:0] original_energy;
  logic [23:0] original_mean;
  logic [14:0] original_code_state;
  logic        mutant_rd_en;
  logic [7:0]  mutant_rd_addr;
  logic        mutant_done;
  logic        mutant_found;
  logic [7:0]  mutant_code;
  logic [23:0] mutant_energy;
  logic [23:0] mutant_mean;
  logic [14:0] mutant_code_state;

  rcd_peak #(
    .RD_LATENCY (3)
  ) original (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .start          (start),
    .energy_sum     (energy_sum),
    .factor         (factor),
    .seed           (seed),
    .reported_count (reported_count),
    .reported_codes (reported_codes),
    .rd_en          (original_rd_en),
    .rd_addr        (original_rd_addr),
    .rd_data        (rd_data),
    .done           (original_done),
    .found          (original_found),
    .code           (original_code),
    .energy         (original_energy),
    .mean           (original_mean),
    .code_state     (original_code_state)
  );

  rcd_peak_mutant #(
    .RD_LATENCY (3)
  ) mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .start          (start),
    .energy_sum     (energy_sum),
    .factor         (factor),
    .seed           (seed),
    .reported_count (reported_count),
    .reported_codes (reported_codes),
    .rd_en          (mutant_rd_en),
    .rd_addr        (mutant_rd_addr),
    .rd_data        (rd_data),
    .done           (mutant_done),
    .found          (mutant_found),
    .code           (mutant_code),
    .energy         (mutant_energy),
    .mean           (mutant_mean),
    .code_state     (mutant_code_state)
  );

  // Outputs
  always_comb begin
    assert (mutant_rd_en == original_rd_en);
    assert (mutant_rd_addr == original_rd_addr);
    assert (mutant_done == original_done);
    assert (mutant_found == original_found);
    assert (mutant_code == original_code);
    assert (mutant_energy == original_energy);
    assert (mutant_mean == original_mean);
    assert (mutant_code_state == original_code_state);
  end

  // Invariants
  // skip_count may differ only while no read of the store is under way.
  always_comb begin
    assert (mutant.data_valid == original.data_valid);
    assert (mutant.index == original.index);
    assert (mutant.index_state == original.index_state);
    assert (mutant.bar == original.bar);
    for (int n = 0; n < 3; n++) begin
      assert (mutant.skip_code[n] == original.skip_code[n]);
    end
    if (original.rd_en || original.data_valid != '0) begin
      assert (mutant.skip_count == original.skip_count);
    end
  end

  // Read pipeline of a search
  // The 256 reads go out back to back, so index 255 comes only with the
  // last compare, and done needs no data_valid.
  always_comb begin
    if (original.rd_en) begin
      assert (original.data_valid == {original.rd_addr >= 8'd3, original.rd_addr >= 8'd2, original.rd_addr >= 8'd1});
      assert (original.index == (original.rd_addr >= 8'd3 ? original.rd_addr - 8'd3 : 8'd0));
    end else begin
      assert (original.data_valid inside {3'b000, 3'b111, 3'b110, 3'b100});
      case (original.data_valid)
        3'b111: assert (original.index == 8'd253);
        3'b110: assert (original.index == 8'd254);
        3'b100: assert (original.index == 8'd255);
        default: assert (original.index == 8'd0);
      endcase
    end
  end

endmodule
