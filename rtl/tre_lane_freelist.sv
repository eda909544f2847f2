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
  logic        avail_took;
  logic [2:0]  avail_above;
  logic        late_take;
  logic        late_walk_take;
  logic        late_reserve;

  logic        take;
  logic        push_to_ready;
  logic        push_to_list;
  logic        pop_request;
  logic        queue_pop;
  logic        push_accept;
  logic [9:0]  pop_next;
  logic [1:0][9:0] ready_place;
  logic [1:0]      ready_fill;
  logic [3:0]  unreserved_sum;
  logic        unreserved_take;
  logic [10:0] avail_early;
  logic [3:0]  avail_gain;
  logic [10:0] avail_next;
  logic [2:0]  early_above;
  logic [2:0]  above_next;

  // Count the context stage's take or reservation one cycle late, and move its
  // entry out of the ready pair then, to keep its classify logic off the count's
  // adder and the pair. The stage keeps the token for that cycle, so no walker
  // acts on the stale count or takes the same entry. A walker's take also
  // leaves the pair one cycle late: nobody holds the token in that cycle, and
  // the pair shows no ready entry, so that the context stage waits as well.
  always_comb begin
    for (int c = 0; c < WALKERS; c++) begin
      walk_token[c] = !ctx_hold && !late_take && !late_reserve && !late_walk_take;
      for (int d = 0; d < c; d++) begin
        if (walk_want[d]) begin
          walk_token[c] = 1'b0;
        end
      end
    end
  end

  assign ready_valid = ready_count != 2'd0 && !late_walk_take;
  assign ready_entry = ready_first;
  // The free count is avail less a walker's take of the last cycle, which is
  // kept apart so that the take, which settles late, only loads a flop.
  // avail_above holds whether avail exceeds 0, 1 and 2.
  assign avail_one = avail_took ? avail_above[1] : avail_above[0];
  assign avail_two = avail_took ? avail_above[2] : avail_above[1];
  assign push_ready = queue_count != 2'd2;
  assign take = late_take | late_walk_take;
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
    ready_place[0] = take ? ready_second : ready_first;
    ready_place[1] = ready_second;
    ready_fill = ready_count - {1'b0, take};
    if (popping) begin
      ready_place[ready_fill[0]] = head;
      ready_fill = ready_fill + 2'd1;
    end
    if (push_to_ready) begin
      ready_place[ready_fill[0]] = queue_first;
      ready_fill = ready_fill + 2'd1;
    end
  end

  // Sum the accounting changes. At most one walker takes in a cycle, the one
  // that holds the token.
  always_comb begin
    unreserved_sum = 4'd0;
    for (int c = 0; c < WALKERS; c++) begin
      unreserved_sum = unreserved_sum + {2'b00, walk_unreserve[c]};
    end
  end

  assign unreserved_take = |(walk_take & ~walk_take_reserved);
  // Form the count without the returns of the cycle, which settle late, and
  // compare it with 0, 1 and 2 before adding them. It is never below zero,
  // since each late take or reservation was checked against the free count.
  assign avail_early = avail - {10'd0, avail_took} - {9'd0, late_reserve, 1'b0} - {10'd0, late_take};
  assign avail_gain = unreserved_sum + {3'd0, push_accept};
  assign avail_next = avail_early + {7'd0, avail_gain};
  assign early_above = {avail_early > 11'd2, avail_early > 11'd1, avail_early != 11'd0};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      above_next[k] = 1'b1;
      for (int g = 0; g <= k; g++) begin
        if (avail_gain == 4'(g)) begin
          above_next[k] = early_above[k - g];
        end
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
      avail_took <= 1'b0;
      avail_above <= 3'b111;
      late_take <= 1'b0;
      late_walk_take <= 1'b0;
      late_reserve <= 1'b0;
    end else begin
      late_take <= ctx_take;
      late_walk_take <= |walk_take;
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

      avail <= avail_next;
      avail_took <= unreserved_take;
      avail_above <= above_next;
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
