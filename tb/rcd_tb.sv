// Self-checking top-level testbench of the ranging code detector
`timescale 1ns / 1ps

module rcd_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 12;
  localparam logic [67:0] UNREAD = '1;

  localparam int CASE_CYCLES = 400_000;
  localparam int STALL_CYCLES = 40_000;
  localparam int DRAIN_CYCLES = 5_000;
  localparam int REGION_SPACING = 20_000;
  localparam int REGION_BUDGET = 24_000;
  localparam int MIN_RESET = 4;
  localparam int FIRST_RESET = 10;
  localparam int READY_BOUND = 8;
  localparam int MAX_FAILURES = 5;
  localparam int LONG_HOLD_CYCLES = 30_000;
  localparam int POSITIONS = 144;
  localparam int DROP_SLACK = 8;
  localparam int REPORT_SETTLE = 8;

  logic clk;
  logic rst_n;
  logic tone_valid;
  logic tone_last;
  logic [63:0] tone_data;
  logic rpt_ready = 1'b1;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire tone_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire [7:0] scan_out;

  rcd dut (
    .tone_ready (tone_ready),
    .tone_valid (tone_valid),
    .tone_last  (tone_last),
    .tone_data  (tone_data),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case and run options
  string test_name;
  real period_ns;
  real low_ns;
  int unsigned seed;
  bit is_workload;
  bit is_backpressure;
  bit is_reset_min;
  bit is_reset_mid;

  logic [67:0] stim [STIM_DEPTH];
  logic [67:0] expect_words [EXPECT_DEPTH];

  int failures = 0;
  longint unsigned cycle = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endtask

  // Clock
  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // Output sampling
  // The outputs are registered, so they are sampled at the falling edge, where
  // they are settled and stay put until the next rising edge. Every check
  // below uses these copies, which keeps the bench free of races with the
  // design's own clock tree in gate-level runs.
  logic seen_tone_ready;
  logic seen_rpt_valid;
  logic [63:0] seen_rpt_data;

  always @(negedge clk) begin
    seen_tone_ready <= tone_ready;
    seen_rpt_valid <= rpt_valid;
    seen_rpt_data <= rpt_data;
    cycle <= cycle + 1;
  end

  // Shared state between driver and monitor
  // Everything here starts in its declaration and never in the stimulus
  // block. Verilator keeps a stale copy of a variable that a delayed initial
  // block has written, so that block would miss the monitor's later updates.
  bit armed = 1'b0;
  bit stim_reset = 1'b0;
  bit hold_reports = 1'b0;
  int expect_index = 0;
  int reports_seen = 0;
  longint unsigned last_report_cycle = 0;
  longint unsigned last_progress_cycle = 0;

  longint unsigned symbol1_end_cycle [256] = '{default: 0};
  bit symbol1_end_valid [256] = '{default: 1'b0};
  longint unsigned worst_region_cycles = 0;
  int regions_measured = 0;

  int stim_index = 0;
  int resets_done = 0;
  bit after_reset = 1'b0;
  longint unsigned reset_end_cycle = 0;
  int region_count = 0;
  bit in_symbol1 = 1'b0;
  longint unsigned last_region_start = 0;
  bit region_started = 1'b0;

  // Dropped beats after a unit
  // Once a symbol or packet of at least three beats has ended with tone_last,
  // its first beat has been taken in, so no region start is left waiting for
  // a slot. The unmarked beats that follow are dropped, and dropped beats
  // never wait (interface specification, Flow control). Ingest may still
  // write zeros for the rest of the symbol, so we allow one cycle with
  // tone_ready low per position, plus a few, before the next marked beat.
  bit unit_open = 1'b0;
  int unit_beats = 0;
  bit drop_run = 1'b0;
  int drop_stalls = 0;

  // Region starts that wait for a slot
  // A region start that finds all three slots taken stays at the head of
  // ingest's two-beat queue, so only the number of beats that the expected
  // file gives for it may be taken until a slot frees. We see the slot free
  // through the end-of-region report of the region three before it, so a wait
  // is judged only while rpt_ready stays high and that report leaves at once.
  // Without a wait the same beats are taken, and tone_ready dips for a cycle.
  int start_record = 0;
  int ends_seen = 0;
  int ready_high_cycles = 0;
  bit wait_open = 1'b0;
  bit wait_judged = 1'b0;
  bit wait_dip = 1'b0;
  int wait_line = 0;
  int wait_region = 0;
  int wait_queued = 0;
  int wait_taken = 0;
  int waits_seen = 0;
  int waits_judged = 0;

  // Reset tracking
  int low_edges = 0;
  int high_edges = 0;
  bit reset_acted = 1'b0;

  function automatic bit in_reset_window();
    return (!rst_n && low_edges >= MIN_RESET) || (rst_n && reset_acted && high_edges <= MIN_RESET + 1);
  endfunction

  function automatic string report_text(input logic [63:0] word);
    if (word[63])
      return $sformatf("%016h (end of region %0d, users %0d, mean %0d, missing %0d)",
                       word, word[58:51], word[50:48], word[47:24], word[60]);
    return $sformatf("%016h (region %0d user %0d, code %0d, timing %0d, energy %0d, missing %0d)",
                     word, word[58:51], word[50:48], word[7:0], $signed(word[23:8]), word[47:24], word[60]);
  endfunction

  // Move to the segment that follows the next reset boundary
  task automatic next_segment();
    while (expect_index < EXPECT_DEPTH && !expect_words[expect_index][66] && !expect_words[expect_index][65])
      expect_index++;
    if (expect_index >= EXPECT_DEPTH || expect_words[expect_index][66])
      fail("the stimulus has a reset that the expected reports have no segment boundary for");
    else
      expect_index++;
  endtask

  function automatic bit start_pending();
    return start_record < EXPECT_DEPTH && expect_words[start_record] !== UNREAD && expect_words[start_record][67];
  endfunction

  task automatic close_wait();
    if (wait_judged) begin
      waits_judged++;
      if (wait_taken != wait_queued)
        fail($sformatf("the region start at stimulus line %0d waited for a slot with %0d beats taken behind it, expected %0d",
                       wait_line, wait_taken, wait_queued));
    end
    wait_open = 1'b0;
  endtask

  task automatic open_wait();
    logic [67:0] record;

    record = expect_words[start_record];
    start_record++;
    if (ends_seen + 2 < int'(record[31:24])) begin
      waits_seen++;
      wait_open = 1'b1;
      wait_judged = (ready_high_cycles >= REPORT_SETTLE);
      wait_dip = 1'b0;
      wait_line = int'(record[23:0]);
      wait_region = int'(record[31:24]);
      wait_queued = int'(record[35:32]);
      wait_taken = 0;
    end else if (record[36]) begin
      fail($sformatf("the region start at stimulus line %0d found a free slot, but its case was built for it to wait",
                     record[23:0]));
    end
  endtask

  task automatic check_report(input logic [63:0] word);
    logic [67:0] wanted;

    reports_seen++;
    last_report_cycle = cycle;
    if (word[63]) begin
      ends_seen++;
      if (wait_open && ends_seen + 2 >= wait_region)
        close_wait();
    end
    wanted = expect_words[expect_index];
    if (wanted[66] || wanted[65]) begin
      fail($sformatf("extra report %s", report_text(word)));
      return;
    end
    if (wanted[63:0] !== word)
      fail($sformatf("report %0d: expected %s, seen %s", expect_index, report_text(wanted[63:0]), report_text(word)));
    expect_index++;

    if (is_workload && word[63]) begin
      if (symbol1_end_valid[word[58:51]]) begin
        longint unsigned taken;
        taken = cycle - symbol1_end_cycle[word[58:51]];
        regions_measured++;
        if (taken > worst_region_cycles)
          worst_region_cycles = taken;
        if (taken > REGION_BUDGET)
          fail($sformatf("region %0d took %0d cycles, above the budget of %0d", word[58:51], taken, REGION_BUDGET));
        symbol1_end_valid[word[58:51]] = 1'b0;
      end
    end
  endtask

  // End of the case
  // The monitor owns the verdict: it waits for the rest of the expected
  // reports, then keeps watching for a quiet spell to catch anything extra.
  bit stimulus_done = 1'b0;
  bit drain_started = 1'b0;
  longint unsigned drain_start = 0;
  longint unsigned quiet_start = 0;
  bit quiet_started = 1'b0;

  task automatic finish_case();
    logic [67:0] wanted;
    longint unsigned since;

    wanted = expect_words[expect_index];
    if (!drain_started) begin
      drain_started = 1'b1;
      drain_start = cycle;
      if (wanted[65])
        fail("the expected reports have more reset segments than the stimulus has resets");
    end

    if (wanted[66] || wanted[65]) begin
      if (!quiet_started) begin
        quiet_started = 1'b1;
        quiet_start = cycle;
      end
      if (cycle - quiet_start < DRAIN_CYCLES)
        return;
    end else begin
      since = last_report_cycle > drain_start ? last_report_cycle : drain_start;
      if (cycle - since <= STALL_CYCLES)
        return;
      fail($sformatf("timed out waiting for report %0d, %s", expect_index, report_text(wanted[63:0])));
    end

    if (wait_open)
      close_wait();
    if (start_pending())
      fail($sformatf("the region start at stimulus line %0d was never taken", expect_words[start_record][23:0]));

    $display("rcd_tb: case %s, %0d stimulus lines, %0d resets, %0d reports, %0d cycles",
             test_name, stim_index, resets_done, reports_seen, cycle);
    $display("rcd_tb: %0d region starts waited for a slot, %0d of them judged", waits_seen, waits_judged);
    if (is_workload) begin
      if (regions_measured == 0)
        fail("no region measured for region_cycles");
      else
        $display("FIGURE region_cycles %0d", worst_region_cycles);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // Monitor
  bit previous_stalled = 1'b0;
  logic [63:0] previous_data = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == MIN_RESET) begin
        reset_acted = 1'b1;
        if (wait_open)
          close_wait();
        ends_seen = 0;
        if (!armed)
          armed = 1'b1;
        else if (stim_reset)
          next_segment();
      end
    end else begin
      if (high_edges <= MIN_RESET + 1)
        high_edges++;
      if (high_edges == 1)
        reset_end_cycle = cycle;
      if (low_edges > 0 && low_edges < MIN_RESET && armed)
        fail($sformatf("reset held for %0d cycles, below the minimum", low_edges));
      low_edges = 0;
      if (high_edges > MIN_RESET + 1)
        reset_acted = 1'b0;
    end

    if (armed && in_reset_window()) begin
      if (seen_tone_ready !== 1'b0)
        fail("tone_ready is not low in reset");
      if (seen_rpt_valid !== 1'b0)
        fail("rpt_valid is not low in reset");
    end

    if (rst_n && rpt_ready)
      ready_high_cycles++;
    else
      ready_high_cycles = 0;

    // Beats behind a waiting region start
    if (armed && rst_n && !in_reset_window()) begin
      if (wait_open && wait_dip && seen_tone_ready === 1'b1)
        close_wait();
      if (!rpt_ready)
        wait_judged = 1'b0;
      if (tone_valid && seen_tone_ready === 1'b1) begin
        if (start_pending() && stim_index == int'(expect_words[start_record][23:0])) begin
          if (wait_open)
            close_wait();
          open_wait();
        end else if (wait_open) begin
          wait_taken++;
        end
      end
      if (wait_open && seen_tone_ready === 1'b0)
        wait_dip = 1'b1;
    end

    if (armed && !in_reset_window()) begin
      if (rst_n && previous_stalled) begin
        if (seen_rpt_valid !== 1'b1)
          fail("rpt_valid fell without a handshake");
        else if (seen_rpt_data !== previous_data)
          fail($sformatf("rpt_data changed from %016h to %016h while rpt_ready was low", previous_data, seen_rpt_data));
      end
      if (seen_rpt_valid === 1'b1 && rpt_ready)
        check_report(seen_rpt_data);
    end

    previous_stalled = armed && rst_n && seen_rpt_valid === 1'b1 && !rpt_ready;
    previous_data = seen_rpt_data;

    if ((tone_valid && seen_tone_ready === 1'b1) || (seen_rpt_valid === 1'b1 && rpt_ready) || !tone_valid)
      last_progress_cycle = cycle;
    if (armed && cycle - last_progress_cycle > STALL_CYCLES) begin
      fail($sformatf("no beat accepted and no report for %0d cycles", STALL_CYCLES));
      $finish;
    end
    if (stimulus_done)
      finish_case();
    if (cycle > CASE_CYCLES) begin
      fail($sformatf("watchdog: case %s still running after %0d cycles", test_name, CASE_CYCLES));
      $finish;
    end
  end

  // Report acceptance
  int ready_low_left = 0;
  bit long_hold_done = 1'b0;

  always @(negedge clk) begin
    if (hold_reports) begin
      rpt_ready <= 1'b0;
    end else if (!armed) begin
      rpt_ready <= 1'(($urandom));
    end else if (is_backpressure) begin
      if (ready_low_left > 0) begin
        ready_low_left--;
        rpt_ready <= 1'b0;
      end else if (!long_hold_done && reports_seen >= 2) begin
        long_hold_done = 1'b1;
        ready_low_left = LONG_HOLD_CYCLES;
        rpt_ready <= 1'b0;
      end else if ($urandom % 6 == 0) begin
        ready_low_left = $urandom % 40;
        rpt_ready <= 1'b0;
      end else begin
        rpt_ready <= 1'b1;
      end
    end else begin
      rpt_ready <= 1'b1;
    end
  end

  // Driver steps
  // Every step starts at a falling edge, sets the inputs for the next rising
  // edge and returns at a falling edge, so the beat after a reset is offered
  // in the first cycle with rst_n high.
  task automatic idle_cycle();
    tone_valid = 1'b0;
    tone_data = {$urandom, $urandom};
    tone_last = 1'(($urandom));
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic idle(input longint unsigned count);
    repeat (count)
      idle_cycle();
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last);
    bit region_start;
    longint unsigned offered;

    if (is_backpressure && $urandom % 4 == 0)
      idle($urandom % 8 + 1);

    region_start = !data[63] && data[62] && !data[59];
    if (is_workload && region_start && region_started)
      while (cycle < last_region_start + REGION_SPACING)
        idle_cycle();

    tone_valid = 1'b1;
    tone_data = data;
    tone_last = last;
    @(posedge clk);
    offered = cycle;
    while (seen_tone_ready !== 1'b1) begin
      if (drop_run && !data[62])
        drop_stalls++;
      @(negedge clk);
      @(posedge clk);
    end

    if (drop_run && drop_stalls > POSITIONS + DROP_SLACK) begin
      fail($sformatf("tone_ready low for %0d cycles on beats dropped after the end of a unit",
                     drop_stalls));
      drop_run = 1'b0;
    end
    if (data[62]) begin
      unit_open = 1'b1;
      unit_beats = 0;
      drop_run = 1'b0;
    end
    if (unit_open) begin
      unit_beats++;
      if (last) begin
        unit_open = 1'b0;
        drop_run = (unit_beats >= 3);
        drop_stalls = 0;
      end
    end

    if (after_reset) begin
      longint unsigned from;
      from = offered > reset_end_cycle ? offered : reset_end_cycle;
      if (cycle - from >= READY_BOUND)
        fail($sformatf("first beat after reset accepted %0d cycles after it was offered", cycle - from));
      after_reset = 1'b0;
    end

    if (data[62]) begin
      in_symbol1 = !data[63] && data[59];
      if (region_start) begin
        region_count++;
        last_region_start = cycle;
        region_started = 1'b1;
      end
    end
    if (is_workload && in_symbol1 && last && region_count > 0) begin
      symbol1_end_cycle[(region_count - 1) % 256] = cycle;
      symbol1_end_valid[(region_count - 1) % 256] = 1'b1;
    end
    if (last)
      in_symbol1 = 1'b0;
    @(negedge clk);
  endtask

  task automatic apply_reset(input int length, input bit from_stim);
    tone_valid = 1'b0;
    stim_reset = from_stim;
    rst_n = 1'b0;
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
    after_reset = 1'b1;
    region_count = 0;
    in_symbol1 = 1'b0;
    region_started = 1'b0;
    unit_open = 1'b0;
    drop_run = 1'b0;
    for (int region = 0; region < 256; region++)
      symbol1_end_valid[region] = 1'b0;
  endtask

  // Random traffic into a design that has not been reset
  // The design may come up with tone_ready low for good, so a beat that is
  // not taken within a few cycles is given up.
  task automatic random_beat(input logic [63:0] data, input logic last);
    tone_valid = ($urandom % 4 != 0);
    tone_data = data;
    tone_last = last;
    @(posedge clk);
    for (int wait_cycles = 0; wait_cycles < 16 && tone_valid && seen_tone_ready !== 1'b1; wait_cycles++) begin
      @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic random_symbol(input bit symbol, input int tones);
    int subcarrier;

    subcarrier = $urandom % 256;
    for (int beat = 0; beat < tones; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      data[63] = 1'b0;
      data[62] = (beat == 0);
      data[59] = symbol;
      data[58:48] = 11'(subcarrier);
      subcarrier += 1 + $urandom % 2;
      random_beat(data, beat == tones - 1);
    end
  endtask

  task automatic random_traffic();
    for (int beat = 0; beat < 10; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      data[63] = 1'b1;
      data[62] = (beat == 0);
      data[26:24] = 3'($urandom % 4 + 1);
      data[23:16] = 8'(16 + $urandom % 32);
      random_beat(data, beat == 9);
    end
    random_symbol(1'b0, 160);
    random_symbol(1'b1, 160);
    repeat (100)
      random_beat({$urandom, $urandom}, 1'(($urandom % 8 == 0)));
  endtask

  // Case files
  function automatic bit bad_line(input logic [67:0] word);
    return $countones(word[67:65]) > 1 || $isunknown(word);
  endfunction

  task automatic load_case();
    string stim_path;
    string expect_path;

    for (int line = 0; line < STIM_DEPTH; line++)
      stim[line] = UNREAD;
    for (int line = 0; line < EXPECT_DEPTH; line++)
      expect_words[line] = UNREAD;
    stim_path = {"tests/cases/", test_name, ".stim"};
    expect_path = {"tests/cases/", test_name, ".expect"};
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_words);
    if (stim[0] === UNREAD)
      fail($sformatf("cannot read %s", stim_path));
    if (expect_words[0] === UNREAD)
      fail($sformatf("cannot read %s", expect_path));

    for (int line = 0; line < EXPECT_DEPTH; line++) begin
      if (expect_words[line] === UNREAD || bad_line(expect_words[line]) || expect_words[line][67]) begin
        fail($sformatf("expected report line %0d is malformed or missing", line));
        break;
      end
      if (expect_words[line][66]) begin
        start_record = line + 1;
        break;
      end
    end

    // Region start lines follow the end line, in stimulus order
    for (int line = start_record; line < EXPECT_DEPTH && expect_words[line] !== UNREAD; line++) begin
      if (bad_line(expect_words[line]) || !expect_words[line][67]
          || (line > start_record && expect_words[line][23:0] <= expect_words[line - 1][23:0])) begin
        fail($sformatf("region start line %0d of the expected file is malformed", line));
        break;
      end
    end
  endtask

  // Stimulus
  initial begin
    rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_last = 1'b0;
    tone_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= plusarg");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    is_workload = (test_name == "workload");
    is_backpressure = (test_name == "backpressure");
    is_reset_min = (test_name == "reset_min");
    is_reset_mid = (test_name == "reset_mid");
    load_case();
    if (failures > 0) begin
      $display("BENCH FAIL case files missing");
      $finish;
    end

    // Initial reset
    // For reset_min the design runs unreset under random traffic first, so
    // the minimum reset must clear a busy detector and a half-read packet.
    if (is_reset_min) begin
      rst_n = 1'b1;
      random_traffic();
      apply_reset(MIN_RESET, 1'b0);
    end else begin
      apply_reset(FIRST_RESET, 1'b0);
    end

    // Stimulus lines
    forever begin
      logic [67:0] word;

      if (stim_index >= STIM_DEPTH) begin
        fail("the stimulus has no end line");
        break;
      end
      word = stim[stim_index];
      if (word === UNREAD) begin
        fail($sformatf("the stimulus ends at line %0d without an end line", stim_index));
        break;
      end
      if (bad_line(word)) begin
        fail($sformatf("stimulus line %0d is malformed: %017h", stim_index, word));
        break;
      end
      if (word[66])
        break;

      if (word[65]) begin
        int length;
        length = (word[47:32] == 0) ? MIN_RESET : int'(word[47:32]);
        if (length < MIN_RESET)
          fail($sformatf("stimulus line %0d asks for a reset of %0d cycles", stim_index, length));
        // In reset_mid the reports of the second half of the wait are held
        // back, so the reset also meets a filled report queue.
        if (is_reset_mid) begin
          idle(word[31:0] / 2);
          hold_reports = 1'b1;
          idle(word[31:0] - word[31:0] / 2);
        end else begin
          idle(word[31:0]);
        end
        apply_reset(length, 1'b1);
        hold_reports = 1'b0;
        resets_done++;
      end else if (word[67]) begin
        idle(word[31:0]);
      end else begin
        send_beat(word[63:0], word[64]);
      end
      stim_index++;
    end

    tone_valid = 1'b0;
    stimulus_done = 1'b1;
  end

endmodule
