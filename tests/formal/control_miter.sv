// Control against its mutant, with the real ingest and slots in front
//
// Ingest and slots are shared and see the original control. Every output of
// the mutant control is compared, release_slot too, so they would behave the
// same with the mutant. The detector's datapath and the report room are free.
module control_miter (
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
  input logic        report_room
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

  // Ingest and slots, shared
  // The units' own assertions watch their neighbours, so they stay off here.
  logic        slot_free;
  logic [8:0]  fill_base;
  logic        open;
  logic [14:0] config_seed;
  logic [7:0]  config_factor;
  logic [2:0]  config_limit;
  logic        close;
  logic        close_missing;
  logic        region_ready;
  logic [2:0]  region_limit;
  logic        release_slot;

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
    .region_base    (),
    .region_seed    (),
    .region_factor  (),
    .region_limit   (region_limit),
    .region_missing (),
    .region_number  (),
    .release_slot   (release_slot)
  );

  // Control, original and mutant
  typedef struct packed {
    logic        release_slot;
    logic        sweep_start;
    logic        sweep_prime;
    logic        peak_start;
    logic [2:0]  reported_count;
    logic [23:0] reported_codes;
    logic        cancel_start;
    logic        cancel_write;
    logic        cancel_clock_on;
    logic        cordic_start;
    logic        cordic_clock_on;
    logic        report_push;
    logic        report_end;
    logic [7:0]  report_code;
    logic [15:0] report_timing;
    logic [23:0] report_value;
    logic [2:0]  report_count;
  } control_out_t;

  control_out_t original_out;
  control_out_t mutant_out;

  assign release_slot = original_out.release_slot;

  rcd_control control (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .region_ready    (region_ready),
    .region_limit    (region_limit),
    .release_slot    (original_out.release_slot),
    .sweep_start     (original_out.sweep_start),
    .sweep_prime     (original_out.sweep_prime),
    .sweep_done      (sweep_done),
    .peak_start      (original_out.peak_start),
    .peak_done       (peak_done),
    .peak_found      (peak_found),
    .peak_code       (peak_code),
    .peak_energy     (peak_energy),
    .peak_mean       (peak_mean),
    .reported_count  (original_out.reported_count),
    .reported_codes  (original_out.reported_codes),
    .cancel_start    (original_out.cancel_start),
    .cancel_write    (original_out.cancel_write),
    .cancel_clock_on (original_out.cancel_clock_on),
    .cancel_done     (cancel_done),
    .cordic_start    (original_out.cordic_start),
    .cordic_clock_on (original_out.cordic_clock_on),
    .cordic_busy     (cordic_busy),
    .cordic_done     (cordic_done),
    .cordic_timing   (cordic_timing),
    .report_room     (report_room),
    .report_push     (original_out.report_push),
    .report_end      (original_out.report_end),
    .report_code     (original_out.report_code),
    .report_timing   (original_out.report_timing),
    .report_value    (original_out.report_value),
    .report_count    (original_out.report_count)
  );

  rcd_control_mutant control_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .region_ready    (region_ready),
    .region_limit    (region_limit),
    .release_slot    (mutant_out.release_slot),
    .sweep_start     (mutant_out.sweep_start),
    .sweep_prime     (mutant_out.sweep_prime),
    .sweep_done      (sweep_done),
    .peak_start      (mutant_out.peak_start),
    .peak_done       (peak_done),
    .peak_found      (peak_found),
    .peak_code       (peak_code),
    .peak_energy     (peak_energy),
    .peak_mean       (peak_mean),
    .reported_count  (mutant_out.reported_count),
    .reported_codes  (mutant_out.reported_codes),
    .cancel_start    (mutant_out.cancel_start),
    .cancel_write    (mutant_out.cancel_write),
    .cancel_clock_on (mutant_out.cancel_clock_on),
    .cancel_done     (cancel_done),
    .cordic_start    (mutant_out.cordic_start),
    .cordic_clock_on (mutant_out.cordic_clock_on),
    .cordic_busy     (cordic_busy),
    .cordic_done     (cordic_done),
    .cordic_timing   (cordic_timing),
    .report_room     (report_room),
    .report_push     (mutant_out.report_push),
    .report_end      (mutant_out.report_end),
    .report_code     (mutant_out.report_code),
    .report_timing   (mutant_out.report_timing),
    .report_value    (mutant_out.report_value),
    .report_count    (mutant_out.report_count)
  );

  // Outputs
  always_comb begin
    assert (mutant_out == original_out);
  end

  // Invariants
  `include "region_invariants.svh"

  // The slot's limit holds while the detector works on it, so every extra
  // load of users_limit writes the value it already has.
  logic [2:0] slot_users;

  always_comb begin
    slot_users = (slots.limit[slots.detect_slot] > 3'd4) ? 3'd4 : slots.limit[slots.detect_slot];
    assert (control_mutant.users_limit == control.users_limit);
    if (control.state != 3'd0) begin
      assert (control.users_limit == slot_users);
    end
  end

  always_comb begin
    assert (control_mutant.state == control.state);
    assert (control_mutant.found_code == control.found_code);
    assert (control_mutant.found_energy == control.found_energy);
    assert (control_mutant.found_user == control.found_user);
    assert (control_mutant.mean == control.mean);
    assert (control_mutant.report_pending == control.report_pending);
    assert (control_mutant.timing_ready == control.timing_ready);
  end

endmodule
