// Time-base synchronizer

module tre_timebase (
  input  logic        tb_clk,
  input  logic        tb_rst_n,
  input  logic [47:0] tb_gray,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_count,
  output logic [15:0] time_now
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic        tb_rst_n_synced;
  logic [47:0] gray_capture;
  logic        tb_reset_state;
  logic [47:0] gray_synced;
  logic        tb_reset_synced;
  logic [6:0][47:0] suffix;
  logic [47:0] binary;
  logic [2:0]  hold_count;
  logic        hold;
  logic        step_reference;

  // tb_clk domain
  tre_reset_sync u_tb_reset_sync (
    .clk       (tb_clk),
    .rst_n_in  (tb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tb_rst_n_synced)
  );

  // The reset state is a flop of its own, launched with the capture register,
  // so that the core sees the flag no later than the Gray bits of the reset.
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

  // convert Gray to binary
  // Take the suffix XOR as a six-level prefix tree on the reversed bits,
  // because a ripple over 48 bits does not fit in a core cycle.
  for (genvar r = 0; r < 48; r++) begin : g_reverse
    assign suffix[0][r]  = gray_synced[47-r];
    assign binary[47-r] = suffix[6][r];
  end

  for (genvar level = 0; level < 6; level++) begin : g_level
    for (genvar r = 0; r < 48; r++) begin : g_bit
      if (((r >> level) & 1) == 1) begin : g_join
        assign suffix[level+1][r] = suffix[level][r] ^ suffix[level][((r >> level) << level) - 1];
      end else begin : g_pass
        assign suffix[level+1][r] = suffix[level][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    time_count <= binary;
  end

  // hold time_now across a time-base reset
  assign hold = tb_reset_synced | (hold_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= HOLD_CYCLES;
    end else if (tb_reset_synced) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // step on every change of bit 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now       <= '0;
      step_reference <= time_count[16];
    end else if (hold) begin
      step_reference <= time_count[16];
    end else if (time_count[16] != step_reference) begin
      time_now       <= time_now + 16'd1;
      step_reference <= time_count[16];
    end
  end

endmodule
