// Tone bank with its port registers, placed at the macro
//
// Port A takes ingest writes, port B takes detector reads and cancel writes.
// Both ports register their requests next to the macro, and the read data is
// registered at DOUT. A cancel write passes one more register on its way back
// from the centre, so it reaches port B exactly seven cycles after its read.
// The port registers stop with a clock gate whenever neither port has a
// request in flight.
module rcd_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        checks_on,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [23:0] a_data,
  input  logic [8:0]  b_base,
  input  logic        b_read,
  input  logic [8:0]  b_addr,
  input  logic        b_write,
  input  logic [8:0]  b_write_addr,
  input  logic [23:0] b_write_data,
  output logic [23:0] b_rdata
);

  logic        port_a_write;
  logic [8:0]  port_a_addr;
  logic [23:0] port_a_data;
  logic        back_write;
  logic [8:0]  back_addr;
  logic [23:0] back_data;
  logic        port_b_read;
  logic        port_b_write;
  logic [8:0]  port_b_addr;
  logic [23:0] port_b_data;
  logic        macro_read;
  // Bits 31:24 of every word are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        port_busy;
  logic        port_clk;

  // Port clock
  // The macro keeps its own clock, since it draws no power without an access.
  assign port_busy = a_write | port_a_write | b_read | b_write | back_write | port_b_read | port_b_write | macro_read;

  rcd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (port_busy),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  // Port A input register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_write <= 1'b0;
      port_a_addr <= '0;
      port_a_data <= '0;
    end else begin
      port_a_write <= a_write;
      port_a_addr <= a_addr;
      port_a_data <= a_data;
    end
  end

  // Cancel write-back register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_write <= 1'b0;
      back_addr <= '0;
      back_data <= '0;
    end else begin
      back_write <= b_write;
      back_addr <= b_write_addr;
      back_data <= b_write_data;
    end
  end

  // Port B input register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_read <= 1'b0;
      port_b_write <= 1'b0;
      port_b_addr <= '0;
      port_b_data <= '0;
    end else begin
      port_b_read <= b_read;
      port_b_write <= back_write;
      port_b_addr <= back_write ? back_addr : b_addr;
      port_b_data <= back_data;
    end
  end

  rcd_sram_2p_512x32 u_sram (
    .clk     (clk),
    .a_write (port_a_write),
    .a_addr  (port_a_addr),
    .a_data  ({8'd0, port_a_data}),
    .b_read  (port_b_read),
    .b_write (port_b_write),
    .b_addr  (port_b_addr),
    .b_wdata ({8'd0, port_b_data}),
    .b_rdata (macro_rdata)
  );

  // Output register at DOUT
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      b_rdata <= '0;
    end else begin
      macro_read <= port_b_read;
      if (macro_read) begin
        b_rdata <= macro_rdata[23:0];
      end
    end
  end

  // Port rules
  function automatic logic [1:0] slot_of(input logic [8:0] addr);
    return (addr >= 9'd288) ? 2'd2 : (addr >= 9'd144) ? 2'd1 : 2'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(b_read && back_write))
        else $error("rcd_bank_port: port B read and write in one cycle");
      assert (!(port_b_read || port_b_write) || slot_of(port_b_addr) == slot_of(b_base))
        else $error("rcd_bank_port: port B outside the slot being processed");
      assert (!(port_a_write && (port_b_read || port_b_write)) || slot_of(port_a_addr) != slot_of(port_b_addr))
        else $error("rcd_bank_port: ports A and B on one slot");
    end
  end

endmodule
