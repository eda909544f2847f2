// Slot context update

module tre_lane_context (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [15:0]        time_now,
  input  logic               cfg_enable,
  input  logic [10:0]        cfg_entry_limit,

  input  logic               launch,
  input  logic [127:0]       launch_desc,
  output logic               idle,
  output logic               hold_valid,
  output logic [7:0]         hold_slot,

  input  logic [127:0]       ctx_rdata,
  output logic               commit_req,
  output logic [7:0]         commit_slot,
  output logic [127:0]       commit_data,

  output logic               classify,
  output logic               take,
  output logic               reserve,
  input  logic               ready_valid,
  input  logic [9:0]         ready_entry,
  input  logic               avail_two,

  output logic [1:0]         link_req,
  output logic [1:0][9:0]    link_entry,
  output logic [1:0][63:0]   link_data,
  input  logic [1:0]         link_grant,

  output logic               handle_req,
  output logic [9:0]         handle_entry,
  output logic [31:0]        handle_data,
  input  logic               handle_grant,

  output logic               release_req,
  output logic [127:0]       release_data,
  input  logic               release_grant,

  output logic               return_req,
  output logic [12:0]        return_cell,
  input  logic               return_grant,

  output logic               walk_req,
  input  logic               walk_grant,
  output logic               flush_req,
  output logic [1:0]         flush_mode,
  input  logic               flush_grant,

  output logic [7:0]         op_slot,
  output logic [31:0]        op_seq,
  output logic [59:0]        op_data,
  output logic [121:0]       op_context,
  output logic               op_flushed,
  output logic [9:0]         op_start,
  output logic [8:0]         op_offset,
  output logic [31:0]        op_end,
  output logic               op_at_expected,
  output logic               op_late,
  output logic [9:0]         op_late_count,
  output logic [8:0]         op_late_offset
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_READ,
    ST_CLASSIFY,
    ST_COMMIT
  } state_t;

  state_t      state;
  logic [127:0] op;
  logic [127:0] ctx;

  // registered classification
  logic        do_first;
  logic        do_append;
  logic        do_in_order;
  logic        do_open;
  logic        do_close;
  logic        trimmed;
  logic [2:0]  rel_reason;
  logic        rel_keep;
  logic [9:0]  trim_count;
  logic [8:0]  trim_offset;
  logic [9:0]  start_q;
  logic [31:0] seg_end_q;
  logic        at_expected_q;
  logic [9:0]  entry_q;
  logic [9:0]  part_count_q;
  logic [10:0] count_q;
  logic [15:0] timer_q;
  logic        reopen_q;
  logic        late_q;
  logic [9:0]  late_count_q;

  // commit work still to do
  logic        need_ctx;
  logic        need_late;
  logic        need_rel;
  logic        need_ret;
  logic [1:0]  need_link;
  logic        need_handle;
  logic        need_walk;
  logic        need_flush;

  // descriptor and context fields
  logic [2:0]  kind;
  logic [31:0] seq;
  logic [9:0]  count;
  logic [8:0]  offset;
  logic        slot_open;
  logic [10:0] entries;
  logic [31:0] expected;
  logic [31:0] tail_seq;
  logic [9:0]  head;
  logic [9:0]  tail;
  logic [15:0] timer;
  logic [9:0]  tail_count;
  logic        tail_keep;
  logic        flushed;

  assign kind = op[127:125];
  assign seq = op[110:79];
  assign count = op[78:69];
  assign offset = op[68:60];
  assign head = ctx[9:0];
  assign tail = ctx[19:10];
  assign expected = ctx[51:20];
  assign tail_seq = ctx[83:52];
  assign timer = ctx[99:84];
  assign tail_count = ctx[109:100];
  assign tail_keep = ctx[110];
  assign entries = ctx[121:111];
  assign slot_open = ctx[122];
  assign flushed = ctx[123];

  // classify the descriptor against its slot
  logic        is_open;
  logic        is_close;
  logic        is_segment;
  logic [31:0] seg_end;
  logic [8:0]      end_first;
  logic [1:0][8:0] end_second;
  logic [15:0]     end_low;
  logic            end_carry;
  logic        at_expected_seq;
  logic [6:0]  ahead_carries;
  logic [6:0]  duplicate_carries;
  logic [6:0]  tail_carries;
  logic        list_empty;
  logic        duplicate;
  logic        starts_before;
  logic        after;
  logic        cut;
  logic        beyond_tail;
  logic        needs_list;
  logic        limit_hit;
  logic        act_pass;
  logic        act_first;
  logic        act_append;
  logic        act_drop;
  logic        act_walk;
  logic        act_in_order;
  logic        act_late;
  logic        act_flush;
  logic        act_context;
  logic [2:0]  pass_reason;
  logic        stall;

  assign is_open = kind == 3'd1;
  assign is_close = kind == 3'd2;
  assign is_segment = !is_open && !is_close;
  assign starts_before = sum_negative(ahead_carries);
  assign after = !starts_before && !at_expected_seq;
  assign duplicate = !sum_negative(duplicate_carries);
  assign beyond_tail = !sum_negative(tail_carries);
  assign needs_list = !list_empty || after;

  // The duplicate test holds for a segment after expected only when it runs
  // past expected + 2^31. Its bytes from there on count as before expected,
  // so it is cut there, and only that part is held.
  assign cut = after && duplicate;

  always_comb begin
    act_pass = 1'b0;
    act_first = 1'b0;
    act_append = 1'b0;
    act_drop = 1'b0;
    act_walk = 1'b0;
    act_in_order = 1'b0;
    act_flush = 1'b0;
    act_context = 1'b0;
    pass_reason = 3'd3;
    if (is_segment) begin
      if (!slot_open || !cfg_enable || kind != 3'd0) begin
        act_pass = 1'b1;
      end else if (needs_list) begin
        if (limit_hit) begin
          act_pass = 1'b1;
          pass_reason = 3'd5;
        end else if (!avail_two) begin
          act_pass = 1'b1;
          pass_reason = 3'd4;
        end else if (list_empty) begin
          act_first = 1'b1;
        end else if (after && beyond_tail) begin
          act_append = 1'b1;
        end else if (!after && duplicate && flushed) begin
          act_pass = 1'b1;
          pass_reason = 3'd7;
        end else if (!after && duplicate) begin
          act_drop = 1'b1;
        end else begin
          act_walk = 1'b1;
        end
      end else if (duplicate && flushed) begin
        act_pass = 1'b1;
        pass_reason = 3'd7;
      end else if (duplicate) begin
        act_drop = 1'b1;
      end else begin
        act_in_order = 1'b1;
      end
    end else if (cfg_enable) begin
      if (is_open) begin
        act_flush = slot_open && !list_empty;
        act_context = !(slot_open && !list_empty);
      end else if (slot_open) begin
        act_flush = !list_empty;
        act_context = list_empty;
      end
    end
  end

  // cut a LATE part ahead of the in-order part in a flushed slot
  assign act_late = act_in_order && flushed && starts_before;

  assign classify = state == ST_CLASSIFY;
  assign stall = (act_first || act_append) && !ready_valid;
  assign take = classify && (act_first || act_append) && ready_valid;
  assign reserve = classify && act_walk;

  // step through read, classify and commit
  // Commit holds the slot until its link and handle writes are granted, because
  // the next operation on the slot reads them.
  logic commit_done;

  assign commit_done = !(need_rel && !release_grant)
                       && !need_late
                       && !(need_ret && !return_grant)
                       && !(need_link[0] && !link_grant[0])
                       && !(need_link[1] && !link_grant[1])
                       && !(need_handle && !handle_grant)
                       && !(need_walk && !walk_grant)
                       && !(need_flush && !flush_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      need_ctx <= 1'b0;
      need_late <= 1'b0;
      need_rel <= 1'b0;
      need_ret <= 1'b0;
      need_link <= 2'b00;
      need_handle <= 1'b0;
      need_walk <= 1'b0;
      need_flush <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (launch) begin
            state <= ST_READ;
          end
        end
        ST_READ: begin
          state <= ST_CLASSIFY;
        end
        ST_CLASSIFY: begin
          if (!stall) begin
            state <= ST_COMMIT;
            need_ctx <= act_first || act_append || act_in_order || act_context;
            need_late <= act_late;
            need_rel <= act_pass || act_in_order;
            need_ret <= act_drop;
            need_link <= {act_append, act_first || act_append};
            need_handle <= act_first || act_append;
            need_walk <= act_walk;
            need_flush <= act_flush;
          end
        end
        ST_COMMIT: begin
          need_ctx <= 1'b0;
          // The LATE part takes the first release grant.
          if (release_grant) begin
            if (need_late) begin
              need_late <= 1'b0;
            end else begin
              need_rel <= 1'b0;
            end
          end
          if (return_grant) begin
            need_ret <= 1'b0;
          end
          if (link_grant[0]) begin
            need_link[0] <= 1'b0;
          end
          if (link_grant[1]) begin
            need_link[1] <= 1'b0;
          end
          if (handle_grant) begin
            need_handle <= 1'b0;
          end
          if (walk_grant) begin
            need_walk <= 1'b0;
          end
          if (flush_grant) begin
            need_flush <= 1'b0;
          end
          if (commit_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Hold the descriptor and the context behind clock gates. While the context
  // is read, add up each sequence difference in bytes, each upper byte for a
  // carry in of 0 and of 1, so that the classify cycle only chains the carries.
  logic op_clk;
  logic ctx_clk;

  tre_clkgate u_op_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gclk        (op_clk)
  );

  tre_clkgate u_ctx_gate (
    .clk         (clk),
    .enable      (state == ST_READ),
    .test_enable (test_enable),
    .gclk        (ctx_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= launch_desc;
  end

  logic [31:0] read_expected;
  logic [31:0] read_tail_seq;
  logic [31:0] duplicate_sum;
  logic [30:0] duplicate_carry;
  logic [31:0] tail_sum;
  logic [30:0] tail_carry;

  assign read_expected = ctx_rdata[51:20];
  assign read_tail_seq = ctx_rdata[83:52];

  // Take expected less the segment's end, and seq less the tail's end, as a
  // carry-save sum of the first, the two others inverted, and two.
  assign duplicate_sum = read_expected ^ ~seq ^ ~{22'd0, count};
  assign duplicate_carry = (read_expected[30:0] & ~seq[30:0]) | (read_expected[30:0] & ~{21'd0, count})
                           | (~seq[30:0] & ~{21'd0, count});
  assign tail_sum = seq ^ ~read_tail_seq ^ ~{22'd0, ctx_rdata[109:100]};
  assign tail_carry = (seq[30:0] & ~read_tail_seq[30:0]) | (seq[30:0] & ~{21'd0, ctx_rdata[109:100]})
                      | (~read_tail_seq[30:0] & ~{21'd0, ctx_rdata[109:100]});

  // Carries of a sum with a carry in of one, in bytes: the low byte's carry
  // out, each middle byte's for a carry in of 0 and of 1, and the top bit for each.
  function automatic logic [6:0] byte_carries(logic [31:0] p, logic [31:0] q);
    logic [6:0] carries;
    carries[0] = 1'(({1'b0, p[7:0]} + {1'b0, q[7:0]} + 9'd1) >> 8);
    for (int c = 0; c < 2; c++) begin
      carries[1 + c] = 1'(({1'b0, p[15:8]} + {1'b0, q[15:8]} + 9'(c)) >> 8);
      carries[3 + c] = 1'(({1'b0, p[23:16]} + {1'b0, q[23:16]} + 9'(c)) >> 8);
      carries[5 + c] = 1'((p[31:24] + q[31:24] + 8'(c)) >> 7);
    end
    return carries;
  endfunction

  // chain the byte carries to the top bit of the sum
  function automatic logic sum_negative(logic [6:0] carries);
    logic carry_16;
    logic carry_24;
    carry_16 = carries[0] ? carries[2] : carries[1];
    carry_24 = carry_16 ? carries[4] : carries[3];
    return carry_24 ? carries[6] : carries[5];
  endfunction

  always_ff @(posedge ctx_clk) begin
    ctx <= ctx_rdata;
    end_first <= {1'b0, seq[7:0]} + {1'b0, count[7:0]};
    for (int c = 0; c < 2; c++) begin
      end_second[c] <= {1'b0, seq[15:8]} + {7'd0, count[9:8]} + 9'(c);
    end
    at_expected_seq <= seq == read_expected;
    ahead_carries <= byte_carries(seq, ~read_expected);
    duplicate_carries <= byte_carries(duplicate_sum, {duplicate_carry, 1'b1});
    tail_carries <= byte_carries(tail_sum, {tail_carry, 1'b1});
    list_empty <= ctx_rdata[121:111] == 11'd0;
    limit_hit <= ctx_rdata[121:111] >= cfg_entry_limit;
  end

  // join the bytes of the segment's end and carry into its upper half
  assign end_low = {end_second[end_first[8]][7:0], end_first[7:0]};
  assign end_carry = end_second[end_first[8]][8];
  assign seg_end = {seq[31:16] + {15'd0, end_carry}, end_low};

  // register what the commit needs
  logic        classify_clk;

  tre_clkgate u_classify_gate (
    .clk         (clk),
    .enable      (classify),
    .test_enable (test_enable),
    .gclk        (classify_clk)
  );

  always_ff @(posedge classify_clk) begin
    do_first <= act_first;
    do_append <= act_append;
    do_in_order <= act_in_order;
    do_open <= is_open;
    do_close <= is_close;
    trimmed <= act_in_order;
    rel_reason <= act_in_order ? 3'd0 : pass_reason;
    rel_keep <= act_in_order ? 1'b0 : op[121];
    trim_count <= 10'(seg_end - expected);
    trim_offset <= offset + 9'(expected - seq);
    start_q <= after ? seq[9:0] : expected[9:0];
    seg_end_q <= cut ? {~expected[31], expected[30:0]} : seg_end;
    part_count_q <= cut ? 10'(expected - seq) : count;
    at_expected_q <= !after;
    entry_q <= ready_entry;
    count_q <= act_first ? 11'd1 : entries + 11'd1;
    timer_q <= act_first ? time_now : timer;
    reopen_q <= is_open;
    late_q <= flushed && starts_before;
    late_count_q <= 10'(expected - seq);
  end

  // build the commit's writes
  logic        grows;
  logic [9:0]  new_head;
  logic [9:0]  new_tail;
  logic [31:0] new_expected;
  logic [31:0] new_tail_seq;
  logic [15:0] new_timer;
  logic [9:0]  new_tail_count;
  logic        new_tail_keep;
  logic [10:0] new_entries;
  logic        new_open;
  logic        new_flushed;

  assign grows = do_first || do_append;
  assign new_head = do_first ? entry_q : head;
  assign new_tail = grows ? entry_q : tail;
  assign new_expected = do_in_order ? seg_end_q : (do_open ? seq : expected);
  assign new_tail_seq = grows ? seq : tail_seq;
  assign new_timer = timer_q;
  assign new_tail_count = grows ? part_count_q : tail_count;
  assign new_tail_keep = grows ? 1'b0 : tail_keep;
  assign new_entries = grows ? count_q : ((do_open || do_close) ? 11'd0 : entries);
  assign new_open = do_open || (slot_open && !do_close);
  assign new_flushed = flushed && !do_open && !do_close;

  assign commit_req = state == ST_COMMIT && need_ctx;
  assign commit_slot = op[120:113];
  assign commit_data = {4'd0, new_flushed, new_open, new_entries, new_tail_keep, new_tail_count, new_timer,
                        new_tail_seq, new_expected, new_tail, new_head};

  assign link_req = (state == ST_COMMIT) ? need_link : 2'b00;
  assign link_entry[0] = entry_q;
  assign link_data[0] = {10'd0, 1'b1, 1'b0, 10'd0, part_count_q, seq};
  assign link_entry[1] = tail;
  assign link_data[1] = {10'd0, 1'b0, tail_keep, entry_q, tail_count, tail_seq};

  assign handle_req = state == ST_COMMIT && need_handle;
  assign handle_entry = entry_q;
  assign handle_data = {2'b00, op[46:39], offset, op[59:47]};

  // Pick the trimmed count and offset here, since the classify step settles too late to pick them.
  // A LATE part goes first and keeps the cell for the in-order part behind it.
  logic trim_now;

  assign trim_now = trimmed && !need_late;
  assign release_req = state == ST_COMMIT && (need_late || need_rel);
  assign release_data = {kind, need_late ? 3'd7 : rel_reason, need_late || rel_keep, op[120:113], 2'b00,
                         trim_now ? expected : seq, need_late ? late_count_q : (trim_now ? trim_count : count),
                         trim_now ? trim_offset : offset, op[59:0]};

  assign return_req = state == ST_COMMIT && need_ret;
  assign return_cell = op[59:47];

  assign walk_req = state == ST_COMMIT && need_walk;
  assign flush_req = state == ST_COMMIT && need_flush;
  assign flush_mode = {1'b1, reopen_q};

  assign idle = state == ST_IDLE;
  assign hold_valid = state != ST_IDLE;
  assign hold_slot = op[120:113];

  assign op_slot = op[120:113];
  assign op_seq = seq;
  assign op_data = op[59:0];
  assign op_context = ctx[121:0];
  assign op_flushed = flushed;
  assign op_start = start_q;
  assign op_offset = at_expected_q ? trim_offset : offset;
  assign op_end = seg_end_q;
  assign op_at_expected = at_expected_q;
  assign op_late = late_q;
  assign op_late_count = late_count_q;
  assign op_late_offset = offset;

endmodule
