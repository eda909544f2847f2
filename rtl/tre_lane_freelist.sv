// Free entry list

module tre_lane_freelist #(
  parameter int WALKERS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    init_done,

  input  logic                    ctx_hold,
  input  logic                    ctx_take,
  input  logic                    ctx_reserve,
  input  logic [WALKERS-1:0]      walk_want,
  output logic [WALKERS-1:0]      walk_token,
  input  logic [WALKERS-1:0]      walk_take,
  input  logic [WALKERS-1:0]      walk_take_reserved,
  input  logic [WALKERS-1:0][1:0] walk_unreserve,
  output logic                    ready_valid,
  output logic [9:0]              ready_entry,
  output logic                    avail_one,
  output logic                    avail_two,

  input  logic                    push_valid,
  input  logic [9:0]              push_entry,
  output logic                    push_ready,

  output logic                    link_req,
  output logic                    link_we,
  output logic [9:0]              link_entry,
  output logic [63:0]             link_wdata,
  input  logic                    link_grant,
  input  logic [3:0][63:0]        link_rdata
);

  logic [9:0]  head;
  logic [10:0] length;
  logic [9:0]  ready_first;
  logic [9:0]  ready_second;
  logic [1:0]  ready_count;
  logic [9:0]  queue_first;
  logic [9:0]  queue_second;
  logic [1:0]  queue_count;
  logic        popping;
  logic [10:0] avail;
  logic [2:0]  reserved;
  logic        late_take;
  logic        late_reserve;

  logic        take;
  logic        push_to_ready;
  logic        push_to_list;
  logic        pop_request;
  logic        queue_pop;
  logic        push_accept;
  logic [9:0]  pop_next;
  logic [9:0]  ready_after_take;
  logic [1:0]  count_after_take;
  logic [9:0]  ready_place [2];
  logic [1:0]  ready_fill;
  logic [3:0]  unreserved_sum;
  logic [2:0]  reserved_takes;
  logic [2:0]  unreserved_takes;

  // Count the context stage's take or reservation one cycle late, to keep its
  // classify logic off the count's adder. The stage keeps the token for that
  // cycle, so no walker acts on the stale count.
  always_comb begin
    for (int c = 0; c < WALKERS; c++) begin
      walk_token[c] = !ctx_hold && !late_take && !late_reserve;
      for (int d = 0; d < c; d++) begin
        if (walk_want[d]) begin
          walk_token[c] = 1'b0;
        end
      end
    end
  end

  assign ready_valid = ready_count != 2'd0;
  assign ready_entry = ready_first;
  assign avail_one = avail != 11'd0;
  assign avail_two = avail > 11'd1;
  assign push_ready = queue_count != 2'd2;
  assign take = ctx_take | (|walk_take);
  assign push_accept = push_valid & push_ready;

  // Decide the list access from registers only, so that no bank request waits
  // on a take in the same cycle.
  assign push_to_ready = queue_count != 2'd0 && (ready_count + {1'b0, popping}) < 2'd2;
  assign push_to_list = queue_count != 2'd0 && ready_count == 2'd2 && !popping;
  assign pop_request = init_done && queue_count == 2'd0 && !popping && length != 11'd0 && ready_count != 2'd2;
  assign queue_pop = push_to_ready | (push_to_list & link_grant);

  assign link_req = push_to_list | pop_request;
  assign link_we = push_to_list;
  assign link_entry = push_to_list ? queue_first : head;
  assign link_wdata = {10'd0, 2'b00, head, 42'd0};

  // take the next pointer of the popped entry
  assign pop_next = link_rdata[head[9:8]][51:42];

  // rebuild the ready pair after a take, a pop return and a push
  always_comb begin
    ready_after_take = take ? ready_second : ready_first;
    count_after_take = ready_count - {1'b0, take};
    ready_place[0] = ready_after_take;
    ready_place[1] = ready_second;
    ready_fill = count_after_take;
    if (popping) begin
      ready_place[ready_fill[0]] = head;
      ready_fill = ready_fill + 2'd1;
    end
    if (push_to_ready) begin
      ready_place[ready_fill[0]] = queue_first;
      ready_fill = ready_fill + 2'd1;
    end
  end

  // sum the accounting changes of the walkers
  always_comb begin
    unreserved_sum = 4'd0;
    reserved_takes = 3'd0;
    unreserved_takes = 3'd0;
    for (int c = 0; c < WALKERS; c++) begin
      unreserved_sum = unreserved_sum + {2'b00, walk_unreserve[c]};
      if (walk_take[c] && walk_take_reserved[c]) begin
        reserved_takes = reserved_takes + 3'd1;
      end
      if (walk_take[c] && !walk_take_reserved[c]) begin
        unreserved_takes = unreserved_takes + 3'd1;
      end
    end
  end

  // update the list, the ready pair and the counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 10'd0;
      length <= 11'd1024;
      ready_count <= 2'd0;
      queue_count <= 2'd0;
      popping <= 1'b0;
      avail <= 11'd1024;
      reserved <= 3'd0;
      late_take <= 1'b0;
      late_reserve <= 1'b0;
    end else begin
      late_take <= ctx_take;
      late_reserve <= ctx_reserve;

      ready_count <= ready_fill;

      if (popping) begin
        head <= pop_next;
        length <= length - 11'd1;
        popping <= 1'b0;
      end else if (push_to_list && link_grant) begin
        head <= queue_first;
        length <= length + 11'd1;
      end else if (pop_request && link_grant) begin
        popping <= 1'b1;
      end

      if (push_accept && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !push_accept) begin
        queue_count <= queue_count - 2'd1;
      end

      avail <= avail + {10'd0, push_accept} + {7'd0, unreserved_sum}
               - {9'd0, late_reserve, 1'b0} - {10'd0, late_take} - {8'd0, unreserved_takes};
      reserved <= reserved + {1'b0, late_reserve, 1'b0} - reserved_takes - unreserved_sum[2:0];
    end
  end

  // hold the entry numbers
  always_ff @(posedge clk) begin
    ready_first <= ready_place[0];
    ready_second <= ready_place[1];
    if (queue_pop) begin
      queue_first <= (queue_count == 2'd2) ? queue_second : push_entry;
    end else if (push_accept && queue_count == 2'd0) begin
      queue_first <= push_entry;
    end
    if (push_accept && queue_count == 2'd1 && !queue_pop) begin
      queue_second <= push_entry;
    end
  end

endmodule
