// Configuration registers and counters

module tre_regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic              cfg_read,
  input  logic [9:0]        cfg_tag,
  input  logic [7:0]        cfg_addr,
  input  logic [15:0]       cfg_data,

  output logic              reply_valid,
  input  logic              reply_ready,
  output logic [9:0]        reply_tag,
  output logic [7:0]        reply_addr,
  output logic [31:0]       reply_data,

  output logic [3:0]        lane_enable,
  output logic [3:0][15:0]  timeout,
  output logic [3:0][15:0]  scan_interval,
  output logic [3:0][10:0]  entry_limit,

  output logic              inject_write,
  output logic [15:0]       inject_data,
  input  logic [15:0]       inject_state,
  input  logic [13:0]       free_count,
  input  logic              evt_corrected,
  input  logic              evt_uncorrectable,
  input  logic              evt_stale,

  input  logic [3:0]        evt_accepted,
  input  logic [3:0]        evt_held,
  input  logic [3:0]        evt_duplicate,
  input  logic [3:0]        evt_passed,
  input  logic [3:0]        evt_timeout,

  input  logic [47:0]       time_count
);

  localparam logic [31:0] ENGINE_ID = 32'h7E6E_0001;

  localparam logic [7:0] ADDR_LANE_ENABLE   = 8'h01;
  localparam logic [7:0] ADDR_TIMEOUT       = 8'h02;
  localparam logic [7:0] ADDR_SCAN_INTERVAL = 8'h03;
  localparam logic [7:0] ADDR_ENTRY_LIMIT   = 8'h04;
  localparam logic [7:0] ADDR_ECC_INJECT    = 8'h05;
  localparam logic [7:0] ADDR_TIME_LO       = 8'h06;

  logic        request_valid;
  logic        request_ready;
  logic        request_read;
  logic [9:0]  request_tag;
  logic [7:0]  request_addr;
  logic [15:0] request_data;
  logic        request_take;
  logic        write_take;
  logic        read_take;

  logic        stage_valid;
  logic        stage_free;
  logic        stage_clk;
  logic [9:0]  stage_tag;
  logic [7:0]  stage_addr;
  logic [31:0] stage_misc;
  logic [31:0] stage_lane;
  logic        stage_use_misc;
  logic        stage_use_lane;
  logic        reply_in_ready;
  logic [31:0] stage_word;

  logic [31:0] misc_word;
  logic [31:0] lane_word;
  logic        misc_hit;
  logic        lane_hit;
  logic [1:0]  lane_index;
  logic [2:0]  counter_index;

  logic [15:0] timeout_q;
  logic [15:0] scan_interval_q;
  logic [10:0] entry_limit_q;
  logic [15:0] inject_state_q;
  logic [13:0] free_count_q;
  logic [15:0] time_hi_q;

  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_stale;
  logic [3:0][4:0][31:0] lane_count;

  // request register
  tre_skid #(
    .WIDTH       (35),
    .VALID_WIDTH (1)
  ) u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (cfg_valid),
    .in_ready    (cfg_ready),
    .in_data     ({cfg_read, cfg_tag, cfg_addr, cfg_data}),
    .out_valid   (request_valid),
    .out_ready   (request_ready),
    .out_data    ({request_read, request_tag, request_addr, request_data})
  );

  // Writes also wait for a free read stage, which keeps the request order
  // simple and costs nothing at the rate of configuration traffic.
  assign stage_free    = ~stage_valid | reply_in_ready;
  assign request_ready = stage_free;
  assign request_take  = request_valid & stage_free;
  assign write_take    = request_take & ~request_read;
  assign read_take     = request_take & request_read;

  // write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable  <= 4'hF;
      inject_write <= 1'b0;
    end else begin
      if (write_take & (request_addr == ADDR_LANE_ENABLE)) begin
        lane_enable <= request_data[3:0];
      end
      inject_write <= write_take & (request_addr == ADDR_ECC_INJECT);
    end
  end

  // lane settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_q       <= 16'h0004;
      scan_interval_q <= 16'h0004;
      entry_limit_q   <= 11'h400;
    end else begin
      if (write_take & (request_addr == ADDR_TIMEOUT)) begin
        timeout_q <= request_data;
      end
      if (write_take & (request_addr == ADDR_SCAN_INTERVAL)) begin
        scan_interval_q <= request_data;
      end
      if (write_take & (request_addr == ADDR_ENTRY_LIMIT)) begin
        entry_limit_q <= request_data[10:0];
      end
    end
  end

  // Copy the settings into a register for each lane, which can be placed at
  // the lane's pins. The copies follow a cycle later and need no reset,
  // because the lanes are still in reset or initializing while they settle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_setting
    always_ff @(posedge clk) begin
      timeout[lane]       <= timeout_q;
      scan_interval[lane] <= scan_interval_q;
      entry_limit[lane]   <= entry_limit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take & (request_addr == ADDR_ECC_INJECT)) begin
      inject_data <= request_data;
    end
  end

  // capture the manager's state
  always_ff @(posedge clk) begin
    inject_state_q <= inject_state;
    free_count_q   <= free_count;
  end

  // capture TIME_HI with a TIME_LO read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_hi_q <= '0;
    end else if (read_take & (request_addr == ADDR_TIME_LO)) begin
      time_hi_q <= time_count[47:32];
    end
  end

  // count events
  tre_counter u_count_corrected (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .event_in    (evt_corrected),
    .count       (count_corrected)
  );

  tre_counter u_count_uncorrectable (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .event_in    (evt_uncorrectable),
    .count       (count_uncorrectable)
  );

  tre_counter u_count_stale (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .event_in    (evt_stale),
    .count       (count_stale)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
    tre_counter u_accepted (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .event_in    (evt_accepted[lane]),
      .count       (lane_count[lane][0])
    );

    tre_counter u_held (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .event_in    (evt_held[lane]),
      .count       (lane_count[lane][1])
    );

    tre_counter u_duplicates (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .event_in    (evt_duplicate[lane]),
      .count       (lane_count[lane][2])
    );

    tre_counter u_passed (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .event_in    (evt_passed[lane]),
      .count       (lane_count[lane][3])
    );

    tre_counter u_timeouts (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .event_in    (evt_timeout[lane]),
      .count       (lane_count[lane][4])
    );
  end

  // select within the register groups
  assign misc_hit      = (request_addr[7:4] == 4'h0) & (request_addr[3:0] <= 4'hB);
  assign lane_hit      = ((request_addr[7:4] == 4'h1) | (request_addr[7:4] == 4'h2)) &
                         (request_addr[2:0] <= 3'd4);
  assign lane_index    = {request_addr[5], request_addr[3]};
  assign counter_index = request_addr[2:0];

  always_comb begin
    case (request_addr[3:0])
      4'h0:    misc_word = ENGINE_ID;
      4'h1:    misc_word = {28'd0, lane_enable};
      4'h2:    misc_word = {16'd0, timeout_q};
      4'h3:    misc_word = {16'd0, scan_interval_q};
      4'h4:    misc_word = {21'd0, entry_limit_q};
      4'h5:    misc_word = {16'd0, inject_state_q};
      4'h6:    misc_word = time_count[31:0];
      4'h7:    misc_word = {16'd0, time_hi_q};
      4'h8:    misc_word = {18'd0, free_count_q};
      4'h9:    misc_word = count_corrected;
      4'hA:    misc_word = count_uncorrectable;
      4'hB:    misc_word = count_stale;
      default: misc_word = '0;
    endcase
  end

  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 5; index++) begin
        if ((lane_index == 2'(lane)) & (counter_index == 3'(index))) begin
          lane_word = lane_count[lane][index];
        end
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= read_take;
    end
  end

  tre_clkgate u_stage_gate (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag      <= request_tag;
    stage_addr     <= request_addr;
    stage_misc     <= misc_word;
    stage_lane     <= lane_word;
    stage_use_misc <= misc_hit;
    stage_use_lane <= lane_hit;
  end

  // join the groups, zero for an unknown address
  assign stage_word = ({32{stage_use_misc}} & stage_misc) |
                      ({32{stage_use_lane}} & stage_lane);

  // reply register
  tre_skid #(
    .WIDTH       (50),
    .VALID_WIDTH (1)
  ) u_reply (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (stage_valid),
    .in_ready    (reply_in_ready),
    .in_data     ({stage_tag, stage_addr, stage_word}),
    .out_valid   (reply_valid),
    .out_ready   (reply_ready),
    .out_data    ({reply_tag, reply_addr, reply_data})
  );

endmodule
