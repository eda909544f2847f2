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

  logic [3:0]                lane_valid;
  logic [3:0]                lane_ready;
  logic [3:0][125:0]         lane_word;
  logic                      stage_reply_valid;
  logic                      stage_reply_ready;
  logic [9:0]                stage_reply_tag;
  logic [7:0]                stage_reply_addr;
  logic [31:0]               stage_reply_data;
  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0]        masked;
  logic [SOURCES-1:0]        grant;
  logic [SOURCES-1:0]        priority_mask;
  logic [SOURCES-1:0]        priority_mask_next;
  logic [SOURCES-1:0][127:0] candidate;
  logic [127:0]              merge_next;
  logic                      merge_valid;
  logic                      merge_take;
  logic                      out_ready;

  // Capture every source at its pin. The arbiter then works on registered
  // requests alone, so a lane's release takes no logic on its way in.
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    tre_skid #(
      .WIDTH       (126),
      .VALID_WIDTH (1)
    ) u_capture (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (1'b1),
      .in_valid    (rel_valid[lane]),
      .in_ready    (rel_ready[lane]),
      .in_data     ({rel_data[lane][127:113], rel_data[lane][110:0]}),
      .out_valid   (lane_valid[lane]),
      .out_ready   (lane_ready[lane]),
      .out_data    (lane_word[lane])
    );

    assign request[lane] = lane_valid[lane];

    // fill slot[1:0] with the lane number
    assign candidate[lane] = {lane_word[lane][125:111], 2'(lane), lane_word[lane][110:0]};
  end

  tre_skid #(
    .WIDTH       (50),
    .VALID_WIDTH (1)
  ) u_reply_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (reply_valid),
    .in_ready    (reply_ready),
    .in_data     ({reply_tag, reply_addr, reply_data}),
    .out_valid   (stage_reply_valid),
    .out_ready   (stage_reply_ready),
    .out_data    ({stage_reply_tag, stage_reply_addr, stage_reply_data})
  );

  assign request[4]   = stage_reply_valid;
  assign candidate[4] = {3'd4, 3'd6, 1'b0, stage_reply_tag, 71'd0, stage_reply_addr, stage_reply_data};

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

  // hand the winner to the output register
  assign merge_valid       = |request;
  assign merge_take        = out_ready & merge_valid;
  assign lane_ready        = {4{out_ready}} & grant[3:0];
  assign stage_reply_ready = out_ready & grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (merge_take) begin
      priority_mask <= priority_mask_next;
    end
  end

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
    .in_data     (merge_next),
    .out_valid   (rel_out_valid),
    .out_ready   (rel_out_ready),
    .out_data    (rel_out_data)
  );

endmodule
