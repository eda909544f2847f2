// Reset synchronizer

module tre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  tre_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // bypass the synchronizer so that scan controls the reset
  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
