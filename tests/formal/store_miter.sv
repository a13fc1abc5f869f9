// Metric store against its mutant, each read by its own peak search
//
// The drain side is free. Both macros are cut out, and the .sby script drives
// the read data of both from macro_rdata, which is sound while the macro pins
// match in every access. The energy sum is compared, so both searches take
// the original one.
module store_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        sum_clear,
  input logic        drain_write,
  input logic [7:0]  drain_addr,
  input logic [23:0] drain_energy,
  input logic        start,
  input logic [7:0]  factor,
  input logic [14:0] seed,
  input logic [2:0]  reported_count,
  input logic [23:0] reported_codes,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [31:0] macro_rdata
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [23:0] rd_data;
  logic [31:0] energy_sum;
  logic        done;
  logic        found;
  logic [7:0]  code;
  logic [23:0] energy;
  logic [23:0] mean;
  logic [14:0] code_state;
  logic        mutant_rd_en;
  logic [7:0]  mutant_rd_addr;
  logic [23:0] mutant_rd_data;
  logic [31:0] mutant_energy_sum;
  logic        mutant_done;
  logic        mutant_found;
  logic [7:0]  mutant_code;
  logic [23:0] mutant_energy;
  logic [23:0] mutant_mean;
  logic [14:0] mutant_code_state;

  rcd_metric_store store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .checks_on    (1'b0),
    .sum_clear    (sum_clear),
    .drain_write  (drain_write),
    .drain_addr   (drain_addr),
    .drain_energy (drain_energy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .energy_sum   (energy_sum)
  );

  rcd_peak #(
    .RD_LATENCY (3)
  ) peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .start          (start),
    .energy_sum     (energy_sum),
    .factor         (factor),
    .seed           (seed),
    .reported_count (reported_count),
    .reported_codes (reported_codes),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .done           (done),
    .found          (found),
    .code           (code),
    .energy         (energy),
    .mean           (mean),
    .code_state     (code_state)
  );

  rcd_metric_store_mutant mutant_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .checks_on    (1'b0),
    .sum_clear    (sum_clear),
    .drain_write  (drain_write),
    .drain_addr   (drain_addr),
    .drain_energy (drain_energy),
    .rd_en        (mutant_rd_en),
    .rd_addr      (mutant_rd_addr),
    .rd_data      (mutant_rd_data),
    .energy_sum   (mutant_energy_sum)
  );

  rcd_peak #(
    .RD_LATENCY (3)
  ) mutant_peak (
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
    .rd_data        (mutant_rd_data),
    .done           (mutant_done),
    .found          (mutant_found),
    .code           (mutant_code),
    .energy         (mutant_energy),
    .mean           (mutant_mean),
    .code_state     (mutant_code_state)
  );

  // Drain and search never share a cycle
  // Control keeps the sweep and the search apart, and the store checks it in
  // every bench run. A read lost to a drain would otherwise reach the compare.
  always_comb begin
    assume (!(drain_write && rd_en));
  end

  // Outputs
  always_comb begin
    assert (mutant_rd_en == rd_en);
    assert (mutant_rd_addr == rd_addr);
    assert (mutant_energy_sum == energy_sum);
    assert (mutant_done == done);
    assert (mutant_found == found);
    assert (mutant_code == code);
    assert (mutant_energy == energy);
    assert (mutant_mean == mean);
    assert (mutant_code_state == code_state);
  end

  // Store macro pins
  // The macro ignores write, address and data while it is disabled, and the
  // mutant clocks them in every cycle.
  always_comb begin
    assert (mutant_store.macro_enable == store.macro_enable);
    if (store.macro_enable) begin
      assert (mutant_store.macro_write == store.macro_write);
      assert (mutant_store.macro_addr == store.macro_addr);
      assert (mutant_store.macro_wdata == store.macro_wdata);
    end
  end

  // Invariants
  // The peak copies match, and rd_data matches whenever the search compares
  // it. Each read is in the macro one cycle after rd_en and in rd_data two
  // cycles later.
  always_comb begin
    assert (mutant_peak.data_valid == peak.data_valid);
    assert (mutant_peak.index == peak.index);
    assert (mutant_peak.index_state == peak.index_state);
    assert (mutant_peak.bar == peak.bar);
    assert (mutant_peak.skip_count == peak.skip_count);
    for (int n = 0; n < 3; n++) begin
      assert (mutant_peak.skip_code[n] == peak.skip_code[n]);
    end
    assert (mutant_store.macro_read == store.macro_read);
    if (peak.data_valid[0]) begin
      assert (store.macro_enable && !store.macro_write);
    end
    if (peak.data_valid[1]) begin
      assert (store.macro_read);
    end
    if (peak.data_valid[2]) begin
      assert (mutant_rd_data == rd_data);
    end
  end

endmodule
