// Lane intake

module tre_lane_intake (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               init_done,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [127:0]       in_data,
  output logic               evt_accepted,

  output logic [4:0][7:0]    query_slot,
  input  logic [4:0]         query_hit,

  input  logic               ctx_idle,
  output logic               launch,
  output logic [127:0]       launch_desc
);

  logic               accept;
  logic               input_valid;
  logic [127:0]       input_desc;
  logic [1:0]         queue_count;
  logic [127:0]       queue_first;
  logic [127:0]       queue_second;
  logic [2:0]         held_count;
  logic [3:0][127:0]  held;

  assign accept = in_valid && in_ready;

  // find the oldest held descriptor whose slot is free
  logic [3:0]   held_valid;
  logic [3:0]   older_same;
  logic [3:0]   held_ok;
  logic [1:0]   pick;
  logic         pick_held;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      held_valid[h] = held_count > 3'(h);
      older_same[h] = 1'b0;
      for (int g = 0; g < h; g++) begin
        if (held[g][120:113] == held[h][120:113]) begin
          older_same[h] = 1'b1;
        end
      end
      held_ok[h] = held_valid[h] && !query_hit[h] && !older_same[h];
    end
    pick = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (held_ok[h]) begin
        pick = 2'(h);
      end
    end
  end

  assign pick_held = |held_ok;

  // check the queue head against the locks and the held slots
  logic         head_valid;
  logic [127:0] head;
  logic         head_same_held;
  logic         head_blocked;
  logic         launch_head;
  logic         move_head;
  logic         head_taken;

  assign head_valid = queue_count != 2'd0 || input_valid;
  assign head = (queue_count != 2'd0) ? queue_first : input_desc;

  always_comb begin
    head_same_held = 1'b0;
    for (int h = 0; h < 4; h++) begin
      if (held_valid[h] && held[h][120:113] == head[120:113]) begin
        head_same_held = 1'b1;
      end
    end
  end

  assign head_blocked = query_hit[4] || head_same_held;
  assign launch = init_done && ctx_idle && (pick_held || (head_valid && !head_blocked));
  assign launch_head = launch && !pick_held;
  assign move_head = head_valid && head_blocked && held_count != 3'd4;
  assign head_taken = launch_head || move_head;
  assign launch_desc = pick_held ? held[pick] : head;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      query_slot[h] = held[h][120:113];
    end
    query_slot[4] = head[120:113];
  end

  // move the input register into the queue, pop the queue head
  logic         queue_pop;
  logic         queue_push;
  logic [1:0]   queue_after_pop;
  logic         input_consumed;
  logic         input_keep;

  assign queue_pop = head_taken && queue_count != 2'd0;
  assign input_consumed = head_taken && queue_count == 2'd0;
  assign queue_after_pop = queue_count - {1'b0, queue_pop};
  assign queue_push = input_valid && !input_consumed && queue_after_pop != 2'd2;
  assign input_keep = input_valid && !input_consumed && !queue_push;

  // remove the launched entry and append a blocked head
  logic [2:0]   held_after;
  logic [2:0]   append_place;
  logic [3:0]   held_load;
  logic [3:0]   held_from_head;

  assign append_place = held_count - {2'd0, launch && pick_held};
  assign held_after = append_place + {2'd0, move_head};

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      held_from_head[h] = move_head && append_place == 3'(h);
      held_load[h] = held_from_head[h] || (launch && pick_held && 2'(h) >= pick && 3'(h) < held_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      queue_count <= 2'd0;
      held_count <= 3'd0;
      in_ready <= 1'b0;
      evt_accepted <= 1'b0;
    end else begin
      input_valid <= accept || input_keep;
      queue_count <= queue_after_pop + {1'b0, queue_push};
      held_count <= held_after;
      in_ready <= init_done && !((accept || input_keep) && (queue_after_pop + {1'b0, queue_push}) == 2'd2);
      evt_accepted <= accept && in_data[127:125] != 3'd1 && in_data[127:125] != 3'd2;
    end
  end

  // hold descriptors behind clock gates
  logic input_clk;
  logic first_clk;
  logic second_clk;
  logic first_load;
  logic second_load;

  assign first_load = (queue_push && queue_after_pop == 2'd0) || (queue_pop && queue_count == 2'd2);
  assign second_load = queue_push && queue_after_pop == 2'd1;

  tre_clkgate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  tre_clkgate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gclk        (first_clk)
  );

  tre_clkgate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gclk        (second_clk)
  );

  always_ff @(posedge input_clk) begin
    input_desc <= in_data;
  end

  always_ff @(posedge first_clk) begin
    queue_first <= (queue_push && queue_after_pop == 2'd0) ? input_desc : queue_second;
  end

  always_ff @(posedge second_clk) begin
    queue_second <= input_desc;
  end

  for (genvar h = 0; h < 4; h++) begin : gen_held
    logic         held_clk;
    logic [127:0] entry;

    assign held[h] = entry;

    tre_clkgate u_held_gate (
      .clk         (clk),
      .enable      (held_load[h]),
      .test_enable (test_enable),
      .gclk        (held_clk)
    );

    // Shift down while the place above is in use, else take the queue head.
    // The select is registered, so the lock compare only opens the gate.
    if (h < 3) begin : gen_shift
      always_ff @(posedge held_clk) begin
        entry <= (held_count > 3'(h + 1)) ? held[h + 1] : head;
      end
    end else begin : gen_last
      always_ff @(posedge held_clk) begin
        entry <= head;
      end
    end
  end

endmodule
