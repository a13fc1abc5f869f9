// Report queue from power-up: the reset is unknown for four edges before it falls
`timescale 1ns/1ps
module gate_check_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        room;
  logic        rpt_valid;
  logic [63:0] rpt_data;

  always #5 clk = ~clk;

  rcd_report u_report (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .checks_on   (1'b0),
    .port_enable (1'b0),
    .push        (1'b0),
    .push_end    (1'b0),
    .code        (8'd0),
    .timing      (16'd0),
    .value       (24'd0),
    .count       (3'd0),
    .region      (8'd0),
    .missing     (1'b0),
    .room        (room),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (1'b0)
  );

  initial begin
    rst_n = 1'bx;
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("gate check run: done, rpt_valid %b", rpt_valid);
    $finish;
  end

endmodule
