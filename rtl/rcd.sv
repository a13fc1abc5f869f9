// Pokeweed-RCD ranging code detector
module rcd #(
  parameter int LANES = 10
) (
  output logic        tone_ready,
  input  logic        tone_valid,
  input  logic        tone_last,
  input  logic [63:0] tone_data,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int GROUPS = (LANES + 3) / 4;

  // Reset
  logic port_enable;
  logic rst_core_n;
  logic checks_on;

  // Ingest to slots and banks
  logic         slot_free;
  logic [8:0]   fill_base;
  logic         region_open;
  logic [14:0]  config_seed;
  logic [7:0]   config_factor;
  logic [2:0]   config_limit;
  logic         region_close;
  logic         close_missing;
  logic [3:0]   ingest_write;
  logic [35:0]  ingest_addr;
  logic [95:0]  ingest_data;

  // Region under detection
  logic         region_ready;
  logic [8:0]   region_base;
  logic [14:0]  region_seed;
  logic [7:0]   region_factor;
  logic [2:0]   region_limit;
  logic         region_missing;
  logic [7:0]   region_number;
  logic         release_slot;

  // Port B
  logic         bank_read;
  logic [8:0]   bank_read_addr;
  logic         bank_write;
  logic [8:0]   bank_write_addr;
  logic [95:0]  bank_tile;

  // Sweep and lanes
  logic                 sweep_start;
  logic                 sweep_prime;
  logic                 sweep_done;
  logic [LANES-1:0]     lane_enable;
  logic                 lane_seed_load;
  logic [15*LANES-1:0]  lane_seed;
  logic                 tile_valid;
  logic                 tile_next;
  logic                 broadcast_clk;
  logic [1:0]           tile_word;
  logic [24*LANES-1:0]  lane_energy;
  logic [95:0]          group_tile [GROUPS];

  // Metric store and peak search
  logic         sum_clear;
  logic         drain_write;
  logic [7:0]   drain_addr;
  logic [23:0]  drain_energy;
  logic         peak_rd_en;
  logic [7:0]   peak_rd_addr;
  logic [23:0]  peak_rd_data;
  logic [31:0]  energy_sum;
  logic         peak_start;
  logic         peak_done;
  logic         peak_found;
  logic [7:0]   peak_code;
  logic [23:0]  peak_energy;
  logic [23:0]  peak_mean;
  logic [14:0]  peak_code_state;
  logic [2:0]   reported_count;
  logic [23:0]  reported_codes;

  // Cancel and CORDIC
  logic                cancel_start;
  logic                cancel_write;
  logic                cancel_done;
  logic                cancel_clock_on;
  logic                cancel_clk;
  logic                cancel_rd_valid;
  logic [1:0]          cancel_rd_word;
  logic                cancel_wr_valid;
  logic [95:0]         cancel_wr_tile;
  logic signed [31:0]  slope0_re;
  logic signed [31:0]  slope0_im;
  logic signed [31:0]  slope1_re;
  logic signed [31:0]  slope1_im;
  logic                cordic_start;
  logic                cordic_clock_on;
  logic                cordic_clk;
  logic                cordic_busy;
  logic                cordic_done;
  logic signed [15:0]  cordic_timing;

  // Reports
  logic         report_room;
  logic         report_push;
  logic         report_end;
  logic [7:0]   report_code;
  logic [15:0]  report_timing;
  logic [23:0]  report_value;
  logic [2:0]   report_count;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  rcd_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_enable (port_enable),
    .rst_core_n  (rst_core_n),
    .checks_on   (checks_on)
  );

  // Tone input
  rcd_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_enable   (scan_en),
    .checks_on     (checks_on),
    .port_enable   (port_enable),
    .tone_ready    (tone_ready),
    .tone_valid    (tone_valid),
    .tone_last     (tone_last),
    .tone_data     (tone_data),
    .slot_free     (slot_free),
    .fill_base     (fill_base),
    .open          (region_open),
    .config_seed   (config_seed),
    .config_factor (config_factor),
    .config_limit  (config_limit),
    .close         (region_close),
    .close_missing (close_missing),
    .bank_write    (ingest_write),
    .bank_addr     (ingest_addr),
    .bank_data     (ingest_data)
  );

  rcd_slots u_slots (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_enable    (scan_en),
    .checks_on      (checks_on),
    .slot_free      (slot_free),
    .fill_base      (fill_base),
    .open           (region_open),
    .open_seed      (config_seed),
    .open_factor    (config_factor),
    .open_limit     (config_limit),
    .close          (region_close),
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

  // Tone banks
  rcd_bank_port u_bank_0 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .checks_on    (checks_on),
    .a_write      (ingest_write[0]),
    .a_addr       (ingest_addr[8:0]),
    .a_data       (ingest_data[23:0]),
    .b_base       (region_base),
    .b_read       (bank_read),
    .b_addr       (bank_read_addr),
    .b_write      (bank_write),
    .b_write_addr (bank_write_addr),
    .b_write_data (cancel_wr_tile[23:0]),
    .b_rdata      (bank_tile[23:0])
  );

  rcd_bank_port u_bank_1 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .checks_on    (checks_on),
    .a_write      (ingest_write[1]),
    .a_addr       (ingest_addr[17:9]),
    .a_data       (ingest_data[47:24]),
    .b_base       (region_base),
    .b_read       (bank_read),
    .b_addr       (bank_read_addr),
    .b_write      (bank_write),
    .b_write_addr (bank_write_addr),
    .b_write_data (cancel_wr_tile[47:24]),
    .b_rdata      (bank_tile[47:24])
  );

  rcd_bank_port u_bank_2 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .checks_on    (checks_on),
    .a_write      (ingest_write[2]),
    .a_addr       (ingest_addr[26:18]),
    .a_data       (ingest_data[71:48]),
    .b_base       (region_base),
    .b_read       (bank_read),
    .b_addr       (bank_read_addr),
    .b_write      (bank_write),
    .b_write_addr (bank_write_addr),
    .b_write_data (cancel_wr_tile[71:48]),
    .b_rdata      (bank_tile[71:48])
  );

  rcd_bank_port u_bank_3 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .checks_on    (checks_on),
    .a_write      (ingest_write[3]),
    .a_addr       (ingest_addr[35:27]),
    .a_data       (ingest_data[95:72]),
    .b_base       (region_base),
    .b_read       (bank_read),
    .b_addr       (bank_read_addr),
    .b_write      (bank_write),
    .b_write_addr (bank_write_addr),
    .b_write_data (cancel_wr_tile[95:72]),
    .b_rdata      (bank_tile[95:72])
  );

  // Sweep
  rcd_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_enable     (scan_en),
    .sweep_start     (sweep_start),
    .sweep_prime     (sweep_prime),
    .region_seed     (region_seed),
    .region_base     (region_base),
    .sweep_done      (sweep_done),
    .cancel_start    (cancel_start),
    .cancel_write    (cancel_write),
    .cancel_done     (cancel_done),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .lane_enable     (lane_enable),
    .lane_seed_load  (lane_seed_load),
    .lane_seed       (lane_seed),
    .tile_valid      (tile_valid),
    .tile_next       (tile_next),
    .tile_word       (tile_word),
    .lane_energy     (lane_energy),
    .cancel_rd_valid (cancel_rd_valid),
    .cancel_rd_word  (cancel_rd_word),
    .cancel_wr_valid (cancel_wr_valid),
    .sum_clear       (sum_clear),
    .drain_write     (drain_write),
    .drain_addr      (drain_addr),
    .drain_energy    (drain_energy)
  );

  // Broadcast copies and lanes
  // The copies load only the cycle before a sweep tile reaches the lanes.
  rcd_clock_gate u_clock_gate_broadcast (
    .clk         (clk),
    .enable      (tile_next),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    rcd_broadcast #(
      .WIDTH (96)
    ) u_broadcast (
      .clk    (broadcast_clk),
      .rst_n  (rst_core_n),
      .tile_d (bank_tile),
      .tile_q (group_tile[g])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;

    rcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rcd_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (rst_core_n),
      .seed_load  (lane_seed_load),
      .seed       (lane_seed[15 * l +: 15]),
      .tile_valid (tile_valid),
      .tile_word  (tile_word),
      .tile       (group_tile[l / 4]),
      .energy     (lane_energy[24 * l +: 24])
    );
  end

  // Energies and peak search
  rcd_metric_store u_metric (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .checks_on    (checks_on),
    .sum_clear    (sum_clear),
    .drain_write  (drain_write),
    .drain_addr   (drain_addr),
    .drain_energy (drain_energy),
    .rd_en        (peak_rd_en),
    .rd_addr      (peak_rd_addr),
    .rd_data      (peak_rd_data),
    .energy_sum   (energy_sum)
  );

  rcd_peak #(
    .RD_LATENCY (3)
  ) u_peak (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_enable    (scan_en),
    .start          (peak_start),
    .energy_sum     (energy_sum),
    .factor         (region_factor),
    .seed           (region_seed),
    .reported_count (reported_count),
    .reported_codes (reported_codes),
    .rd_en          (peak_rd_en),
    .rd_addr        (peak_rd_addr),
    .rd_data        (peak_rd_data),
    .done           (peak_done),
    .found          (peak_found),
    .code           (peak_code),
    .energy         (peak_energy),
    .mean           (peak_mean),
    .code_state     (peak_code_state)
  );

  // Estimate and cancel
  rcd_clock_gate u_clock_gate_cancel (
    .clk         (clk),
    .enable      (cancel_clock_on),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  rcd_cancel u_cancel (
    .clk        (cancel_clk),
    .rst_n      (rst_core_n),
    .start      (cancel_start),
    .code_state (peak_code_state),
    .rd_valid   (cancel_rd_valid),
    .rd_word    (cancel_rd_word),
    .rd_tile    (bank_tile),
    .wr_valid   (cancel_wr_valid),
    .wr_tile    (cancel_wr_tile),
    .slope0_re  (slope0_re),
    .slope0_im  (slope0_im),
    .slope1_re  (slope1_re),
    .slope1_im  (slope1_im)
  );

  // Timing word
  rcd_clock_gate u_clock_gate_cordic (
    .clk         (clk),
    .enable      (cordic_clock_on),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  rcd_cordic u_cordic (
    .clk        (cordic_clk),
    .rst_n      (rst_core_n),
    .start      (cordic_start),
    .p0_re      (slope0_re),
    .p0_im      (slope0_im),
    .p1_re      (slope1_re),
    .p1_im      (slope1_im),
    .busy       (cordic_busy),
    .done       (cordic_done),
    .timing     (cordic_timing)
  );

  // Region sequence
  rcd_control u_control (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .checks_on       (checks_on),
    .region_ready    (region_ready),
    .region_limit    (region_limit),
    .release_slot    (release_slot),
    .sweep_start     (sweep_start),
    .sweep_prime     (sweep_prime),
    .sweep_done      (sweep_done),
    .peak_start      (peak_start),
    .peak_done       (peak_done),
    .peak_found      (peak_found),
    .peak_code       (peak_code),
    .peak_energy     (peak_energy),
    .peak_mean       (peak_mean),
    .reported_count  (reported_count),
    .reported_codes  (reported_codes),
    .cancel_start    (cancel_start),
    .cancel_write    (cancel_write),
    .cancel_clock_on (cancel_clock_on),
    .cancel_done     (cancel_done),
    .cordic_start    (cordic_start),
    .cordic_clock_on (cordic_clock_on),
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

  // Report queue
  rcd_report u_report (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .checks_on   (checks_on),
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

  // Cancel gate check
  // An edge of the cancel clock while its enable is low finds the unit idle
  // and changes no output, so only this check sees a gate held open.
  always_ff @(posedge cancel_clk) begin
    if (checks_on) begin
      assert (cancel_clock_on || scan_en)
        else $error("rcd: cancel clock edge while the gate enable is low");
    end
  end

endmodule
