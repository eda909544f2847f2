// Slot-to-lane distributor

module tre_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         accept_enable,

  input  logic         desc_in_valid,
  output logic         desc_in_ready,
  input  logic [127:0] desc_in_data,

  output logic [3:0]   lane_valid,
  input  logic [3:0]   lane_ready,
  output logic [3:0][127:0] lane_data,

  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic         cfg_read,
  output logic [9:0]   cfg_tag,
  output logic [7:0]   cfg_addr,
  output logic [15:0]  cfg_data
);

  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic [2:0]   head_kind;
  logic [1:0]   head_lane;
  logic         head_is_cfg;
  logic [3:0]   buffer_valid;
  logic [3:0]   buffer_ready;

  // input register
  tre_skid #(
    .WIDTH       (128),
    .VALID_WIDTH (1)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (accept_enable),
    .in_valid    (desc_in_valid),
    .in_ready    (desc_in_ready),
    .in_data     (desc_in_data),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head_data)
  );

  // route by kind and slot[1:0]
  assign head_kind   = head_data[127:125];
  assign head_lane   = head_data[112:111];
  assign head_is_cfg = (head_kind == 3'd3) | (head_kind == 3'd4);

  // A descriptor for a full lane buffer holds the head, so the other lanes
  // wait behind it.
  assign head_ready = head_is_cfg ? cfg_ready : buffer_ready[head_lane];

  assign cfg_valid = head_valid & head_is_cfg;
  assign cfg_read  = head_kind[2];
  assign cfg_tag   = head_data[120:111];
  assign cfg_addr  = head_data[39:32];
  assign cfg_data  = head_data[15:0];

  // lane buffers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign buffer_valid[lane] = head_valid & ~head_is_cfg & (head_lane == lane);

    tre_skid #(
      .WIDTH       (128),
      .VALID_WIDTH (1)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (1'b1),
      .in_valid    (buffer_valid[lane]),
      .in_ready    (buffer_ready[lane]),
      .in_data     (head_data),
      .out_valid   (lane_valid[lane]),
      .out_ready   (lane_ready[lane]),
      .out_data    (lane_data[lane])
    );
  end

endmodule
