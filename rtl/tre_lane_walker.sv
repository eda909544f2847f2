// Walk context with overlap trimmer

module tre_lane_walker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               start,
  input  logic [7:0]         start_slot,
  input  logic [12:0]        start_cell,
  input  logic [7:0]         start_flags,
  input  logic [38:0]        start_carried,
  input  logic [121:0]       start_context,
  input  logic               start_flushed,
  input  logic [9:0]         start_seq_low,
  input  logic [8:0]         start_offset,
  input  logic [31:0]        start_end,
  input  logic               start_at_expected,
  input  logic               start_late,
  input  logic [31:0]        start_seq,
  input  logic [9:0]         start_late_count,
  input  logic [8:0]         start_late_offset,
  output logic               idle,
  output logic               hold_valid,
  output logic [7:0]         hold_slot,

  output logic               read_req,
  output logic [9:0]         read_entry,
  output logic               read_go,
  input  logic               read_grant,
  input  logic [3:0][63:0]   link_rdata,

  output logic               want,
  input  logic               token,
  input  logic               ready_valid,
  input  logic [9:0]         ready_entry,
  input  logic               avail_one,
  output logic               take,
  output logic               take_reserved,
  output logic [1:0]         unreserve,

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

  output logic               ctx_req,
  output logic [7:0]         ctx_slot,
  output logic [127:0]       ctx_data,
  input  logic               ctx_grant,
  output logic               flush_req,
  input  logic               flush_grant
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_REQUEST,
    ST_WAIT,
    ST_DATA,
    ST_APPEND,
    ST_FINISH,
    ST_DRAIN,
    ST_END
  } state_t;

  state_t      state;

  // segment and slot
  logic [7:0]  slot;
  logic [12:0] seg_cell;
  logic [7:0]  flags;
  logic [38:0] carried;
  logic [31:0] seg_stop;
  logic [10:0] stop_top_less;
  logic [10:0] stop_middle_less;
  logic        stop_middle_zero;
  logic [8:0]  stop_offset;
  logic [9:0]  remaining;
  logic [9:0]  start_low;
  logic        start_below;

  // slot context copy
  logic [9:0]  head;
  logic [9:0]  tail;
  logic [31:0] expected;
  logic        expected_at_stop;
  logic [31:0] tail_seq;
  logic [15:0] timer;
  logic [9:0]  tail_count;
  logic        tail_keep;
  logic [10:0] entries;
  logic        flushed;

  // position in the list
  logic [9:0]  cur;
  logic [31:0] cur_seq;
  logic [9:0]  cur_count;
  logic [9:0]  cur_next;
  logic        cur_keep;
  logic        cur_last;
  logic [9:0]  prev;
  logic [31:0] prev_seq;
  logic [9:0]  prev_count;
  logic        prev_keep;
  logic        at_head;
  logic        at_expected;

  // walk bookkeeping
  logic [1:0]  reserved;
  logic        any_part;
  logic        in_order_part;
  logic        starved;
  logic        ret_pending;

  // part waiting to learn whether a later part follows
  logic        pend_valid;
  logic        pend_release;
  logic        pend_passed;
  logic        pend_late;
  logic [31:0] pend_seq;
  logic [9:0]  pend_count_seq;
  logic [9:0]  pend_count_stop;
  logic        pend_to_stop;
  logic [8:0]  pend_offset;
  logic [9:0]  pend_entry;
  logic [9:0]  pend_next;
  logic        pend_last;

  // settled part, sent as a release or written as a link word
  logic        fin_valid;
  logic        fin_release;
  logic        fin_passed;
  logic        fin_late;
  logic        fin_keep;
  logic [31:0] fin_seq;
  logic [9:0]  fin_count_seq;
  logic [9:0]  fin_count_stop;
  logic        fin_to_stop;
  logic [9:0]  fin_count;
  logic [8:0]  fin_offset;
  logic [9:0]  fin_entry;
  logic [9:0]  fin_next;
  logic        fin_last;

  // rewrite of the entry before a new part, and the new part's handle
  logic        relink_valid;
  logic [9:0]  relink_entry;
  logic [63:0] relink_word;
  logic        handle_valid;
  logic [9:0]  handle_part;
  logic [8:0]  handle_offset;

  // Hold the segment's start as its low ten bits and whether its upper bits
  // are the stop's less one, which are decremented in two parts at the start.
  // The bytes that remain to the stop are kept as well.
  logic [21:0] stop_less;
  logic [31:0] seg_start;
  logic [8:0]  seg_offset;

  assign stop_less = {stop_middle_zero ? stop_top_less : seg_stop[31:21], stop_middle_less};
  assign seg_start = {start_below ? stop_less : seg_stop[31:10], start_low};
  assign seg_offset = stop_offset - remaining[8:0];

  // Compare the segment with the current entry by the gap from the entry's
  // start to the segment's stop, the stop plus the inverted start plus one.
  // It was added in five-bit pieces as the link word arrived, each piece for
  // a carry in of 0 and of 1, and the pieces are chained here. A gap below
  // 1024 is compared in ten bits with the bytes that remain and the entry's
  // count, both at most 512; a larger gap puts the entry wholly before the
  // segment.
  logic [5:0]      gap_first;
  logic [1:0][5:0] gap_second;
  logic [3:0][1:0] gap_carries;
  logic [1:0]      gap_top;
  logic [1:0]      near_by_borrow;
  logic [5:0]      count_first;
  logic [1:0][5:0] count_second;
  logic            carry_10;
  logic            carry_15;
  logic            carry_20;
  logic            carry_25;
  logic            carry_30;
  logic [9:0]      gap_low;
  logic            gap_near;
  logic            gap_negative;
  logic [10:0]     count_plus;
  logic        stop_by_seq;
  logic        start_before_seq;
  logic        stop_by_end;
  logic        start_before_end;
  logic [9:0]  count_to_seq;
  logic [9:0]  count_to_stop;

  assign carry_10 = gap_second[gap_first[5]][5];
  assign carry_15 = gap_carries[0][carry_10];
  assign carry_20 = gap_carries[1][carry_15];
  assign carry_25 = gap_carries[2][carry_20];
  assign carry_30 = gap_carries[3][carry_25];
  assign gap_low = {gap_second[gap_first[5]][4:0], gap_first[4:0]};
  assign gap_near = near_by_borrow[!carry_10];
  assign gap_negative = gap_top[carry_30];
  assign count_plus = {count_second[count_first[5]], count_first[4:0]};
  assign stop_by_seq = gap_negative || (gap_near && gap_low == 10'd0);
  assign start_before_seq = stop_by_seq || (gap_near && gap_low < remaining);
  assign stop_by_end = stop_by_seq || (gap_near && gap_low <= cur_count);
  assign start_before_end = stop_by_seq || (gap_near && {1'b0, gap_low} < count_plus);
  assign count_to_seq = remaining - gap_low;
  assign count_to_stop = remaining;

  // decide the step
  logic        stepping_state;
  logic        slots_empty;
  logic        none_free;
  logic        entry_ok;
  logic        entry_near;
  logic        step;
  logic        part;
  logic        done;
  logic        to_stop;
  logic        part_in_order;
  logic        part_passed;
  logic        part_held;
  logic        pass_by;
  logic        pass_pick;
  logic        finish_step;
  logic        late_load;

  assign stepping_state = state == ST_DATA || state == ST_APPEND;
  assign slots_empty = !fin_valid && !relink_valid && !handle_valid;
  assign none_free = reserved == 2'd0 && !avail_one;
  assign entry_near = at_expected || starved || none_free || ready_valid;
  assign entry_ok = at_expected || starved || none_free || (token && ready_valid);
  assign want = stepping_state && slots_empty && !at_expected && !starved && !none_free;
  assign step = stepping_state && slots_empty && entry_ok;
  assign part = state == ST_APPEND || start_before_seq;
  assign done = state == ST_APPEND || stop_by_end;
  assign to_stop = state == ST_APPEND || stop_by_seq;
  assign part_in_order = at_expected;
  assign part_passed = !at_expected && (starved || none_free);
  assign part_held = !part_in_order && !part_passed;
  assign take = step && part && part_held;
  assign take_reserved = reserved != 2'd0;

  // A NO_ENTRY part leaves at once and never displaces a pending held part,
  // because the highest held part must keep the cell.
  assign pass_by = step && part && part_passed && pend_valid && !pend_release;

  // make the same choice within a load of the settled part, without the compare
  assign pass_pick = !finish_step && part_passed && pend_valid && !pend_release;
  assign finish_step = state == ST_FINISH && slots_empty;
  assign late_load = start && start_late;

  // Claim the next entry's bank from registered data, so that only read_go waits
  // for the entry token. A claim that is not used is a lost bank cycle. The claim
  // still waits for a ready entry, because a walker that waits for a pop must
  // leave the free list's bank alone. The read also goes out when the compare
  // ends the walk, because the compare is too late for the chip enable; the
  // bank is claimed in that cycle anyway and nobody uses the data.
  always_comb begin
    read_req = 1'b0;
    read_entry = cur;
    read_go = 1'b0;
    if (state == ST_REQUEST) begin
      read_req = 1'b1;
      read_go = 1'b1;
    end else if (state == ST_DATA && slots_empty && entry_near && !cur_last) begin
      read_req = 1'b1;
      read_entry = cur_next;
      read_go = entry_ok;
    end
  end

  // sequence the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      pend_valid <= 1'b0;
      fin_valid <= 1'b0;
      relink_valid <= 1'b0;
      handle_valid <= 1'b0;
      ret_pending <= 1'b0;
      reserved <= 2'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_REQUEST;
            reserved <= 2'd2;
          end
        end
        ST_REQUEST: begin
          if (read_grant) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          state <= ST_DATA;
        end
        ST_DATA,
        ST_APPEND: begin
          if (step) begin
            if (done) begin
              state <= ST_FINISH;
            end else if (cur_last) begin
              state <= ST_APPEND;
            end else if (read_grant) begin
              state <= ST_WAIT;
            end else begin
              state <= ST_REQUEST;
            end
          end
        end
        ST_FINISH: begin
          if (slots_empty) begin
            state <= ST_DRAIN;
            ret_pending <= !any_part;
            reserved <= 2'd0;
          end
        end
        // Hold the slot until every write of the walk has landed, because the
        // next operation on the slot reads those link words.
        ST_DRAIN: begin
          if (return_grant) begin
            ret_pending <= 1'b0;
          end
          if (slots_empty && !ret_pending) begin
            state <= ST_END;
          end
        end
        ST_END: begin
          if (ctx_grant || flush_grant) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase

      if (take && take_reserved) begin
        reserved <= reserved - 2'd1;
      end

      // hold each new part until the next one shows whether it is the last
      if ((step && part && !pass_by) || late_load) begin
        pend_valid <= 1'b1;
      end else if (finish_step) begin
        pend_valid <= 1'b0;
      end

      if ((step && part && pend_valid) || (finish_step && pend_valid)) begin
        fin_valid <= 1'b1;
      end else if (fin_release ? release_grant : link_grant[0]) begin
        fin_valid <= 1'b0;
      end

      if (take && !at_head) begin
        relink_valid <= 1'b1;
      end else if (link_grant[1]) begin
        relink_valid <= 1'b0;
      end

      if (take) begin
        handle_valid <= 1'b1;
      end else if (handle_grant) begin
        handle_valid <= 1'b0;
      end
    end
  end

  // load the segment at the start
  logic start_clk;

  tre_clkgate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    slot <= start_slot;
    seg_cell <= start_cell;
    flags <= start_flags;
    carried <= start_carried;
    seg_stop <= start_end;
    stop_top_less <= start_end[31:21] - 11'd1;
    stop_middle_less <= start_end[20:10] - 11'd1;
    stop_middle_zero <= start_end[20:10] == 11'd0;
    stop_offset <= start_offset + 9'(start_end[9:0] - start_seq_low);
    timer <= start_context[99:84];
    flushed <= start_flushed;
  end

  // Keep the context copy and the walk position. Each group that waits for a
  // compare has a clock gate of its own, so that the compare drives one enable
  // rather than the select of every bit. The copy loads only for a part; an
  // in-order part always is one, because it ends before the head entry.
  logic walk_clk;
  logic move_clk;
  logic advance_clk;
  logic pend_clk;
  logic move_load;
  logic advance_load;
  logic pend_load;

  assign move_load = start || (step && !done);
  assign advance_load = start || (step && !done && start_before_end);
  assign pend_load = (step && part && !pass_by) || late_load;

  tre_clkgate u_walk_gate (
    .clk         (clk),
    .enable      (start || (step && part)),
    .test_enable (test_enable),
    .gclk        (walk_clk)
  );

  tre_clkgate u_move_gate (
    .clk         (clk),
    .enable      (move_load),
    .test_enable (test_enable),
    .gclk        (move_clk)
  );

  tre_clkgate u_advance_gate (
    .clk         (clk),
    .enable      (advance_load),
    .test_enable (test_enable),
    .gclk        (advance_clk)
  );

  tre_clkgate u_pend_gate (
    .clk         (clk),
    .enable      (pend_load),
    .test_enable (test_enable),
    .gclk        (pend_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      head <= start_context[9:0];
      tail <= start_context[19:10];
      expected <= start_context[51:20];
      tail_seq <= start_context[83:52];
      tail_count <= start_context[109:100];
      tail_keep <= start_context[110];
      entries <= start_context[121:111];
      expected_at_stop <= 1'b0;
      any_part <= start_late;
      in_order_part <= 1'b0;
      starved <= 1'b0;
    end else if (part_in_order) begin
      any_part <= 1'b1;
      in_order_part <= 1'b1;
      expected <= cur_seq;
      expected_at_stop <= to_stop;
    end else begin
      any_part <= 1'b1;
      if (part_passed) begin
        starved <= 1'b1;
      end
      if (part_held) begin
        entries <= entries + 11'd1;
        if (at_head) begin
          head <= ready_entry;
        end
        if (state == ST_APPEND) begin
          tail <= ready_entry;
          tail_seq <= seg_start;
          tail_count <= count_to_stop;
          tail_keep <= 1'b0;
        end
      end
    end
  end

  // move past the current entry
  always_ff @(posedge move_clk) begin
    if (start) begin
      cur <= start_context[9:0];
      at_head <= 1'b1;
      at_expected <= start_at_expected;
    end else begin
      cur <= cur_next;
      at_head <= 1'b0;
      at_expected <= 1'b0;
    end
    prev <= cur;
    prev_seq <= cur_seq;
    prev_count <= cur_count;
    prev_keep <= cur_keep;
  end

  // Trim the segment's start past the entry. The entry's end lies below the
  // stop, so its upper bits are the stop's less one only if the entry's were
  // and no carry came out of its low ten bits.
  logic [10:0] entry_end_low;

  assign entry_end_low = {1'b0, cur_seq[9:0]} + {1'b0, cur_count};

  always_ff @(posedge advance_clk) begin
    if (start) begin
      remaining <= 10'(start_end[9:0] - start_seq_low);
      start_low <= start_seq_low;
      start_below <= start_seq_low > start_end[9:0];
    end else begin
      remaining <= gap_low - cur_count;
      start_low <= entry_end_low[9:0];
      start_below <= !carry_10 && !entry_end_low[10];
    end
  end

  // Hold the new part until the next one shows whether it is the last. A
  // LATE part is loaded at the start, so that it leaves ahead of every other
  // part and gives the cell away only when the walk finds none. The walk never
  // steps while idle, so the idle state selects it.
  always_ff @(posedge pend_clk) begin
    pend_seq <= idle ? start_seq : seg_start;
    pend_count_seq <= count_to_seq;
    pend_count_stop <= idle ? start_late_count : count_to_stop;
    pend_to_stop <= idle || to_stop;
    pend_offset <= idle ? start_late_offset : seg_offset;
    pend_release <= idle || !part_held;
    pend_passed <= idle || !part_in_order;
    pend_late <= idle;
    pend_entry <= ready_entry;
    pend_next <= cur;
    pend_last <= state == ST_APPEND;
  end

  // Register the link read data, and add up the gap from the entry's start
  // to the segment's stop in pieces of at most five bits, since the read data
  // arrives late in the cycle. Find whether the gap is below 1024 for either
  // borrow out of its low ten bits, and add the entry's count to the bytes
  // that remain in the same way.
  logic        word_clk;
  logic [53:0] word;

  assign word = link_rdata[cur[9:8]][53:0];

  tre_clkgate u_word_gate (
    .clk         (clk),
    .enable      (state == ST_WAIT),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    cur_seq <= word[31:0];
    cur_count <= word[41:32];
    cur_next <= word[51:42];
    cur_keep <= word[52];
    cur_last <= word[53];
    gap_first <= {1'b0, seg_stop[4:0]} + {1'b0, ~word[4:0]} + 6'd1;
    count_first <= {1'b0, word[36:32]} + {1'b0, remaining[4:0]};
    for (int c = 0; c < 2; c++) begin
      gap_second[c] <= {1'b0, seg_stop[9:5]} + {1'b0, ~word[9:5]} + 6'(c);
      count_second[c] <= {1'b0, word[41:37]} + {1'b0, remaining[9:5]} + 6'(c);
      for (int k = 0; k < 4; k++) begin
        gap_carries[k][c] <= 1'(({1'b0, seg_stop[10 + 5 * k +: 5]} + {1'b0, ~word[10 + 5 * k +: 5]} + 6'(c)) >> 5);
      end
      gap_top[c] <= 1'((seg_stop[31:30] + ~word[31:30] + 2'(c)) >> 1);
    end
    near_by_borrow <= {word[31:10] == stop_less, word[31:10] == seg_stop[31:10]};
  end

  // fill the write and release slots
  logic slot_clk;
  logic slot_load;

  assign slot_load = (step && part) || finish_step;

  tre_clkgate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    fin_release <= pass_pick || pend_release;
    fin_passed <= pass_pick || pend_passed;
    fin_late <= !pass_pick && pend_late;
    fin_keep <= !finish_step;
    fin_seq <= pass_pick ? seg_start : pend_seq;
    fin_count_seq <= pass_pick ? count_to_seq : pend_count_seq;
    fin_count_stop <= pass_pick ? count_to_stop : pend_count_stop;
    fin_to_stop <= pass_pick ? to_stop : pend_to_stop;
    fin_offset <= pass_pick ? seg_offset : pend_offset;
    fin_entry <= pend_entry;
    fin_next <= pend_next;
    fin_last <= pend_last;
    relink_entry <= prev;
    relink_word <= {10'd0, 1'b0, prev_keep, ready_entry, prev_count, prev_seq};
    handle_part <= ready_entry;
    handle_offset <= seg_offset;
  end

  // drive the slots
  assign fin_count = fin_to_stop ? fin_count_stop : fin_count_seq;

  assign link_req[0] = fin_valid && !fin_release;
  assign link_entry[0] = fin_entry;
  assign link_data[0] = {10'd0, fin_last, fin_keep, fin_last ? 10'd0 : fin_next, fin_count, fin_seq};
  assign link_req[1] = relink_valid;
  assign link_entry[1] = relink_entry;
  assign link_data[1] = relink_word;

  assign handle_req = handle_valid;
  assign handle_entry = handle_part;
  assign handle_data = {2'b00, flags, handle_offset, seg_cell};

  assign release_req = fin_valid && fin_release;
  assign release_data = {3'd0, fin_passed, fin_late, fin_late, fin_keep, slot, 2'b00, fin_seq, fin_count, fin_offset,
                         seg_cell, flags, carried};

  assign return_req = ret_pending;
  assign return_cell = seg_cell;

  assign unreserve = finish_step ? reserved : 2'd0;

  // hand the slot back
  assign ctx_data = {4'd0, flushed, 1'b1, entries, tail_keep, tail_count, timer, tail_seq,
                     expected_at_stop ? seg_stop : expected, tail, head};
  assign ctx_slot = slot;
  assign ctx_req = state == ST_END && !in_order_part;
  assign flush_req = state == ST_END && in_order_part;

  assign idle = state == ST_IDLE;
  assign hold_valid = state != ST_IDLE;
  assign hold_slot = slot;

endmodule
