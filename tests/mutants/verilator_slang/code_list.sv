// Reported-code list written through an indexed part-select, as in rcd_control
module code_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  code,
  output logic [2:0]  count,
  output logic [23:0] codes
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      codes <= '0;
    end else if (push) begin
      count <= count + 3'd1;
      codes[8 * count[1:0] +: 8] <= code;
    end
  end

endmodule
