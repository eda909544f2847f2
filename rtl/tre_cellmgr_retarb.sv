// Return arbiter

module tre_cellmgr_retarb (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           neighbor_slot,
  input  logic           neighbor_request,
  input  logic [3:0][3:0] lane_fill,
  output logic [3:0]     lane_grant,
  output logic           neighbor_grant
);

  logic [1:0] rr_pointer;
  logic [3:0] lane_request;
  logic       lane_any;
  logic [1:0] lane_pick;
  logic       lane_win;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_request[lane] = (lane_fill[lane] != 4'd0);
    end
  end

  assign lane_any = |lane_request;

  // Pick the first requesting lane at or after the round-robin pointer
  always_comb begin
    lane_pick = rr_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (lane_request[rr_pointer + 2'(offset)]) begin
        lane_pick = rr_pointer + 2'(offset);
      end
    end
  end

  // Give the neighbor its own slot, and any slot that no lane wants
  assign neighbor_grant = neighbor_request & (neighbor_slot | ~lane_any);
  assign lane_win = lane_any & ~neighbor_grant;

  always_comb begin
    lane_grant = 4'd0;
    lane_grant[lane_pick] = lane_win;
  end

  // Move the pointer past the lane just served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_pointer <= 2'd0;
    end else if (lane_win) begin
      rr_pointer <= lane_pick + 2'd1;
    end
  end

endmodule
