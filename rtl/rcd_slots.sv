// The three region slots, handed from ingest to the detector in ring order
//
// Ingest opens a region in the slot at the fill pointer and closes it once its
// last position has left the tone matching. A closed slot waits six more
// cycles, long enough for the last position to pass the turn-back stages and
// the write queue into the macro, before the detector may take it.
// The detector frees its slot after the end-of-region report. Each slot's
// captured configuration is clocked only when its region opens.
module rcd_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        checks_on,
  output logic        slot_free,
  output logic [8:0]  fill_base,
  input  logic        open,
  input  logic [14:0] open_seed,
  input  logic [7:0]  open_factor,
  input  logic [2:0]  open_limit,
  input  logic        close,
  input  logic        close_missing,
  output logic        region_ready,
  output logic [8:0]  region_base,
  output logic [14:0] region_seed,
  output logic [7:0]  region_factor,
  output logic [2:0]  region_limit,
  output logic        region_missing,
  output logic [7:0]  region_number,
  input  logic        release_slot
);

  localparam int SETTLE = 6;

  logic [1:0]  fill_slot;
  logic [1:0]  filling_slot;
  logic [1:0]  detect_slot;
  logic [1:0]  used;
  logic [2:0]  written;
  logic [7:0]  opened;
  logic [SETTLE-1:0] close_delay;
  logic [1:0]  close_slot [SETTLE];
  logic [14:0] seed [3];
  logic [7:0]  factor [3];
  logic [2:0]  limit [3];
  logic [2:0]  missing;
  logic [7:0]  number [3];

  function automatic logic [1:0] ring_next(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    return (slot == 2'd2) ? 9'd288 : (slot == 2'd1) ? 9'd144 : 9'd0;
  endfunction

  assign slot_free = (used != 2'd3);
  assign fill_base = slot_base(fill_slot);

  // Ring pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
      filling_slot <= '0;
      detect_slot <= '0;
      used <= '0;
      opened <= '0;
    end else begin
      if (open) begin
        fill_slot <= ring_next(fill_slot);
        filling_slot <= fill_slot;
        opened <= opened + 8'd1;
      end
      if (release_slot) begin
        detect_slot <= ring_next(detect_slot);
      end
      used <= used + {1'b0, open} - {1'b0, release_slot};
    end
  end

  // Captured configuration
  for (genvar i = 0; i < 3; i++) begin : gen_slot
    logic slot_open;
    logic slot_clk;

    assign slot_open = open & (fill_slot == 2'(i));

    rcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_open),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed[i] <= '0;
        factor[i] <= '0;
        limit[i] <= '0;
        number[i] <= '0;
      end else begin
        seed[i] <= open_seed;
        factor[i] <= open_factor;
        limit[i] <= open_limit;
        number[i] <= opened;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (close && filling_slot == 2'(i)) begin
          missing[i] <= close_missing;
        end
      end
    end
  end

  // Last bank write settles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= '0;
      for (int i = 0; i < SETTLE; i++) begin
        close_slot[i] <= '0;
      end
    end else begin
      close_delay <= {close_delay[SETTLE-2:0], close};
      close_slot[0] <= filling_slot;
      for (int i = 1; i < SETTLE; i++) begin
        close_slot[i] <= close_slot[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (close_delay[SETTLE-1] && close_slot[SETTLE-1] == 2'(i)) begin
          written[i] <= 1'b1;
        end else if (release_slot && detect_slot == 2'(i)) begin
          written[i] <= 1'b0;
        end
      end
    end
  end

  // Oldest region to the detector
  assign region_ready = written[detect_slot];
  assign region_base = slot_base(detect_slot);
  assign region_seed = seed[detect_slot];
  assign region_factor = factor[detect_slot];
  assign region_limit = limit[detect_slot];
  assign region_missing = missing[detect_slot];
  assign region_number = number[detect_slot];

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(open && !slot_free))
        else $error("rcd_slots: region opened with no free slot");
    end
  end

endmodule
