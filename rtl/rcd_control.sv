// Region sequence: sweep, peak search, cancel pass and CORDIC for each user
//
// The detector takes the oldest closed region, runs a sweep and a peak search
// for each user up to the region's limit, and for every code found runs the
// cancel pass and then the CORDIC. The CORDIC of one user overlaps the next
// sweep, and its report is pushed when the timing word is ready. A user
// report must leave before the next peak search overwrites the found code,
// and the end-of-region report goes after the last user report, so the order
// holds under back-pressure.
module rcd_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        region_ready,
  input  logic [2:0]  region_limit,
  output logic        release_slot,
  output logic        sweep_start,
  output logic        sweep_prime,
  input  logic        sweep_done,
  output logic        peak_start,
  input  logic        peak_done,
  input  logic        peak_found,
  input  logic [7:0]  peak_code,
  input  logic [23:0] peak_energy,
  input  logic [23:0] peak_mean,
  output logic [2:0]  reported_count,
  output logic [23:0] reported_codes,
  output logic        cancel_start,
  output logic        cancel_write,
  output logic        cancel_clock_on,
  input  logic        cancel_done,
  output logic        cordic_start,
  output logic        cordic_clock_on,
  input  logic        cordic_busy,
  input  logic        cordic_done,
  input  logic [15:0] cordic_timing,
  input  logic        report_room,
  output logic        report_push,
  output logic        report_end,
  output logic [7:0]  report_code,
  output logic [15:0] report_timing,
  output logic [23:0] report_value,
  output logic [2:0]  report_count
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    PEAK_WAIT,
    PEAK,
    CANCEL,
    CORDIC,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  users_limit;
  logic [7:0]  found_code;
  logic [23:0] found_energy;
  logic [2:0]  found_user;
  logic [23:0] mean;
  logic        report_pending;
  logic        timing_ready;
  logic        push_user;
  logic        push_end;

  // Region sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      users_limit <= '0;
      reported_count <= '0;
      reported_codes <= '0;
      found_code <= '0;
      found_energy <= '0;
      found_user <= '0;
      mean <= '0;
      sweep_start <= 1'b0;
      sweep_prime <= 1'b0;
      peak_start <= 1'b0;
      cancel_start <= 1'b0;
      cancel_write <= 1'b0;
      cancel_clock_on <= 1'b0;
      cordic_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      sweep_prime <= 1'b0;
      peak_start <= 1'b0;
      cancel_start <= 1'b0;
      cordic_start <= 1'b0;
      case (state)
        IDLE: begin
          if (region_ready) begin
            reported_count <= '0;
            reported_codes <= '0;
            mean <= '0;
            users_limit <= (region_limit > 3'd4) ? 3'd4 : region_limit;
            if (region_limit == 3'd0) begin
              state <= FINISH;
            end else begin
              state <= SWEEP;
              sweep_start <= 1'b1;
              sweep_prime <= 1'b1;
            end
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= PEAK_WAIT;
          end
        end
        PEAK_WAIT: begin
          if (!report_pending) begin
            state <= PEAK;
            peak_start <= 1'b1;
          end
        end
        PEAK: begin
          if (peak_done) begin
            mean <= peak_mean;
            if (peak_found) begin
              state <= CANCEL;
              found_code <= peak_code;
              found_energy <= peak_energy;
              found_user <= reported_count;
              reported_count <= reported_count + 3'd1;
              reported_codes[8 * reported_count[1:0] +: 8] <= peak_code;
              cancel_start <= 1'b1;
              cancel_write <= (reported_count + 3'd1 < users_limit);
              cancel_clock_on <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end
        end
        CANCEL: begin
          if (cancel_done) begin
            state <= CORDIC;
            cancel_clock_on <= 1'b0;
          end
        end
        CORDIC: begin
          if (!report_pending) begin
            cordic_start <= 1'b1;
            if (reported_count < users_limit) begin
              state <= SWEEP;
              sweep_start <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (push_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // User report waits for its timing word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      timing_ready <= 1'b0;
      cordic_clock_on <= 1'b0;
    end else begin
      if (state == CORDIC && !report_pending) begin
        report_pending <= 1'b1;
        cordic_clock_on <= 1'b1;
      end else if (push_user) begin
        report_pending <= 1'b0;
      end
      if (cordic_done) begin
        timing_ready <= 1'b1;
        cordic_clock_on <= 1'b0;
      end else if (push_user) begin
        timing_ready <= 1'b0;
      end
    end
  end

  assign push_user = report_pending & timing_ready & report_room;
  assign push_end = (state == FINISH) & ~report_pending & report_room;
  assign release_slot = push_end;

  // Report fields
  assign report_push = push_user | push_end;
  assign report_end = ~report_pending;
  assign report_code = report_pending ? found_code : 8'd0;
  assign report_timing = report_pending ? cordic_timing : 16'd0;
  assign report_value = report_pending ? found_energy : mean;
  assign report_count = report_pending ? found_user : reported_count;

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(cordic_start && cordic_busy))
        else $error("rcd_control: CORDIC started while busy");
    end
  end

endmodule
