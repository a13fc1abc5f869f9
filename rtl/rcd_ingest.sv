// Tone stream framing, packet decode, tone matching and bank write queues
//
// Accepted beats wait in a two-entry skid queue, so tone_ready can be a plain
// register. The framing state machine takes one step a cycle from the head
// beat: it either consumes the beat or writes one zero position and looks at
// the same beat again. The subcarrier of the expected position is kept in a
// register, together with the start of the following tile, so the tone match
// is a single compare. A kept position then passes two turn-back stages
// (partial products, then sum, round and clamp) and is pushed as two words,
// antenna 0 then antenna 1, into the write queue of its bank. Between beats
// the skid entries, the configuration, the framing pipeline and the queues'
// words each sit behind a clock gate, so only the pointers, the queue flags
// and tone_ready are clocked.
module rcd_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         checks_on,
  input  logic         port_enable,
  output logic         tone_ready,
  input  logic         tone_valid,
  input  logic         tone_last,
  // Bits 61:60 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tone_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         slot_free,
  input  logic [8:0]   fill_base,
  output logic         open,
  output logic [14:0]  config_seed,
  output logic [7:0]   config_factor,
  output logic [2:0]   config_limit,
  output logic         close,
  output logic         close_missing,
  output logic [3:0]   bank_write,
  output logic [35:0]  bank_addr,
  output logic [95:0]  bank_data
);

  localparam int BEAT_WIDTH = 63;
  localparam logic [7:0] POSITIONS = 8'd144;

  typedef enum logic [2:0] {
    DROP,
    PACKET,
    SYMBOL,
    FILL,
    WAIT_SYMBOL1
  } state_t;

  // Skid queue
  logic [BEAT_WIDTH-1:0] beat [2];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            beats;
  logic [1:0]            beats_next;
  logic                  take;
  logic                  pop;

  // Head beat fields
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_valid;
  logic                  head_last;
  logic                  head_config;
  logic                  head_mark;
  logic                  head_symbol;
  logic [10:0]           head_index;
  logic [47:0]           head_data;

  // Held configuration
  logic                  config_valid;
  logic [10:0]           start [36];
  logic [10:0]           start_ahead [36];
  logic signed [15:0]    coefficient [6];
  logic [3:0]            packet_beat;
  logic                  write_header;
  logic                  write_body;

  // Framing and matching
  state_t                state;
  state_t                state_next;
  logic                  symbol;
  logic [7:0]            position;
  logic [11:0]           expected;
  logic [10:0]           next_start;
  logic                  mark_done;
  logic                  missing;
  logic [8:0]            base;
  logic                  in_range;
  logic                  above;
  logic                  equal;
  logic                  begin_symbol;
  logic                  push;
  logic                  push_zero;
  logic [8:0]            push_addr;

  // Symbol 1 turn-back, two stages
  logic                  turn_push;
  logic [1:0]            turn_bank;
  logic [8:0]            turn_addr;
  logic [47:0]           turn_data;
  logic                  turn_on;
  logic signed [15:0]    turn_cos;
  logic signed [15:0]    turn_sin;
  logic                  product_push;
  logic [1:0]            product_bank;
  logic [8:0]            product_addr;
  logic [47:0]           product_data;
  logic                  product_on;
  logic signed [19:0]    high_ic [2];
  logic signed [19:0]    high_qs [2];
  logic signed [19:0]    high_qc [2];
  logic signed [19:0]    high_is [2];
  logic signed [20:0]    low_ic [2];
  logic signed [20:0]    low_qs [2];
  logic signed [20:0]    low_qc [2];
  logic signed [20:0]    low_is [2];
  logic [23:0]           turned [2];
  logic [47:0]           queue_word;

  // Clock gates
  logic                  config_write;
  logic                  config_clk;
  logic                  framing_busy;
  logic                  framing_clk;

  // Bank queues
  logic [3:0]            queue_first;
  logic [3:0]            queue_second;
  logic [8:0]            queue_addr [4];
  logic [23:0]           queue_data0 [4];
  logic [23:0]           queue_data1 [4];

  // Skid queue
  assign take = tone_valid & tone_ready;
  assign beats_next = beats + {1'b0, take} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      beats <= '0;
      tone_ready <= 1'b0;
    end else begin
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      beats <= beats_next;
      tone_ready <= port_enable & (beats_next != 2'd2);
    end
  end

  // Skid entries, each clocked only by the beat that it takes
  for (genvar e = 0; e < 2; e++) begin : gen_beat
    logic beat_load;
    logic beat_clk;

    assign beat_load = take & (write_pointer == 1'(e));

    rcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat[e] <= '0;
      end else begin
        beat[e] <= {tone_last, tone_data[63:62], tone_data[59:0]};
      end
    end
  end

  assign head = beat[read_pointer];
  assign head_valid = (beats != 2'd0);
  assign head_last = head[62];
  assign head_config = head[61];
  assign head_mark = head[60];
  assign head_symbol = head[59];
  assign head_index = head[58:48];
  assign head_data = head[47:0];

  // Tone match against the expected position
  assign in_range = (position != POSITIONS);
  assign above = in_range & ({1'b0, head_index} > expected);
  assign equal = in_range & ({1'b0, head_index} == expected);

  // Framing state machine
  always_comb begin
    state_next = state;
    pop = 1'b0;
    push = 1'b0;
    push_zero = 1'b0;
    open = 1'b0;
    close = 1'b0;
    begin_symbol = 1'b0;
    write_header = 1'b0;
    write_body = 1'b0;
    case (state)
      DROP: begin
        if (head_valid) begin
          if (!head_mark) begin
            pop = 1'b1;
          end else if (head_config) begin
            pop = 1'b1;
            write_header = 1'b1;
            if (!head_last) begin
              state_next = PACKET;
            end
          end else if (head_symbol || !config_valid) begin
            pop = 1'b1;
          end else if (slot_free) begin
            open = 1'b1;
            begin_symbol = 1'b1;
            state_next = SYMBOL;
          end
        end
      end
      PACKET: begin
        if (head_valid) begin
          if (head_mark) begin
            state_next = DROP;
          end else begin
            pop = 1'b1;
            write_body = 1'b1;
            if (head_last || packet_beat == 4'd11) begin
              state_next = DROP;
            end
          end
        end
      end
      SYMBOL: begin
        if (head_valid) begin
          if (head_mark && !mark_done) begin
            state_next = FILL;
          end else if (above) begin
            push = 1'b1;
            push_zero = 1'b1;
          end else begin
            pop = 1'b1;
            push = equal;
            if (head_last) begin
              state_next = FILL;
            end
          end
        end
      end
      FILL: begin
        if (in_range) begin
          push = 1'b1;
          push_zero = 1'b1;
        end else if (symbol) begin
          close = 1'b1;
          state_next = DROP;
        end else begin
          state_next = WAIT_SYMBOL1;
        end
      end
      default: begin
        if (head_valid) begin
          if (!head_mark) begin
            pop = 1'b1;
          end else if (!head_config && head_symbol) begin
            begin_symbol = 1'b1;
            state_next = SYMBOL;
          end else begin
            begin_symbol = 1'b1;
            state_next = FILL;
          end
        end
      end
    endcase
  end

  // Framing clock
  // With no head beat in DROP and both turn-back stages empty, no framing
  // register changes, so the whole pipeline stops.
  assign framing_busy = head_valid | (state != DROP) | turn_push | product_push;

  rcd_clock_gate u_clock_gate_framing (
    .clk         (clk),
    .enable      (framing_busy),
    .test_enable (test_enable),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DROP;
      symbol <= 1'b0;
      mark_done <= 1'b0;
      missing <= 1'b0;
      base <= '0;
    end else begin
      state <= state_next;
      if (open) begin
        symbol <= 1'b0;
        missing <= 1'b0;
        base <= fill_base;
      end else if (begin_symbol) begin
        symbol <= 1'b1;
      end
      if (begin_symbol) begin
        mark_done <= 1'b1;
      end else if (pop) begin
        mark_done <= 1'b0;
      end
      if (push_zero) begin
        missing <= 1'b1;
      end
    end
  end

  assign close_missing = missing;

  // Expected position and its subcarrier
  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      expected <= '0;
      next_start <= '0;
    end else if (begin_symbol) begin
      position <= '0;
      expected <= {1'b0, start[0]};
      next_start <= start[1];
    end else if (push) begin
      position <= position + 8'd1;
      if (position[1:0] == 2'd3) begin
        expected <= {1'b0, next_start};
        next_start <= start_ahead[position[7:2]];
      end else begin
        expected <= expected + 12'd1;
      end
    end
  end

  for (genvar t = 0; t < 36; t++) begin : gen_ahead
    if (t < 34) begin : gen_start
      assign start_ahead[t] = start[t + 2];
    end else begin : gen_end
      assign start_ahead[t] = '0;
    end
  end

  // Configuration packet
  assign config_write = write_header | write_body;

  rcd_clock_gate u_clock_gate_config (
    .clk         (clk),
    .enable      (config_write),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      packet_beat <= '0;
      config_seed <= '0;
      config_factor <= '0;
      config_limit <= '0;
      for (int t = 0; t < 36; t++) begin
        start[t] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        coefficient[i] <= '0;
      end
    end else begin
      if (write_header) begin
        config_valid <= 1'b0;
        packet_beat <= 4'd1;
        config_seed <= head_data[14:0];
        config_factor <= head_data[23:16];
        config_limit <= head_data[26:24];
      end
      if (write_body) begin
        packet_beat <= packet_beat + 4'd1;
        config_valid <= head_last & (packet_beat == 4'd11);
        for (int t = 0; t < 36; t++) begin
          if (4'(t / 4 + 1) == packet_beat) begin
            start[t] <= head_data[12 * (t % 4) +: 11];
          end
        end
        for (int i = 0; i < 6; i++) begin
          if (4'(i / 3 + 10) == packet_beat) begin
            coefficient[i] <= head_data[16 * (i % 3) +: 16];
          end
        end
      end
    end
  end

  // Turn-back coefficients of the tile position
  assign push_addr = base + {1'b0, position[7:2], symbol, 1'b0};

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_push <= 1'b0;
      turn_bank <= '0;
      turn_addr <= '0;
      turn_data <= '0;
      turn_on <= 1'b0;
      turn_cos <= '0;
      turn_sin <= '0;
    end else begin
      turn_push <= push;
      turn_bank <= position[1:0];
      turn_addr <= push_addr;
      turn_data <= push_zero ? 48'd0 : head_data;
      turn_on <= symbol & (position[1:0] != 2'd0) & ~push_zero;
      case (position[1:0])
        2'd1: begin
          turn_cos <= coefficient[0];
          turn_sin <= coefficient[1];
        end
        2'd2: begin
          turn_cos <= coefficient[2];
          turn_sin <= coefficient[3];
        end
        default: begin
          turn_cos <= coefficient[4];
          turn_sin <= coefficient[5];
        end
      endcase
    end
  end

  // Partial products
  // Each coefficient is split into a signed high byte and an unsigned low
  // byte, so this stage holds 12 x 8 products only and the sums wait.
  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_push <= 1'b0;
      product_bank <= '0;
      product_addr <= '0;
      product_data <= '0;
      product_on <= 1'b0;
      for (int a = 0; a < 2; a++) begin
        high_ic[a] <= '0;
        high_qs[a] <= '0;
        high_qc[a] <= '0;
        high_is[a] <= '0;
        low_ic[a] <= '0;
        low_qs[a] <= '0;
        low_qc[a] <= '0;
        low_is[a] <= '0;
      end
    end else begin
      product_push <= turn_push;
      product_bank <= turn_bank;
      product_addr <= turn_addr;
      product_data <= turn_data;
      product_on <= turn_on;
      for (int a = 0; a < 2; a++) begin
        high_ic[a] <= $signed(turn_data[24 * a +: 12]) * $signed(turn_cos[15:8]);
        high_qs[a] <= $signed(turn_data[24 * a + 12 +: 12]) * $signed(turn_sin[15:8]);
        high_qc[a] <= $signed(turn_data[24 * a + 12 +: 12]) * $signed(turn_cos[15:8]);
        high_is[a] <= $signed(turn_data[24 * a +: 12]) * $signed(turn_sin[15:8]);
        low_ic[a] <= $signed(turn_data[24 * a +: 12]) * $signed({1'b0, turn_cos[7:0]});
        low_qs[a] <= $signed(turn_data[24 * a + 12 +: 12]) * $signed({1'b0, turn_sin[7:0]});
        low_qc[a] <= $signed(turn_data[24 * a + 12 +: 12]) * $signed({1'b0, turn_cos[7:0]});
        low_is[a] <= $signed(turn_data[24 * a +: 12]) * $signed({1'b0, turn_sin[7:0]});
      end
    end
  end

  // Round and clamp
  for (genvar a = 0; a < 2; a++) begin : gen_turn
    logic signed [14:0] scaled_i;
    logic signed [14:0] scaled_q;

    assign scaled_i = 15'((((29'(high_ic[a]) + 29'(high_qs[a])) <<< 8) + 29'(low_ic[a]) + 29'(low_qs[a]) + 29'sd8192) >>> 14);
    assign scaled_q = 15'((((29'(high_qc[a]) - 29'(high_is[a])) <<< 8) + 29'(low_qc[a]) - 29'(low_is[a]) + 29'sd8192) >>> 14);
    assign turned[a][11:0] = (scaled_i > 15'sd2047) ? 12'h7ff : (scaled_i < -15'sd2048) ? 12'h800 : scaled_i[11:0];
    assign turned[a][23:12] = (scaled_q > 15'sd2047) ? 12'h7ff : (scaled_q < -15'sd2048) ? 12'h800 : scaled_q[11:0];
  end

  assign queue_word = product_on ? {turned[1], turned[0]} : product_data;

  // Bank write queues
  // Each queue sits at its own bank, so its word registers have a gate of
  // their own that opens only for a push into that queue.
  for (genvar p = 0; p < 4; p++) begin : gen_queue
    logic queue_load;
    logic queue_clk;

    assign queue_load = product_push & (product_bank == 2'(p));

    rcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_addr[p] <= '0;
        queue_data0[p] <= '0;
        queue_data1[p] <= '0;
      end else begin
        queue_addr[p] <= product_addr;
        queue_data0[p] <= queue_word[23:0];
        queue_data1[p] <= queue_word[47:24];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_first <= '0;
      queue_second <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (product_push && product_bank == 2'(p)) begin
          queue_first[p] <= 1'b1;
          queue_second[p] <= 1'b1;
        end else if (queue_first[p]) begin
          queue_first[p] <= 1'b0;
        end else begin
          queue_second[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_bank
    assign bank_write[p] = queue_first[p] | queue_second[p];
    assign bank_addr[9 * p +: 9] = {queue_addr[p][8:1], ~queue_first[p]};
    assign bank_data[24 * p +: 24] = queue_first[p] ? queue_data0[p] : queue_data1[p];
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(product_push && product_bank == 2'(p) && (queue_first[p] || queue_second[p])))
          else $error("rcd_ingest: bank %0d queue still busy", p);
      end
    end
  end

endmodule
