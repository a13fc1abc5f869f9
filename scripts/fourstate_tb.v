// Four-state start-up check of an rcd netlist
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real PERIOD_NS = 7.5;  // clk_core of release 3.0
  localparam integer MIN_RESET = 4;
  localparam integer RUN_CYCLES = 400;
  localparam integer BEAT_START = 100;
  localparam integer BEAT_LIMIT = 40;
  localparam integer STIM_DEPTH = 64;
  localparam integer REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg tone_valid = 1'b0;
  reg tone_last = 1'b0;
  reg [63:0] tone_data = 64'd0;
  reg rpt_ready = 1'b1;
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  integer cycle = 0;
  integer low_edges = 0;
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) low_edges = low_edges + 1;
  end

  // Output check
  // The handshake outputs are checked from the third rising edge with rst_n
  // low, where the interface promises them known. scan_out is checked from
  // release, because its chain ends wait for the core reset one edge later.
  reg checking = 1'b0;
  reg released = 1'b0;
  integer unknown = 0;
  integer samples = 0;
  integer reports = 0;

  task flag(input string name, input string value);
    begin
      unknown = unknown + 1;
      if (unknown <= REPORT_LIMIT)
        $display("FOURSTATE unknown %0s = %0s in cycle %0d (rst_n %b)", name, value, cycle, rst_n);
    end
  endtask

  always @(negedge clk) begin
    if (low_edges >= 3) checking = 1'b1;
    if (checking) begin
      samples = samples + 1;
      if (^tone_ready === 1'bx) flag("tone_ready", $sformatf("%b", tone_ready));
      if (^rpt_valid === 1'bx) flag("rpt_valid", $sformatf("%b", rpt_valid));
      if (released && ^scan_out === 1'bx) flag("scan_out", $sformatf("%b", scan_out));
      if (rpt_valid === 1'b1 && ^rpt_data === 1'bx) flag("rpt_data", $sformatf("%h", rpt_data));
      if (rpt_valid === 1'b1 && rpt_ready) reports = reports + 1;
    end
  end

  // Stimulus
  reg [67:0] stim [0:STIM_DEPTH-1];
  reg [8*256-1:0] stim_file;
  integer reset_cycles;
  integer value;
  integer line;
  integer sent;
  integer waited;

  initial begin
    reset_cycles = MIN_RESET;
    if ($value$plusargs("reset_cycles=%d", value)) reset_cycles = value;
    if (!$value$plusargs("stim=%s", stim_file)) stim_file = "tests/cases/one_user.stim";

    // Lines past the end of the file read as the end of the case.
    for (line = 0; line < STIM_DEPTH; line = line + 1) stim[line] = {4'b0100, 64'd0};
    $readmemh(stim_file, stim);

    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    released = 1'b1;
    repeat (BEAT_START) @(negedge clk);

    // First beats of the case, each held until tone_ready takes it
    sent = 0;
    waited = 0;
    line = 0;
    while (sent < BEAT_LIMIT && line < STIM_DEPTH && stim[line][67:65] == 3'b000 && waited < RUN_CYCLES) begin
      tone_valid = 1'b1;
      tone_data = stim[line][63:0];
      tone_last = stim[line][64];
      if (tone_ready === 1'b1) begin
        sent = sent + 1;
        line = line + 1;
      end else begin
        waited = waited + 1;
      end
      @(negedge clk);
    end
    tone_valid = 1'b0;
    tone_last = 1'b0;

    while (cycle < reset_cycles + RUN_CYCLES) @(negedge clk);
    if (unknown > 0)
      $display("FOURSTATE fail, unknown value count %0d in %0d samples", unknown, samples);
    if (sent == 0)
      $display("FOURSTATE fail, no beat was taken from %0s", stim_file);
    if (unknown == 0 && sent > 0)
      $display("FOURSTATE pass, %0d samples from cycle %0d, %0d beats taken, %0d reports", samples,
               cycle - samples + 1, sent, reports);
    $finish;
  end

endmodule
