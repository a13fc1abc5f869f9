// Latency of the tile path: from the bank port register to a lane's energy
//
// The plan, section *Sweep and lane pipeline*: a tile takes six cycles from
// the bank address register to the accumulator. The miter holds the real
// sweep, the four tone bank ports with a behavioural model of the macro's
// synchronous read (latency_macro.sv), one broadcast copy and one lane, wired
// and clock-gated as in rcd, with clk_core made from the formal global clock.
// Control, ingest, the cancel unit and the other lanes are free inputs, and so
// is every word the macros return.
//
// Next to the pipeline runs a reference: a delay line that takes each read
// of the sweep when the bank port registers it (cycle t) and carries its four
// words through the stages of the plan's table, with the tile sums, squares
// and energy in plain arithmetic (latency_reference.svh) on the lane's chips.
// The checks state that the read is in the bank output register after edge
// t + 2, in the broadcast copy with tile_valid after t + 3, in the lane's tile
// sums after t + 4 and in its squares after t + 5, and that at every edge of
// clk_core the lane's energy is what the reference gives: at edge t + 6, which
// ends stage 6, the saturating sum of the energy before the edge and that
// read's two squares if the lane's gate was open when the read was
// registered, and no change if it was closed; at any other edge no change, or
// the clear of a seed load. So the words of a read enter the energy at edge
// t + 6 and at no other edge.
module latency_miter #(
  parameter int LANES = 10,
  parameter int LANE = LANES - 1
) (
  input  logic                gclk,
  input  logic                rst_n,
  // Control
  input  logic                sweep_start,
  input  logic                sweep_prime,
  input  logic [14:0]         region_seed,
  input  logic [8:0]          region_base,
  input  logic                cancel_start,
  input  logic                cancel_write,
  // Cancel unit
  input  logic                cancel_wr_valid,
  input  logic [95:0]         cancel_wr_tile,
  // Ingest
  input  logic [3:0]          ingest_write,
  input  logic [35:0]         ingest_addr,
  input  logic [95:0]         ingest_data,
  // Energies that the sweep drains, not part of the tile path
  input  logic [24*LANES-1:0] lane_energy,
  // Word at port B's address of each macro in this cycle, bank b in bits
  // 32 b + 31 to 32 b
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        stored_word
  /* verilator lint_on UNUSEDSIGNAL */
);

  // clk_core toggles at every step of the formal global clock, so each cycle
  // is two steps, and rst_n is low in the first step. latency.sby moves the
  // two registers clocked by gclk onto the global clock, which no trace can
  // stall.
  logic clk_core = 1'b0;
  logic first = 1'b1;

  always @(posedge gclk) begin
    clk_core <= !clk_core;
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Sweep
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 sweep_done;
  logic                 cancel_done;
  logic                 bank_read;
  logic [8:0]           bank_read_addr;
  logic                 bank_write;
  logic [8:0]           bank_write_addr;
  logic [LANES-1:0]     lane_enable;
  logic                 lane_seed_load;
  logic [15*LANES-1:0]  lane_seed;
  logic                 tile_valid;
  logic                 tile_next;
  logic [1:0]           tile_word;
  logic                 cancel_rd_valid;
  logic [1:0]           cancel_rd_word;
  logic                 sum_clear;
  logic                 drain_write;
  logic [7:0]           drain_addr;
  logic [23:0]          drain_energy;
  /* verilator lint_on UNUSEDSIGNAL */

  rcd_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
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

  // Tone banks, one tone of the tile each
  logic [95:0] bank_tile;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    rcd_bank_port u_bank_port (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_enable  (1'b0),
      .checks_on    (1'b0),
      .a_write      (ingest_write[b]),
      .a_addr       (ingest_addr[9 * b +: 9]),
      .a_data       (ingest_data[24 * b +: 24]),
      .b_base       (region_base),
      .b_read       (bank_read),
      .b_addr       (bank_read_addr),
      .b_write      (bank_write),
      .b_write_addr (bank_write_addr),
      .b_write_data (cancel_wr_tile[24 * b +: 24]),
      .b_rdata      (bank_tile[24 * b +: 24])
    );
  end

  // Broadcast copy of the lane's group and the lane, each behind its gate
  logic        broadcast_clk;
  logic [95:0] group_tile;
  logic        lane_clk;
  logic [23:0] energy;

  rcd_clock_gate u_clock_gate_broadcast (
    .clk         (clk_core),
    .enable      (tile_next),
    .test_enable (1'b0),
    .gated_clk   (broadcast_clk)
  );

  rcd_broadcast #(
    .WIDTH (96)
  ) u_broadcast (
    .clk    (broadcast_clk),
    .rst_n  (rst_n),
    .tile_d (bank_tile),
    .tile_q (group_tile)
  );

  rcd_clock_gate u_clock_gate_lane (
    .clk         (clk_core),
    .enable      (lane_enable[LANE]),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  rcd_lane u_lane (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .seed_load  (lane_seed_load),
    .seed       (lane_seed[15 * LANE +: 15]),
    .tile_valid (tile_valid),
    .tile_word  (tile_word),
    .tile       (group_tile),
    .energy     (energy)
  );

  // Environment
  // The bank port's own rule, checked in every bench run: a port B read never
  // meets a write-back, so the macro reads port_b_addr. The cancel pass keeps
  // its writes in the cycles between its reads.
  always @(*) begin
    assume (!(bank_read && gen_bank[0].u_bank_port.back_write));
  end

  // Reference arithmetic
  `include "latency_reference.svh"

  // Reads of the sweep at the bank port register
  // The sweep marks the reads of a cancel pass with read_cancel, which it
  // registers with bank_read, so port_cancel goes with the read that the bank
  // port holds one cycle later. The lane's gate takes lane_enable of a cycle
  // for the edge that ends it.
  logic port_cancel;
  logic port_read;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_cancel <= 1'b0;
    end else begin
      port_cancel <= u_sweep.read_cancel;
    end
  end

  assign port_read = gen_bank[0].u_bank_port.port_b_read && !port_cancel;

  // Delay line
  // Index k holds, in cycle t + k, the read that the bank port registered in
  // cycle t: the macro output (k = 1), the bank output register (2), the
  // broadcast register (3), the tile sums (4) and the squares (5). The lane's
  // chips are taken where its stage 4 takes them, from the cycle in which the
  // tile sits in the broadcast register.
  //
  // The tile sums are formed from group_tile and the squares from the lane's
  // rounded, each in the cycle in which a check below shows it equal to the
  // delay line (track_word[3], track_sum). That states the same, and it hands
  // the solver one term where it would otherwise have to prove two adder
  // trees or two squarers with equal inputs equal, in every step.
  logic [5:1]         track_valid;
  logic [5:1]         track_lane;
  logic [95:0]        track_word [1:3];
  logic signed [10:0] track_sum [2];
  logic [18:0]        track_square [2];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_lane <= '0;
      track_word <= '{default: '0};
      track_sum <= '{default: '0};
      track_square <= '{default: '0};
    end else begin
      track_valid <= {track_valid[4:1], port_read};
      track_lane <= {track_lane[4:1], lane_enable[LANE]};
      for (int b = 0; b < 4; b++) begin
        track_word[1][24 * b +: 24] <= stored_word[32 * b +: 24];
      end
      track_word[2] <= track_word[1];
      track_word[3] <= track_word[2];
      for (int c = 0; c < 2; c++) begin
        track_sum[c] <= tile_sum(group_tile, u_lane.chips, c);
        track_square[c] <= square_of(u_lane.rounded[c]);
      end
    end
  end

  // Arithmetic of the lane
  // The arithmetic task of latency.sby proves on the lane alone, with free
  // inputs, that its adder tree gives tile_sum of its tile and chips, that
  // rounded never falls below -512 and that its squarer gives square_of
  // rounded. Here those results are assumed, so that this proof is about
  // timing and its solver need not prove the lane's arithmetic equal to the
  // reference again in every step.
  always @(*) begin
    if (!first) begin
      for (int c = 0; c < 2; c++) begin
        assume (u_lane.tile_sum_next[c][14:4] == tile_sum(group_tile, u_lane.chips, c));
        assume (u_lane.rounded[c] >= -11'sd512 && u_lane.square_next[c] == square_of(u_lane.rounded[c]));
      end
    end
  end

  // Stages 2 to 5
  // Where the plan's table puts each read after its edges: the bank output
  // register, the broadcast copy with tile_valid, then the lane's tile sums
  // and squares with their valid bits. These checks also carry the induction
  // across the pipeline. A lane whose clock stopped keeps its last valid bits,
  // but its gate opens again only with a seed load, which clears them.
  always @(*) begin
    if (!first) begin
      if (track_valid[2]) begin
        assert (bank_tile == track_word[2]);
      end
      if (track_valid[3]) begin
        assert (tile_valid && group_tile == track_word[3]);
      end
      if (track_valid[4] && track_lane[4]) begin
        assert (u_lane.stage4_valid && u_lane.rounded[0] == track_sum[0] && u_lane.rounded[1] == track_sum[1]);
      end
      if (track_valid[5] && track_lane[5]) begin
        assert (u_lane.stage5_valid && u_lane.square[0] == track_square[0] && u_lane.square[1] == track_square[1]);
      end
      if (lane_enable[LANE] && !lane_seed_load) begin
        assert (!u_lane.stage4_valid || (track_valid[4] && track_lane[4]));
        assert (!u_lane.stage5_valid || (track_valid[5] && track_lane[5]));
      end
    end
  end

  // Energy
  // One edge at a time from the lane's actual energy before the edge. Only
  // the read at the end of the delay line may enter it, and only a seed load
  // may clear it.
  logic [23:0] energy_expected;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      energy_expected <= '0;
    end else if (track_valid[5]) begin
      energy_expected <= track_lane[5] ? accumulate(energy, track_square[0], track_square[1]) : energy;
    end else if (lane_enable[LANE] && lane_seed_load) begin
      energy_expected <= '0;
    end else begin
      energy_expected <= energy;
    end
  end

  always @(*) begin
    if (!first) begin
      assert (energy == energy_expected);
    end
  end

  // Invariants
  // They make the checks above inductive in a few cycles. PRIME is entered
  // from IDLE, which clears the cycle count, and keeps it, so a lane's gate
  // opens only at the first cycle of a pass, with a seed load. A pass counts
  // cycles 0 to 150 and issues its reads in cycles 0 to 143, so a read of the
  // sweep is in bank_read in cycles 1 to 144 and k cycles past the bank port
  // register in cycles k + 2 to k + 145; the last one enters the energy at the
  // edge that ends the pass. The sweep's read tags, the registers of the bank
  // ports and the delay line move in step, and lane_enable does not change
  // while a read of the sweep is on its way. PRIME and PASS are states 1 and
  // 2 of the sweep.
  logic       in_pass;
  logic [8:0] cycle;

  assign in_pass = (u_sweep.state == 3'd2);
  assign cycle = u_sweep.cycle;

  always @(*) begin
    if (!first) begin
      assert (u_sweep.state != 3'd1 || cycle == 9'd0);
      assert (!in_pass || cycle <= 9'd150);
      assert ((bank_read && !u_sweep.read_cancel) == (in_pass && cycle >= 9'd1 && cycle <= 9'd144));
      assert (port_read == (in_pass && cycle >= 9'd2 && cycle <= 9'd145));
      for (int k = 1; k <= 5; k++) begin
        assert (track_valid[k] == (in_pass && cycle >= 9'(k + 2) && cycle <= 9'(k + 145)));
      end
      assert (port_cancel == u_sweep.tag_cancel[0]);
      for (int k = 1; k <= 3; k++) begin
        assert (track_valid[k] == (u_sweep.tag_valid[k] && !u_sweep.tag_cancel[k]));
      end
      for (int k = 1; k <= 5; k++) begin
        assert (!track_valid[k] || track_lane[k] == lane_enable[LANE]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank_check
    always @(*) begin
      if (!first) begin
        assert (gen_bank[b].u_bank_port.port_b_read == u_sweep.tag_valid[0]);
        assert (gen_bank[b].u_bank_port.macro_read == u_sweep.tag_valid[1]);
        if (track_valid[1]) begin
          assert (gen_bank[b].u_bank_port.macro_rdata[23:0] == track_word[1][24 * b +: 24]);
        end
      end
    end
  end

endmodule
