// Timing word from the two slope sums. The sums are added into V = P0 + P1 at
// the start, and one shared datapath then vectors V: a quarter-turn step when
// x is negative, and 16 iterations, one a cycle. The quarter turn runs
// through the iteration adders with shift 0 and the own operand of each
// coordinate set to zero.
module rcd_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] p0_re,
  input  logic signed [31:0] p0_im,
  input  logic signed [31:0] p1_re,
  input  logic signed [31:0] p1_im,
  output logic               busy,
  output logic               done,
  output logic signed [15:0] timing
);

  localparam logic [15:0] QUARTER = 16'd16384;

  // Angle table, round(atan(2^-i) / pi * 32768)
  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic               turn_step;
  logic [3:0]         shift;
  logic signed [35:0] x;
  logic signed [35:0] y;
  logic signed [15:0] z;

  // Shared adders
  // A negative y turns counterclockwise: x - (y >> i), y + (x >> i), z - A.
  logic               counterclockwise;
  logic signed [35:0] x_base;
  logic signed [35:0] y_base;
  logic signed [35:0] x_operand;
  logic signed [35:0] y_operand;
  logic [15:0]        angle;
  logic signed [35:0] x_next;
  logic signed [35:0] y_next;
  logic signed [15:0] z_next;

  assign counterclockwise = y[35];
  assign x_base = turn_step ? 36'sd0 : x;
  assign y_base = turn_step ? 36'sd0 : y;
  assign x_operand = y >>> shift;
  assign y_operand = x >>> shift;
  assign angle = turn_step ? QUARTER : ANGLE[shift];

  assign x_next = x_base + (x_operand ^ {36{counterclockwise}}) + 36'(counterclockwise);
  assign y_next = y_base + (y_operand ^ {36{!counterclockwise}}) + 36'(!counterclockwise);
  assign z_next = z + signed'(angle ^ {16{counterclockwise}}) + 16'(counterclockwise);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      turn_step <= 1'b0;
      shift <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      turn_step <= 1'b1;
      shift <= '0;
    end else if (busy && turn_step) begin
      turn_step <= 1'b0;
    end else if (busy) begin
      busy <= shift != 4'd15;
      done <= shift == 4'd15;
      shift <= shift + 4'd1;
    end else begin
      done <= 1'b0;
    end
  end

  // Datapath
  // The quarter turn is taken only for a negative x, else z stays at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (start) begin
      x <= 36'(p0_re) + 36'(p1_re);
      y <= 36'(p0_im) + 36'(p1_im);
      z <= '0;
    end else if (busy && (x[35] || !turn_step)) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // A vector of zero has no angle, and its timing word is 0. The quarter turn
  // leaves x at zero or above, and every iteration adds |y >> i| to x, so x
  // is zero after vectoring exactly when V is zero: one zero test of x stands
  // for a test of the 72 bits of V.
  assign timing = x == '0 ? '0 : z;

endmodule
