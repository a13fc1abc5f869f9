// Ingest against its mutant, with the slot side as free inputs
//
// Yices does not close the framing and both copies of the turn-back
// multipliers in one induction, so the proof runs in two tasks. The control
// task proves everything but the products, the queue data and bank_data. The
// datapath task assumes the control task's properties and proves the rest.
`ifdef DATAPATH
`define CONTROL_CHECK assume
`else
`define CONTROL_CHECK assert
`endif

module ingest_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        port_enable,
  input logic        tone_valid,
  input logic        tone_last,
  input logic [63:0] tone_data,
  input logic        slot_free,
  input logic [8:0]  fill_base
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
  // The units' own assertions watch their neighbours, so they stay off here.
  logic        original_tone_ready;
  logic        original_open;
  logic [14:0] original_config_seed;
  logic [7:0]  original_config_factor;
  logic [2:0]  original_config_limit;
  logic        original_close;
  logic        original_close_missing;
  logic [3:0]  original_bank_write;
  logic [35:0] original_bank_addr;
  logic [95:0] original_bank_data;
  logic        mutant_tone_ready;
  logic        mutant_open;
  logic [14:0] mutant_config_seed;
  logic [7:0]  mutant_config_factor;
  logic [2:0]  mutant_config_limit;
  logic        mutant_close;
  logic        mutant_close_missing;
  logic [3:0]  mutant_bank_write;
  logic [35:0] mutant_bank_addr;
  logic [95:0] mutant_bank_data;

  rcd_ingest original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .checks_on     (1'b0),
    .port_enable   (port_enable),
    .tone_ready    (original_tone_ready),
    .tone_valid    (tone_valid),
    .tone_last     (tone_last),
    .tone_data     (tone_data),
    .slot_free     (slot_free),
    .fill_base     (fill_base),
    .open          (original_open),
    .config_seed   (original_config_seed),
    .config_factor (original_config_factor),
    .config_limit  (original_config_limit),
    .close         (original_close),
    .close_missing (original_close_missing),
    .bank_write    (original_bank_write),
    .bank_addr     (original_bank_addr),
    .bank_data     (original_bank_data)
  );

  rcd_ingest_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .checks_on     (1'b0),
    .port_enable   (port_enable),
    .tone_ready    (mutant_tone_ready),
    .tone_valid    (tone_valid),
    .tone_last     (tone_last),
    .tone_data     (tone_data),
    .slot_free     (slot_free),
    .fill_base     (fill_base),
    .open          (mutant_open),
    .config_seed   (mutant_config_seed),
    .config_factor (mutant_config_factor),
    .config_limit  (mutant_config_limit),
    .close         (mutant_close),
    .close_missing (mutant_close_missing),
    .bank_write    (mutant_bank_write),
    .bank_addr     (mutant_bank_addr),
    .bank_data     (mutant_bank_data)
  );

  // Outputs
  always_comb begin
    `CONTROL_CHECK (mutant_tone_ready == original_tone_ready);
    `CONTROL_CHECK (mutant_open == original_open);
    `CONTROL_CHECK (mutant_config_seed == original_config_seed);
    `CONTROL_CHECK (mutant_config_factor == original_config_factor);
    `CONTROL_CHECK (mutant_config_limit == original_config_limit);
    `CONTROL_CHECK (mutant_close == original_close);
    `CONTROL_CHECK (mutant_close_missing == original_close_missing);
    `CONTROL_CHECK (mutant_bank_write == original_bank_write);
    `CONTROL_CHECK (mutant_bank_addr == original_bank_addr);
  end

  // Invariants
  // expected may differ outside SYMBOL, the only state that compares it.
  localparam logic [2:0] SYMBOL = 3'd2;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      `CONTROL_CHECK (mutant.beat[n] == original.beat[n]);
    end
    `CONTROL_CHECK (mutant.write_pointer == original.write_pointer);
    `CONTROL_CHECK (mutant.read_pointer == original.read_pointer);
    `CONTROL_CHECK (mutant.beats == original.beats);
    `CONTROL_CHECK (mutant.state == original.state);
    `CONTROL_CHECK (mutant.symbol == original.symbol);
    `CONTROL_CHECK (mutant.mark_done == original.mark_done);
    `CONTROL_CHECK (mutant.base == original.base);
    `CONTROL_CHECK (mutant.position == original.position);
    `CONTROL_CHECK (original.position <= 8'd144);
    `CONTROL_CHECK (mutant.next_start == original.next_start);
    `CONTROL_CHECK (mutant.config_valid == original.config_valid);
    `CONTROL_CHECK (mutant.packet_beat == original.packet_beat);
    for (int t = 0; t < 36; t++) begin
      `CONTROL_CHECK (mutant.start[t] == original.start[t]);
    end
    for (int i = 0; i < 6; i++) begin
      `CONTROL_CHECK (mutant.coefficient[i] == original.coefficient[i]);
    end
    if (original.state == SYMBOL) begin
      `CONTROL_CHECK (mutant.expected == original.expected);
    end
  end

  // Turn-back and queue registers
  always_comb begin
    `CONTROL_CHECK (mutant.turn_push == original.turn_push);
    `CONTROL_CHECK (mutant.turn_bank == original.turn_bank);
    `CONTROL_CHECK (mutant.turn_addr == original.turn_addr);
    `CONTROL_CHECK (mutant.turn_data == original.turn_data);
    `CONTROL_CHECK (mutant.turn_on == original.turn_on);
    `CONTROL_CHECK (mutant.turn_cos == original.turn_cos);
    `CONTROL_CHECK (mutant.turn_sin == original.turn_sin);
    `CONTROL_CHECK (mutant.product_push == original.product_push);
    `CONTROL_CHECK (mutant.product_bank == original.product_bank);
    `CONTROL_CHECK (mutant.product_addr == original.product_addr);
    `CONTROL_CHECK (mutant.product_data == original.product_data);
    `CONTROL_CHECK (mutant.product_on == original.product_on);
    `CONTROL_CHECK (mutant.queue_first == original.queue_first);
    `CONTROL_CHECK (mutant.queue_second == original.queue_second);
    for (int p = 0; p < 4; p++) begin
      `CONTROL_CHECK (mutant.queue_addr[p] == original.queue_addr[p]);
    end
  end

`ifdef DATAPATH
  // Products, queue data and the bank write data
  always_comb begin
    assert (mutant_bank_data == original_bank_data);
    for (int a = 0; a < 2; a++) begin
      assert (mutant.high_ic[a] == original.high_ic[a]);
      assert (mutant.high_qs[a] == original.high_qs[a]);
      assert (mutant.high_qc[a] == original.high_qc[a]);
      assert (mutant.high_is[a] == original.high_is[a]);
      assert (mutant.low_ic[a] == original.low_ic[a]);
      assert (mutant.low_qs[a] == original.low_qs[a]);
      assert (mutant.low_qc[a] == original.low_qc[a]);
      assert (mutant.low_is[a] == original.low_is[a]);
    end
    for (int p = 0; p < 4; p++) begin
      assert (mutant.queue_data0[p] == original.queue_data0[p]);
      assert (mutant.queue_data1[p] == original.queue_data1[p]);
    end
  end
`endif

endmodule
