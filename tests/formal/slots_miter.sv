// Slots against their mutant, between the real ingest, control and report
//
// Ingest and control are shared. They see the original slots and report, and
// every output of the mutant slots and report that feeds them is compared, so
// they would behave the same with the mutant side. region_missing is compared
// only where it leaves the block, in the report queue.
module slots_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        port_enable,
  input logic        tone_valid,
  input logic        tone_last,
  input logic [63:0] tone_data,
  input logic        sweep_done,
  input logic        peak_done,
  input logic        peak_found,
  input logic [7:0]  peak_code,
  input logic [23:0] peak_energy,
  input logic [23:0] peak_mean,
  input logic        cancel_done,
  input logic        cordic_busy,
  input logic        cordic_done,
  input logic [15:0] cordic_timing,
  input logic        rpt_ready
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

  // Ingest, shared
  // The units' own assertions watch their neighbours, so they stay off here.
  logic        slot_free;
  logic [8:0]  fill_base;
  logic        open;
  logic [14:0] config_seed;
  logic [7:0]  config_factor;
  logic [2:0]  config_limit;
  logic        close;
  logic        close_missing;

  rcd_ingest ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .checks_on     (1'b0),
    .port_enable   (port_enable),
    .tone_ready    (),
    .tone_valid    (tone_valid),
    .tone_last     (tone_last),
    .tone_data     (tone_data),
    .slot_free     (slot_free),
    .fill_base     (fill_base),
    .open          (open),
    .config_seed   (config_seed),
    .config_factor (config_factor),
    .config_limit  (config_limit),
    .close         (close),
    .close_missing (close_missing),
    .bank_write    (),
    .bank_addr     (),
    .bank_data     ()
  );

  // Slots, original and mutant
  logic        region_ready;
  logic [8:0]  region_base;
  logic [14:0] region_seed;
  logic [7:0]  region_factor;
  logic [2:0]  region_limit;
  logic        region_missing;
  logic [7:0]  region_number;
  logic        release_slot;
  logic        mutant_slot_free;
  logic [8:0]  mutant_fill_base;
  logic        mutant_region_ready;
  logic [8:0]  mutant_region_base;
  logic [14:0] mutant_region_seed;
  logic [7:0]  mutant_region_factor;
  logic [2:0]  mutant_region_limit;
  logic        mutant_region_missing;
  logic [7:0]  mutant_region_number;

  rcd_slots slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .checks_on      (1'b0),
    .slot_free      (slot_free),
    .fill_base      (fill_base),
    .open           (open),
    .open_seed      (config_seed),
    .open_factor    (config_factor),
    .open_limit     (config_limit),
    .close          (close),
    .close_missing  (close_missing),
    .region_ready   (region_ready),
    .region_base    (region_base),
    .region_seed    (region_seed),
    .region_factor  (region_factor),
    .region_limit   (region_limit),
    .region_missing (region_missing),
    .region_number  (region_number),
    .release_slot   (release_slot)
  );

  rcd_slots_mutant slots_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .checks_on      (1'b0),
    .slot_free      (mutant_slot_free),
    .fill_base      (mutant_fill_base),
    .open           (open),
    .open_seed      (config_seed),
    .open_factor    (config_factor),
    .open_limit     (config_limit),
    .close          (close),
    .close_missing  (close_missing),
    .region_ready   (mutant_region_ready),
    .region_base    (mutant_region_base),
    .region_seed    (mutant_region_seed),
    .region_factor  (mutant_region_factor),
    .region_limit   (mutant_region_limit),
    .region_missing (mutant_region_missing),
    .region_number  (mutant_region_number),
    .release_slot   (release_slot)
  );

  // Control, shared
  logic        report_room;
  logic        report_push;
  logic        report_end;
  logic [7:0]  report_code;
  logic [15:0] report_timing;
  logic [23:0] report_value;
  logic [2:0]  report_count;

  rcd_control control (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .region_ready    (region_ready),
    .region_limit    (region_limit),
    .release_slot    (release_slot),
    .sweep_start     (),
    .sweep_prime     (),
    .sweep_done      (sweep_done),
    .peak_start      (),
    .peak_done       (peak_done),
    .peak_found      (peak_found),
    .peak_code       (peak_code),
    .peak_energy     (peak_energy),
    .peak_mean       (peak_mean),
    .reported_count  (),
    .reported_codes  (),
    .cancel_start    (),
    .cancel_write    (),
    .cancel_clock_on (),
    .cancel_done     (cancel_done),
    .cordic_start    (),
    .cordic_clock_on (),
    .cordic_busy     (cordic_busy),
    .cordic_done     (cordic_done),
    .cordic_timing   (cordic_timing),
    .report_room     (report_room),
    .report_push     (report_push),
    .report_end      (report_end),
    .report_code     (report_code),
    .report_timing   (report_timing),
    .report_value    (report_value),
    .report_count    (report_count)
  );

  // Report queues, original and mutant
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        mutant_report_room;
  logic        mutant_rpt_valid;
  logic [63:0] mutant_rpt_data;

  rcd_report report (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .checks_on   (1'b0),
    .port_enable (port_enable),
    .push        (report_push),
    .push_end    (report_end),
    .code        (report_code),
    .timing      (report_timing),
    .value       (report_value),
    .count       (report_count),
    .region      (region_number),
    .missing     (region_missing),
    .room        (report_room),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready)
  );

  rcd_report report_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .checks_on   (1'b0),
    .port_enable (port_enable),
    .push        (report_push),
    .push_end    (report_end),
    .code        (report_code),
    .timing      (report_timing),
    .value       (report_value),
    .count       (report_count),
    .region      (mutant_region_number),
    .missing     (mutant_region_missing),
    .room        (mutant_report_room),
    .rpt_valid   (mutant_rpt_valid),
    .rpt_data    (mutant_rpt_data),
    .rpt_ready   (rpt_ready)
  );

  // Outputs
  always_comb begin
    assert (mutant_slot_free == slot_free);
    assert (mutant_fill_base == fill_base);
    assert (mutant_region_ready == region_ready);
    assert (mutant_region_base == region_base);
    assert (mutant_region_seed == region_seed);
    assert (mutant_region_factor == region_factor);
    assert (mutant_region_limit == region_limit);
    assert (mutant_region_number == region_number);
    assert (mutant_report_room == report_room);
    assert (mutant_rpt_valid == rpt_valid);
    assert (mutant_rpt_data == rpt_data);
  end

  // Invariants
  `include "region_invariants.svh"

  // Every slot register but missing[1] matches, and so does the report queue.
  always_comb begin
    assert (slots_mutant.fill_slot == slots.fill_slot);
    assert (slots_mutant.filling_slot == slots.filling_slot);
    assert (slots_mutant.detect_slot == slots.detect_slot);
    assert (slots_mutant.used == slots.used);
    assert (slots_mutant.opened == slots.opened);
    assert (slots_mutant.written == slots.written);
    assert (slots_mutant.close_delay == slots.close_delay);
    assert (slots_mutant.missing[0] == slots.missing[0]);
    assert (slots_mutant.missing[2] == slots.missing[2]);
    for (int i = 0; i < 3; i++) begin
      assert (slots_mutant.seed[i] == slots.seed[i]);
      assert (slots_mutant.factor[i] == slots.factor[i]);
      assert (slots_mutant.limit[i] == slots.limit[i]);
      assert (slots_mutant.number[i] == slots.number[i]);
    end
    for (int k = 0; k < 6; k++) begin
      assert (slots_mutant.close_slot[k] == slots.close_slot[k]);
    end
    assert (report_mutant.write_pointer == report.write_pointer);
    assert (report_mutant.read_pointer == report.read_pointer);
    assert (report_mutant.buffered == report.buffered);
    assert (report_mutant.head_full == report.head_full);
    for (int i = 0; i < 3; i++) begin
      assert (report_mutant.entry[i] == report.entry[i]);
    end

    // Queue pointers stay on the three entries
    assert (report.read_pointer != 2'd3);
    assert (report.write_pointer != 2'd3);
    assert (report.write_pointer == 2'((int'(report.read_pointer) + int'(report.buffered)) % 3));
    assert (report.head_full || report.buffered == 2'd0);
  end

  // missing[1] of the mutant copies the ingest flag while slot 1 fills and
  // after its close, so it matches from the second cycle after the close.
  logic missing_same;

  assign missing_same = (slots_mutant.missing[1] == slots.missing[1]);

  always_comb begin
    if (slots.written[1]) begin
      assert (missing_same);
      if (slots.filling_slot == 2'd1) begin
        assert (ingest.state inside {3'd0, 3'd1});
        assert (ingest.missing == slots.missing[1]);
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (slots.close_delay[k] && slots.close_slot[k] == 2'd1) begin
        if (k > 0) begin
          assert (missing_same);
        end
        if (slots.filling_slot == 2'd1) begin
          assert (ingest.state inside {3'd0, 3'd1});
          assert (ingest.missing == slots.missing[1]);
        end
      end
    end
  end

endmodule
