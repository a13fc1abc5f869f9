// Release 1.1's report queue and 2.0's side by side from one reset, on one clock
module report_queue_miter (
  (* gclk *) input logic gclk,
  input logic        rst_n,
  input logic        port_enable,
  input logic        push_in,
  input logic [63:0] fields,
  input logic        rpt_ready
);
  logic clk = 1'b0;
  logic first = 1'b1;
  logic room_a, valid_a, room_b, valid_b;
  logic [63:0] data_a, data_b;
  logic push;

  always @(posedge gclk) begin
    clk <= !clk;
    first <= 1'b0;
  end

  assign push = push_in & room_a;

  rcd_report_v11 u_old (.clk, .rst_n, .checks_on(1'b1), .port_enable, .push, .push_end(fields[63]), .code(fields[7:0]),
    .timing(fields[23:8]), .value(fields[47:24]), .count(fields[50:48]), .region(fields[58:51]), .missing(fields[59]),
    .room(room_a), .rpt_valid(valid_a), .rpt_data(data_a), .rpt_ready);
  rcd_report u_new (.clk, .rst_n, .test_enable(1'b0), .checks_on(1'b1), .port_enable, .push, .push_end(fields[63]), .code(fields[7:0]),
    .timing(fields[23:8]), .value(fields[47:24]), .count(fields[50:48]), .region(fields[58:51]), .missing(fields[59]),
    .room(room_b), .rpt_valid(valid_b), .rpt_data(data_b), .rpt_ready);

  always @(*) begin
    if (first) assume (!rst_n);
    if (!first) begin
      assert (room_a == room_b);
      assert (valid_a == valid_b);
      if (valid_a) assert (data_a == data_b);
    end
  end
`ifdef IDLE_DATA
  always @(*) if (!first && rst_n) assert (data_a == data_b);
`endif
endmodule
