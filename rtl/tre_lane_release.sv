// In-order release and flush

module tre_lane_release (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [15:0]        time_now,

  input  logic               start,
  input  logic [1:0]         start_mode,
  input  logic [7:0]         start_slot,
  input  logic [121:0]       start_context,
  input  logic               start_flushed,
  input  logic [31:0]        start_open_seq,
  output logic               idle,
  output logic               hold_valid,
  output logic [7:0]         hold_slot,

  output logic               read_req,
  output logic [9:0]         read_entry,
  input  logic               read_grant,
  input  logic [3:0][63:0]   link_rdata,
  input  logic [3:0][31:0]   handle_rdata,

  output logic               release_req,
  output logic               release_valid,
  output logic [127:0]       release_data,
  input  logic               release_grant,
  output logic               push_valid,
  output logic [9:0]         push_entry,
  input  logic               push_ready,

  output logic               ctx_req,
  output logic [7:0]         ctx_slot,
  output logic [127:0]       ctx_data,
  input  logic               ctx_grant
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_REQUEST,
    ST_WAIT,
    ST_DATA,
    ST_END
  } state_t;

  localparam logic [1:0] MODE_CONTIGUOUS = 2'd0;
  localparam logic [1:0] MODE_TIMEOUT = 2'd1;
  localparam logic [1:0] MODE_CLOSE = 2'd2;
  localparam logic [1:0] MODE_OPEN = 2'd3;

  state_t      state;
  logic [1:0]  mode;
  logic [7:0]  slot;
  logic [31:0] open_seq;
  logic [9:0]  head;
  logic [9:0]  tail;
  logic [31:0] expected;
  logic [31:0] tail_seq;
  logic [15:0] timer;
  logic [9:0]  tail_count;
  logic        tail_keep;
  logic [10:0] entries;
  logic        flushed_mark;
  logic [31:0] entry_seq;
  logic [9:0]  entry_count;
  logic [5:0]      end_first;
  logic [1:0][5:0] end_second;
  logic [10:0]     entry_end_low;
  logic        entry_contiguous;
  logic [9:0]  entry_next;
  logic        entry_keep;
  logic [29:0] entry_handle;

  // release the head while it is contiguous, or every entry on a flush
  logic        contiguous;
  logic        release_head;
  logic        stop_here;
  logic        advance;
  logic [2:0]  reason;

  assign contiguous = entry_contiguous;
  assign release_head = state == ST_DATA && (mode != MODE_CONTIGUOUS || contiguous);
  assign stop_here = state == ST_DATA && mode == MODE_CONTIGUOUS && !contiguous;
  assign release_req = state == ST_DATA && push_ready;
  assign release_valid = release_head;
  assign advance = release_req && release_valid && release_grant;
  assign push_valid = advance;
  assign push_entry = head;

  always_comb begin
    case (mode)
      MODE_CONTIGUOUS: reason = 3'd0;
      MODE_TIMEOUT: reason = 3'd1;
      default: reason = 3'd2;
    endcase
  end

  assign read_req = state == ST_REQUEST && entries != 11'd0;
  assign read_entry = head;

  // step through the list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_REQUEST;
          end
        end
        ST_REQUEST: begin
          if (entries == 11'd0) begin
            state <= ST_END;
          end else if (read_grant) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          state <= ST_DATA;
        end
        ST_DATA: begin
          if (stop_here) begin
            state <= ST_END;
          end else if (advance) begin
            state <= ST_REQUEST;
          end
        end
        ST_END: begin
          if (ctx_grant) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Join the end's low pieces, and add the carry into its upper bits in two
  // halves, each incremented ahead and then picked.
  logic [10:0] middle_plus;
  logic [10:0] high_plus;
  logic        middle_wraps;
  logic [31:0] end_of_entry;

  assign entry_end_low = {end_second[end_first[5]], end_first[4:0]};
  assign middle_plus = entry_seq[20:10] + 11'd1;
  assign high_plus = entry_seq[31:21] + 11'd1;
  assign middle_wraps = entry_end_low[10] && (&entry_seq[20:10]);
  assign end_of_entry = {middle_wraps ? high_plus : entry_seq[31:21],
                         entry_end_low[10] ? middle_plus : entry_seq[20:10], entry_end_low[9:0]};

  // keep the slot's context
  logic ctx_clk;

  tre_clkgate u_ctx_gate (
    .clk         (clk),
    .enable      (start || advance),
    .test_enable (test_enable),
    .gclk        (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    if (start) begin
      mode <= start_mode;
      slot <= start_slot;
      open_seq <= start_open_seq;
      head <= start_context[9:0];
      tail <= start_context[19:10];
      expected <= start_context[51:20];
      tail_seq <= start_context[83:52];
      timer <= (start_mode == MODE_CONTIGUOUS) ? time_now : start_context[99:84];
      tail_count <= start_context[109:100];
      tail_keep <= start_context[110];
      entries <= start_context[121:111];
      flushed_mark <= start_flushed;
    end else begin
      head <= entry_next;
      expected <= end_of_entry;
      entries <= entries - 11'd1;
      timer <= time_now;
    end
  end

  // Register the head entry's link and handle words, the low ten bits of the
  // entry's end in two five-bit pieces, the upper one for either carry, and
  // whether the entry follows the expected byte. The read data arrives late,
  // so the pieces are joined and the upper bits of the end added in the next cycle.
  logic        entry_clk;
  logic [52:0] link_word;

  assign link_word = link_rdata[head[9:8]][52:0];

  tre_clkgate u_entry_gate (
    .clk         (clk),
    .enable      (state == ST_WAIT),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_seq <= link_word[31:0];
    entry_count <= link_word[41:32];
    end_first <= {1'b0, link_word[4:0]} + {1'b0, link_word[36:32]};
    for (int c = 0; c < 2; c++) begin
      end_second[c] <= {1'b0, link_word[9:5]} + {1'b0, link_word[41:37]} + 6'(c);
    end
    entry_contiguous <= link_word[31:0] == expected;
    entry_next <= link_word[51:42];
    entry_keep <= link_word[52];
    entry_handle <= handle_rdata[head[9:8]][29:0];
  end

  assign release_data = {3'd0, reason, entry_keep, slot, 2'b00, entry_seq, entry_count,
                         entry_handle[21:13], entry_handle[12:0], entry_handle[29:22], 39'd0};

  // Write the context back. A timeout flush sets the flushed mark, a close or
  // an open clears it, and a release of contiguous heads keeps it.
  logic        flushed;
  logic        new_flushed;
  logic        new_open;
  logic [31:0] new_expected;
  logic [10:0] new_entries;

  assign flushed = mode != MODE_CONTIGUOUS;
  assign new_open = mode != MODE_CLOSE;
  assign new_flushed = mode == MODE_TIMEOUT || (mode == MODE_CONTIGUOUS && flushed_mark);
  assign new_expected = (mode == MODE_OPEN) ? open_seq : expected;
  assign new_entries = flushed ? 11'd0 : entries;

  assign ctx_req = state == ST_END;
  assign ctx_slot = slot;
  assign ctx_data = {4'd0, new_flushed, new_open, new_entries, tail_keep, tail_count, timer, tail_seq,
                     new_expected, tail, head};

  assign idle = state == ST_IDLE;
  assign hold_valid = state != ST_IDLE;
  assign hold_slot = slot;

endmodule
