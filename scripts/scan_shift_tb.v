// Scan shift of every chain of a stitched rcd netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer PATTERN_BITS = 512;
  localparam integer MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire tone_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire [7:0] scan_out;

  rcd dut (
    .tone_ready (tone_ready),
    .tone_valid (1'b0),
    .tone_last  (1'b0),
    .tone_data  (64'd0),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b1),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Chain lengths and polarity from the tracer
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer first_wrong [0:CHAINS-1];
  reg first_read [0:CHAINS-1];
  integer chain;
  integer bit_index;
  integer edges;
  integer longest;
  integer seed;
  integer value;
  reg [255:0] option;
  reg expected;

  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", value)) seed = value;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      invert[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      $sformat(option, "length%0d=%%d", chain);
      if ($value$plusargs(option, value)) length[chain] = value;
      $sformat(option, "invert%0d=%%d", chain);
      if ($value$plusargs(option, value)) invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1)
        pattern[chain][bit_index] = $random(seed);
    end
    if (longest > MAX_LENGTH) begin
      $display("SHIFT error: a chain is longer than %0d", MAX_LENGTH);
      $finish;
    end

    // Input changes on the falling edge, output is sampled a quarter period later.
    for (edges = 0; edges < longest + PATTERN_BITS; edges = edges + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;
      #(PERIOD_NS / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_index = edges - length[chain];
        if (length[chain] > 0 && bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              first_read[chain] = scan_out[chain];
            end
            wrong[chain] = wrong[chain] + 1;
          end
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0)
        $display("SHIFT chain %0d fail, not traced", chain);
      else if (wrong[chain] == 0)
        $display("SHIFT chain %0d pass", chain);
      else
        $display("SHIFT chain %0d fail, %0d of %0d bits wrong, first at bit %0d (read %b)", chain,
                 wrong[chain], PATTERN_BITS, first_wrong[chain], first_read[chain]);
    end
    $finish;
  end

endmodule
