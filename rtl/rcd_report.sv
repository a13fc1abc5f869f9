// Report formatting and the four-entry report queue
//
// The queue is a shift register whose head is the rpt_data register itself,
// so the port is registered without an extra stage. A push lands behind the
// last valid entry, and a pop shifts every entry one place towards the head.
module rcd_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        port_enable,
  input  logic        push,
  input  logic        push_end,
  input  logic [7:0]  code,
  input  logic [15:0] timing,
  input  logic [23:0] value,
  input  logic [2:0]  count,
  input  logic [7:0]  region,
  input  logic        missing,
  output logic        room,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int DEPTH = 4;

  logic [63:0] entry [DEPTH];
  logic [2:0]  used;
  logic [2:0]  used_next;
  logic [63:0] word;
  logic        pop;

  // Report word
  assign word = {push_end, 2'b00, missing, 1'b0, region, count, value, timing, code};

  assign pop = rpt_valid & rpt_ready;
  assign used_next = used + {2'b00, push} - {2'b00, pop};
  assign room = (used != 3'(DEPTH));
  assign rpt_data = entry[0];

  // Queue entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && 3'(i) == used_next - 3'd1) begin
          entry[i] <= word;
        end else if (pop && i < DEPTH - 1) begin
          entry[i] <= entry[i + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      rpt_valid <= 1'b0;
    end else begin
      used <= used_next;
      rpt_valid <= port_enable & (used_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && !room))
        else $error("rcd_report: push into a full queue");
    end
  end

endmodule
