// Sweep passes, cancel pass addressing and the drain to the metric store
//
// A pass loads the lane seeds, reads the 144 words of the slot in address
// order and lets the lane pipelines drain, 151 cycles in all. While a pass
// runs, a jump chain writes the seeds of the next pass into the seed
// registers one lane a cycle, and the energies of the previous pass are
// written from the holding registers to the metric store. The cancel pass
// reads a word every other cycle and sends the residuals back to the address
// that the write counter gives. The seed chain shifts each new seed in at the
// last lane, and the holding registers shift towards the store, each group
// behind a clock gate that opens only for its own steps.
module rcd_sweep #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  sweep_start,
  input  logic                  sweep_prime,
  input  logic [14:0]           region_seed,
  input  logic [8:0]            region_base,
  output logic                  sweep_done,
  input  logic                  cancel_start,
  input  logic                  cancel_write,
  output logic                  cancel_done,
  output logic                  bank_read,
  output logic [8:0]            bank_read_addr,
  output logic                  bank_write,
  output logic [8:0]            bank_write_addr,
  output logic [LANES-1:0]      lane_enable,
  output logic                  lane_seed_load,
  output logic [15*LANES-1:0]   lane_seed,
  output logic                  tile_valid,
  output logic                  tile_next,
  output logic [1:0]            tile_word,
  input  logic [24*LANES-1:0]   lane_energy,
  output logic                  cancel_rd_valid,
  output logic [1:0]            cancel_rd_word,
  input  logic                  cancel_wr_valid,
  output logic                  sum_clear,
  output logic                  drain_write,
  output logic [7:0]            drain_addr,
  output logic [23:0]           drain_energy
);

  import rcd_pkg::*;

  localparam logic [8:0] PASS_LAST = 9'd150;
  localparam logic [8:0] CANCEL_LAST = 9'd296;
  localparam logic [8:0] CANCEL_READS = 9'd288;
  localparam logic [8:0] WORDS = 9'd144;
  localparam logic [8:0] CODES = 9'd256;
  localparam int STEP_WIDTH = $clog2(LANES);

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    PASS,
    FINAL,
    CANCEL
  } state_t;

  state_t                 state;
  logic [8:0]             cycle;
  logic [8:0]             code_base;
  logic [8:0]             base_next;
  logic                   last_pass;
  logic [LANES-1:0]       active_next;

  // Seed chain
  logic [14:0]            seed [LANES];
  logic [14:0]            chain;
  logic [14:0]            chain_source;
  logic [14:0]            chain_value;
  logic                   chain_run;
  logic                   chain_restart;
  logic [STEP_WIDTH-1:0]  chain_step;
  logic                   chain_start;
  logic                   chain_last;

  // Read tags, one stage per register on the way to the lanes
  logic [3:0]             tag_valid;
  logic [3:0]             tag_cancel;
  logic [1:0]             tag_word [4];
  logic                   read_cancel;
  logic                   write_enable;

  // Holding registers
  logic [23:0]            hold [LANES];
  logic                   capture;
  logic [4:0]             drain_left;
  logic [8:0]             drain_code;

  assign base_next = code_base + 9'(LANES);
  assign last_pass = (base_next >= CODES);

  for (genvar l = 0; l < LANES; l++) begin : gen_active
    assign active_next[l] = (base_next + 9'(l) < CODES);
  end

  // Pass and cancel sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      code_base <= '0;
      lane_enable <= '0;
      sweep_done <= 1'b0;
      cancel_done <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      cancel_done <= 1'b0;
      case (state)
        IDLE: begin
          cycle <= '0;
          code_base <= '0;
          if (sweep_start && sweep_prime) begin
            state <= PRIME;
          end else if (sweep_start) begin
            state <= PASS;
            lane_enable <= '1;
          end else if (cancel_start) begin
            state <= CANCEL;
            write_enable <= cancel_write;
          end
        end
        PRIME: begin
          if (chain_last) begin
            state <= PASS;
            lane_enable <= '1;
          end
        end
        PASS: begin
          if (cycle != PASS_LAST) begin
            cycle <= cycle + 9'd1;
          end else if (last_pass) begin
            state <= FINAL;
            cycle <= '0;
            lane_enable <= '0;
          end else begin
            cycle <= '0;
            code_base <= base_next;
            lane_enable <= active_next;
          end
        end
        FINAL: begin
          cycle <= 9'd1;
          if (cycle != 9'd0 && (drain_left == 5'd0 || drain_code[8])) begin
            state <= IDLE;
            sweep_done <= 1'b1;
          end
        end
        default: begin
          cycle <= cycle + 9'd1;
          if (cycle == CANCEL_LAST) begin
            state <= IDLE;
            cancel_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign lane_seed_load = (state == PASS) && (cycle == 9'd0);
  assign sum_clear = sweep_start;

  // Bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_read_addr <= '0;
      read_cancel <= 1'b0;
    end else if (state == CANCEL) begin
      bank_read <= !cycle[0] && cycle < CANCEL_READS;
      bank_read_addr <= region_base + {1'b0, cycle[8:1]};
      read_cancel <= 1'b1;
    end else begin
      bank_read <= (state == PASS) && cycle < WORDS;
      bank_read_addr <= region_base + cycle;
      read_cancel <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_cancel <= '0;
      for (int i = 0; i < 4; i++) begin
        tag_word[i] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[2:0], bank_read};
      tag_cancel <= {tag_cancel[2:0], read_cancel};
      tag_word[0] <= bank_read_addr[1:0];
      for (int i = 1; i < 4; i++) begin
        tag_word[i] <= tag_word[i - 1];
      end
    end
  end

  assign cancel_rd_valid = tag_valid[2] & tag_cancel[2];
  assign cancel_rd_word = tag_word[2];
  assign tile_valid = tag_valid[3] & ~tag_cancel[3];
  assign tile_next = tag_valid[2] & ~tag_cancel[2];
  assign tile_word = tag_word[3];

  // Residual write-back
  assign bank_write = cancel_wr_valid & write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_addr <= '0;
    end else if (cancel_start) begin
      bank_write_addr <= region_base;
    end else if (cancel_wr_valid) begin
      bank_write_addr <= bank_write_addr + 9'd1;
    end
  end

  // Lane seeds for the next pass
  // The chain starts from the last lane's seed of the pass before, which is
  // still in place at the first step, and shifts every new seed in at the last
  // lane, so after LANES steps lane l holds the l-th seed of the chain.
  logic seed_clk;

  assign chain_start = (state == PASS && cycle == 9'd0) || (state == IDLE && sweep_start && sweep_prime);
  assign chain_last = chain_run && chain_step == STEP_WIDTH'(LANES - 1);
  assign chain_source = (chain_step == '0) ? seed[LANES - 1] : chain;
  assign chain_value = (chain_step == '0 && chain_restart) ? region_seed : prbs_jump144(chain_source);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_run <= 1'b0;
      chain_restart <= 1'b0;
      chain_step <= '0;
    end else begin
      if (chain_start) begin
        chain_run <= 1'b1;
        chain_restart <= (state == IDLE) || last_pass;
        chain_step <= '0;
      end else if (chain_run) begin
        chain_run <= !chain_last;
        chain_step <= chain_step + 1'b1;
      end
    end
  end

  rcd_clock_gate u_clock_gate_seed (
    .clk         (clk),
    .enable      (chain_run),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
      for (int l = 0; l < LANES; l++) begin
        seed[l] <= '0;
      end
    end else begin
      chain <= chain_value;
      seed[LANES - 1] <= chain_value;
      for (int l = 0; l < LANES - 1; l++) begin
        seed[l] <= seed[l + 1];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_seed
    assign lane_seed[15 * l +: 15] = seed[l];
  end

  // Energies of the finished pass to the metric store
  logic hold_step;
  logic hold_clk;

  assign capture = (state == PASS && cycle == 9'd0 && code_base != 9'd0) || (state == FINAL && cycle == 9'd0);
  assign hold_step = capture | (drain_left != 5'd0);

  rcd_clock_gate u_clock_gate_hold (
    .clk         (clk),
    .enable      (hold_step),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left <= '0;
      drain_code <= '0;
      for (int l = 0; l < LANES; l++) begin
        hold[l] <= '0;
      end
    end else if (capture) begin
      drain_left <= 5'(LANES);
      drain_code <= (state == FINAL) ? code_base : code_base - 9'(LANES);
      for (int l = 0; l < LANES; l++) begin
        hold[l] <= lane_energy[24 * l +: 24];
      end
    end else begin
      drain_left <= drain_left - 5'd1;
      drain_code <= drain_code + 9'd1;
      for (int l = 0; l < LANES - 1; l++) begin
        hold[l] <= hold[l + 1];
      end
    end
  end

  assign drain_write = (drain_left != 5'd0) && !drain_code[8];
  assign drain_addr = drain_code[7:0];
  assign drain_energy = hold[0];

endmodule
