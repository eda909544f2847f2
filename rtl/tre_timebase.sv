// Time-base synchronizer

module tre_timebase (
  input  logic        tb_clk,
  input  logic        tb_rst_n,
  input  logic [47:0] tb_gray,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0]      time_count,
  output logic [3:0][15:0] time_now
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic        tb_rst_n_synced;
  logic [47:0] gray_capture;
  logic        tb_reset_state;
  logic [47:0] gray_synced;
  logic        tb_reset_synced;
  logic [47:0] nibble_suffix;
  logic [47:0] nibble_suffix_q;
  logic        tb_reset_staged;
  logic [11:0] upper_parity;
  logic [47:0] binary;
  logic [2:0]  hold_count;
  logic        hold;
  logic        step_reference;
  logic        step;
  logic [15:0] time_now_count;

  // tb_clk domain
  tre_reset_sync u_tb_reset_sync (
    .clk       (tb_clk),
    .rst_n_in  (tb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tb_rst_n_synced)
  );

  // The reset state is a flop of its own, launched with the capture register.
  always_ff @(posedge tb_clk) begin
    if (!tb_rst_n_synced) begin
      gray_capture   <= '0;
      tb_reset_state <= 1'b1;
    end else begin
      gray_capture   <= tb_gray;
      tb_reset_state <= 1'b0;
    end
  end

  // synchronize bit by bit
  for (genvar i = 0; i < 48; i++) begin : g_sync
    tre_sync2 u_sync (
      .clk (clk),
      .d   (gray_capture[i]),
      .q   (gray_synced[i])
    );
  end

  tre_sync2 u_reset_state_sync (
    .clk (clk),
    .d   (tb_reset_state),
    .q   (tb_reset_synced)
  );

  // Convert Gray to binary in two steps. The nibble results are registered
  // so that synthesis cannot fold the conversion back into one serial XOR
  // chain. The first step is kept short because the synchronizers can be
  // placed far from the rest.

  // XOR each bit with the higher bits of its own nibble
  for (genvar i = 0; i < 48; i++) begin : g_nibble_suffix
    assign nibble_suffix[i] = ^gray_synced[i | 3 : i];
  end

  // Delay the reset flag with the count
  always_ff @(posedge clk) begin
    nibble_suffix_q <= nibble_suffix;
    tb_reset_staged <= tb_reset_synced;
  end

  // add the parity of every higher nibble
  assign upper_parity[11] = 1'b0;

  for (genvar index = 0; index < 11; index++) begin : g_upper_parity
    assign upper_parity[index] = upper_parity[index+1] ^ nibble_suffix_q[4*(index+1)];
  end

  for (genvar i = 0; i < 48; i++) begin : g_binary
    assign binary[i] = nibble_suffix_q[i] ^ upper_parity[i/4];
  end

  always_ff @(posedge clk) begin
    time_count <= binary;
  end

  // Hold time_now across a time-base reset. The flag may reach its first
  // stage a core cycle after the Gray bits, and each synchronizer may add a
  // cycle, so the hold starts from the synchronized flag, two cycles ahead
  // of the count that the Gray bits of the reset give.
  assign hold = tb_reset_synced | tb_reset_staged | (hold_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= HOLD_CYCLES;
    end else if (tb_reset_staged) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // step on every change of bit 16
  assign step = ~hold & (time_count[16] != step_reference);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now_count <= '0;
      step_reference <= time_count[16];
    end else begin
      if (step) begin
        time_now_count <= time_now_count + 16'd1;
      end
      step_reference <= time_count[16];
    end
  end

  // Copy time_now into a register for each lane, which can be placed at the
  // lane's pins. The copies follow a cycle later and need no reset, because
  // the lanes are still in reset while they settle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_time
    always_ff @(posedge clk) begin
      time_now[lane] <= time_now_count;
    end
  end

endmodule
