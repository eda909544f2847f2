// Timeout scan

module tre_lane_scan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               init_done,
  input  logic [15:0]        time_now,
  input  logic [15:0]        expiry_limit,
  input  logic               expiry_wraps,
  input  logic               timeout_set,
  input  logic [15:0]        cfg_scan_interval,

  output logic [7:0]         visit_slot,
  input  logic               visit_locked,
  output logic               read_req,
  input  logic               read_grant,
  input  logic [127:0]       ctx_rdata,

  output logic               hold_valid,
  output logic [7:0]         hold_slot,
  output logic               flush_req,
  input  logic               flush_grant,
  output logic [121:0]       flush_context
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_READ,
    ST_CHECK,
    ST_FLUSH
  } state_t;

  state_t      state;
  logic [7:0]  slot;
  logic [15:0] wait_left;
  logic [15:0] reload_visit;
  logic [15:0] reload_skip;
  logic [127:0] slot_context;
  logic        held_entries;
  logic        at_or_below_limit;
  logic        above_now;
  logic        limit_wraps;
  logic        limit_set;

  // visit one slot every interval, skipping a held slot
  logic        due;
  logic        skip;
  logic        expired;
  logic        timer_expired;
  logic        next_slot;

  assign due = init_done && state == ST_IDLE && wait_left == 16'd0;
  assign visit_slot = slot;
  assign skip = due && visit_locked;
  assign read_req = due && !visit_locked;
  // A timer has expired when time_now less the timer, taken modulo 2^16, is
  // at least TIMEOUT. With the limit at time_now less TIMEOUT, that is a timer
  // at or below the limit or above time_now, or both where the limit wraps.
  assign timer_expired = limit_wraps ? (above_now && at_or_below_limit) : (above_now || at_or_below_limit);
  assign expired = held_entries && limit_set && timer_expired;
  assign next_slot = skip || (state == ST_CHECK && !expired) || (state == ST_FLUSH && flush_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      slot <= 8'd0;
      wait_left <= 16'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (read_req && read_grant) begin
            state <= ST_READ;
          end
        end
        ST_READ: begin
          state <= ST_CHECK;
        end
        ST_CHECK: begin
          state <= expired ? ST_FLUSH : ST_IDLE;
        end
        ST_FLUSH: begin
          if (flush_grant) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase

      if (next_slot) begin
        slot <= slot + 8'd1;
      end

      // Restart the count down from the read state rather than the grant,
      // which settles late. The visit began one edge earlier, so the count
      // restarts two cycles short of the interval, and one short after a skip.
      if (skip) begin
        wait_left <= reload_skip;
      end else if (state == ST_READ) begin
        wait_left <= reload_visit;
      end else if (wait_left != 16'd0) begin
        wait_left <= wait_left - 16'd1;
      end
    end
  end

  // keep the interval less the cycles a visit has run when its count restarts
  always_ff @(posedge clk) begin
    reload_visit <= (cfg_scan_interval > 16'd2) ? cfg_scan_interval - 16'd2 : 16'd0;
    reload_skip <= (cfg_scan_interval > 16'd1) ? cfg_scan_interval - 16'd1 : 16'd0;
  end

  // Register the slot's context and compare its timer as it is read. The
  // limit's wrap and enable are taken in the same cycle as the compares, so
  // that a TIMEOUT write or a time step between read and check cannot join
  // two limits in one decision.
  logic ctx_clk;

  tre_clkgate u_ctx_gate (
    .clk         (clk),
    .enable      (state == ST_READ),
    .test_enable (test_enable),
    .gclk        (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    slot_context <= ctx_rdata;
    held_entries <= ctx_rdata[122] && ctx_rdata[121:111] != 11'd0;
    at_or_below_limit <= ctx_rdata[99:84] <= expiry_limit;
    above_now <= ctx_rdata[99:84] > time_now;
    limit_wraps <= expiry_wraps;
    limit_set <= timeout_set;
  end

  assign hold_valid = state != ST_IDLE;
  assign hold_slot = slot;
  assign flush_req = state == ST_FLUSH;
  assign flush_context = slot_context[121:0];

endmodule
