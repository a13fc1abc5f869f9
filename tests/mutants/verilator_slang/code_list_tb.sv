// Pushes codes 11, 22 and 33 and prints the list
module code_list_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic push = 1'b0;
  logic [7:0] code = '0;
  wire [2:0] count;
  wire [23:0] codes;

  code_list dut (.*);

  always #5 clk = ~clk;

  initial begin
    #12 rst_n = 1'b1;
    @(negedge clk);
    push = 1'b1;
    code = 8'h11;
    @(negedge clk);
    code = 8'h22;
    @(negedge clk);
    code = 8'h33;
    @(negedge clk);
    push = 1'b0;
    $display("codes %h count %0d", codes, count);
    $finish;
  end

endmodule
