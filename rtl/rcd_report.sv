// Report formatting and the four-entry report queue
//
// The head of the queue is the rpt_data register itself, so the port is
// registered without an extra stage. The other three entries form a circular
// buffer with read and write pointers, so the entries never move and rpt_ready
// only decides, through a few gates, which register loads next. Every entry
// register sits behind its own clock gate, which is its load enable, and stays
// unclocked while the queue waits.
module rcd_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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

  localparam int BUFFER = 3;

  logic [63:0] entry [BUFFER];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  buffered;
  logic        head_full;
  logic        head_full_next;
  logic [63:0] word;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        buffer_read;
  logic        buffer_write;
  logic        head_clk;
  logic [BUFFER-1:0] entry_load;
  logic [BUFFER-1:0] entry_clk;

  // Report word
  assign word = {push_end, 2'b00, missing, 1'b0, region, count, value, timing, code};

  // Head and buffer moves
  // The buffer is never filled while the head is empty, so a push goes to the
  // head exactly when the head is free and the buffer holds nothing.
  assign pop = rpt_valid & rpt_ready;
  assign head_free = pop | ~head_full;
  assign buffer_read = head_free & (buffered != 2'd0);
  assign buffer_write = push & ~(head_free & (buffered == 2'd0));
  assign head_load = buffer_read | (head_free & push);
  assign head_full_next = head_load | (head_full & ~pop);
  assign room = ~(head_full & (buffered == 2'(BUFFER)));

  function automatic logic [1:0] ring_next(input logic [1:0] pointer);
    return (pointer == 2'(BUFFER - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffered <= '0;
      head_full <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= ring_next(write_pointer);
      end
      if (buffer_read) begin
        read_pointer <= ring_next(read_pointer);
      end
      buffered <= buffered + {1'b0, buffer_write} - {1'b0, buffer_read};
      head_full <= head_full_next;
      rpt_valid <= port_enable & head_full_next;
    end
  end

  // Head register
  rcd_clock_gate u_clock_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= buffer_read ? entry[read_pointer] : word;
    end
  end

  // Buffer entries
  for (genvar i = 0; i < BUFFER; i++) begin : gen_entry
    assign entry_load[i] = buffer_write & (write_pointer == 2'(i));

    rcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else begin
        entry[i] <= word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && !room))
        else $error("rcd_report: push into a full queue");
      assert (head_full || buffered == 2'd0)
        else $error("rcd_report: buffer holds reports behind an empty head");
    end
  end

endmodule
