// Code energies of the last sweep and their sum
module rcd_metric_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        checks_on,
  input  logic        sum_clear,
  input  logic        drain_write,
  input  logic [7:0]  drain_addr,
  input  logic [23:0] drain_energy,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [23:0] rd_data,
  output logic [31:0] energy_sum
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [23:0] macro_wdata;
  logic        macro_read;
  // Bits 31:24 of every word are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        store_busy;
  logic        store_clk;

  // Store clock
  // The macro keeps its own clock, since it draws no power without an access.
  assign store_busy = sum_clear | drain_write | rd_en | macro_enable | macro_read;

  rcd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (store_busy),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  // Input register
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_addr <= '0;
      macro_wdata <= '0;
    end else begin
      macro_enable <= drain_write | rd_en;
      macro_write <= drain_write;
      macro_addr <= drain_write ? drain_addr : rd_addr;
      macro_wdata <= drain_energy;
    end
  end

  rcd_sram_1p_256x32 u_sram (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  ({8'd0, macro_wdata}),
    .rdata  (macro_rdata)
  );

  // Output register
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      rd_data <= '0;
    end else begin
      macro_read <= macro_enable & ~macro_write;
      if (macro_read) begin
        rd_data <= macro_rdata[23:0];
      end
    end
  end

  // Energy sum
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
    end else if (sum_clear) begin
      energy_sum <= '0;
    end else if (drain_write) begin
      energy_sum <= energy_sum + {8'd0, drain_energy};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(drain_write && rd_en))
        else $error("rcd_metric_store: drain write and peak read in one cycle");
    end
  end

endmodule
