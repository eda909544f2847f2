// Release merger

module tre_merger (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic [3:0]          rel_valid,
  output logic [3:0]          rel_ready,
  // slot[1:0] of a release is not read, because a lane cannot know it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][127:0]   rel_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                reply_valid,
  output logic                reply_ready,
  input  logic [9:0]          reply_tag,
  input  logic [7:0]          reply_addr,
  input  logic [31:0]         reply_data,

  output logic                rel_out_valid,
  input  logic                rel_out_ready,
  output logic [127:0]        rel_out_data
);

  localparam int SOURCES = 5;

  logic [3:0]               ready_q;
  logic [3:0]               hold_valid;
  logic [3:0]               hold_valid_next;
  logic [3:0][125:0]        hold_data;
  logic [3:0]               lane_take;
  logic [3:0]               hold_load;
  logic [SOURCES-1:0]       request;
  logic [SOURCES-1:0]       masked;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0]       priority_mask;
  logic [SOURCES-1:0]       priority_mask_next;
  logic [SOURCES-1:0][127:0] candidate;
  logic [127:0]             merge_next;
  logic                     merge_valid;
  logic [127:0]             merge_data;
  logic                     merge_free;
  logic                     merge_load;
  logic                     merge_clk;
  logic                     out_ready;

  // collect requests
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    logic [125:0] source;

    assign lane_take[lane] = rel_valid[lane] & ready_q[lane];
    assign request[lane]   = hold_valid[lane] | lane_take[lane];
    assign source          = hold_valid[lane] ? hold_data[lane] : {rel_data[lane][127:113], rel_data[lane][110:0]};

    // fill slot[1:0] with the lane number
    assign candidate[lane] = {source[125:111], 2'(lane), source[110:0]};
  end

  assign request[4]   = reply_valid;
  assign candidate[4] = {3'd4, 3'd6, 1'b0, reply_tag, 71'd0, reply_addr, reply_data};

  // pick round-robin, starting above the last winner
  assign masked = request & priority_mask;

  always_comb begin
    if (|masked) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  assign priority_mask_next[0] = 1'b0;

  for (genvar i = 1; i < SOURCES; i++) begin : g_mask
    assign priority_mask_next[i] = |grant[i-1:0];
  end

  // select the winner
  always_comb begin
    merge_next = '0;
    for (int i = 0; i < SOURCES; i++) begin
      merge_next = merge_next | ({128{grant[i]}} & candidate[i]);
    end
  end

  assign merge_free  = ~merge_valid | out_ready;
  assign merge_load  = merge_free & |request;
  assign reply_ready = merge_free & grant[4];

  // park a lane's word that did not win
  for (genvar lane = 0; lane < 4; lane++) begin : g_hold
    logic hold_clk;

    assign hold_load[lane] = lane_take[lane] & ~(merge_free & grant[lane]);

    always_comb begin
      hold_valid_next[lane] = hold_valid[lane];
      if (merge_free & grant[lane]) begin
        hold_valid_next[lane] = 1'b0;
      end
      if (hold_load[lane]) begin
        hold_valid_next[lane] = 1'b1;
      end
    end

    tre_clkgate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[lane]),
      .test_enable (test_enable),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data[lane] <= {rel_data[lane][127:113], rel_data[lane][110:0]};
    end
  end

  // update control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= '0;
      hold_valid    <= '0;
      priority_mask <= '1;
      merge_valid   <= 1'b0;
    end else begin
      ready_q    <= ~hold_valid_next;
      hold_valid <= hold_valid_next;
      if (merge_load) begin
        priority_mask <= priority_mask_next;
      end
      if (merge_free) begin
        merge_valid <= |request;
      end
    end
  end

  // merger register
  tre_clkgate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (test_enable),
    .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merge_next;
  end

  assign rel_ready = ready_q;

  // output register
  tre_skid #(
    .WIDTH       (128),
    .VALID_WIDTH (1)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (merge_valid),
    .in_ready    (out_ready),
    .in_data     (merge_data),
    .out_valid   (rel_out_valid),
    .out_ready   (rel_out_ready),
    .out_data    (rel_out_data)
  );

endmodule
