// TCP segment reassembly engine

module tre (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tb_clk,
  input  logic         tb_rst_n,
  input  logic [47:0]  tb_gray,

  input  logic         desc_in_valid,
  output logic         desc_in_ready,
  input  logic [127:0] desc_in_data,

  output logic         rel_out_valid,
  input  logic         rel_out_ready,
  output logic [127:0] rel_out_data,

  output logic [1:0]   grant_valid,
  input  logic         grant_ready,
  output logic [25:0]  grant_ptr,

  input  logic [1:0]   ret_valid,
  output logic         ret_ready,
  input  logic [25:0]  ret_ptr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [64:0]  scan_out
);

  logic             test_enable;
  logic             core_rst_n_synced;
  logic             top_rst_n;
  logic [3:0]       lane_rst_n;
  logic             cellmgr_rst_n;
  logic             desc_enable;
  logic             ret_enable;

  logic [3:0]       lane_in_valid;
  logic [3:0]       lane_in_ready;
  logic [3:0][127:0] lane_in_data;
  logic [3:0]       lane_rel_valid;
  logic [3:0]       lane_rel_ready;
  logic [3:0][127:0] lane_rel_data;
  logic [3:0]       lane_init_done;
  logic [3:0]       lane_ret_valid;
  logic [3:0]       lane_ret_ready;
  logic [3:0][12:0] lane_ret_ptr;
  logic [3:0]       evt_accepted;
  logic [3:0]       evt_held;
  logic [3:0]       evt_duplicate;
  logic [3:0]       evt_passed;
  logic [3:0]       evt_timeout;

  logic             cfg_valid;
  logic             cfg_ready;
  logic             cfg_read;
  logic [9:0]       cfg_tag;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_data;
  logic             reply_valid;
  logic             reply_ready;
  logic [9:0]       reply_tag;
  logic [7:0]       reply_addr;
  logic [31:0]      reply_data;

  logic [3:0]       lane_enable;
  logic [3:0][15:0] timeout;
  logic [3:0][15:0] scan_interval;
  logic [3:0][10:0] entry_limit;
  logic [47:0]      time_count;
  logic [3:0][15:0] time_now;

  logic [1:0]       mgr_grant_valid;
  logic             mgr_grant_ready;
  logic [25:0]      mgr_grant_ptr;
  logic [1:0]       grant_taken;
  logic [1:0]       mgr_ret_valid;
  logic             mgr_ret_ready;
  logic [25:0]      mgr_ret_ptr;
  logic             inject_write;
  logic [15:0]      inject_data;
  logic [15:0]      inject_state;
  logic [13:0]      free_count;
  logic             evt_corrected;
  logic             evt_uncorrectable;
  logic             evt_stale;
  logic             cellmgr_init_done;

  // open the clock gates for test
  assign test_enable = scan_en | test_mode;

  // synchronize the core reset
  tre_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_synced)
  );

  // One reset register for each partition and one for the top, so that each
  // can be placed at its pin and the tree stays inside a cycle.
  always_ff @(posedge clk) begin
    top_rst_n     <= core_rst_n_synced;
    lane_rst_n    <= {4{core_rst_n_synced}};
    cellmgr_rst_n <= core_rst_n_synced;
  end

  // open the input ports after initialization
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      desc_enable <= 1'b0;
      ret_enable  <= 1'b0;
    end else begin
      desc_enable <= &lane_init_done & cellmgr_init_done;
      ret_enable  <= cellmgr_init_done;
    end
  end

  // distributor
  tre_distributor u_distributor (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .test_enable   (test_enable),
    .accept_enable (desc_enable),
    .desc_in_valid (desc_in_valid),
    .desc_in_ready (desc_in_ready),
    .desc_in_data  (desc_in_data),
    .lane_valid    (lane_in_valid),
    .lane_ready    (lane_in_ready),
    .lane_data     (lane_in_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_read      (cfg_read),
    .cfg_tag       (cfg_tag),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data)
  );

  // merger
  tre_merger u_merger (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .test_enable   (test_enable),
    .rel_valid     (lane_rel_valid),
    .rel_ready     (lane_rel_ready),
    .rel_data      (lane_rel_data),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .reply_tag     (reply_tag),
    .reply_addr    (reply_addr),
    .reply_data    (reply_data),
    .rel_out_valid (rel_out_valid),
    .rel_out_ready (rel_out_ready),
    .rel_out_data  (rel_out_data)
  );

  // configuration registers
  tre_regfile u_regfile (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .test_enable       (test_enable),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_read          (cfg_read),
    .cfg_tag           (cfg_tag),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .reply_valid       (reply_valid),
    .reply_ready       (reply_ready),
    .reply_tag         (reply_tag),
    .reply_addr        (reply_addr),
    .reply_data        (reply_data),
    .lane_enable       (lane_enable),
    .timeout           (timeout),
    .scan_interval     (scan_interval),
    .entry_limit       (entry_limit),
    .inject_write      (inject_write),
    .inject_data       (inject_data),
    .inject_state      (inject_state),
    .free_count        (free_count),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_stale         (evt_stale),
    .evt_accepted      (evt_accepted),
    .evt_held          (evt_held),
    .evt_duplicate     (evt_duplicate),
    .evt_passed        (evt_passed),
    .evt_timeout       (evt_timeout),
    .time_count        (time_count)
  );

  // time base
  tre_timebase u_timebase (
    .tb_clk     (tb_clk),
    .tb_rst_n   (tb_rst_n),
    .tb_gray    (tb_gray),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (top_rst_n),
    .time_count (time_count),
    .time_now   (time_now)
  );

  // reassembly lanes
  tre_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .time_now          (time_now[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:0]),
    .scan_out          (scan_out[11:0]),
    .in_valid          (lane_in_valid[0]),
    .in_ready          (lane_in_ready[0]),
    .in_data           (lane_in_data[0]),
    .rel_valid         (lane_rel_valid[0]),
    .rel_ready         (lane_rel_ready[0]),
    .rel_data          (lane_rel_data[0]),
    .cfg_enable        (lane_enable[0]),
    .cfg_timeout       (timeout[0]),
    .cfg_scan_interval (scan_interval[0]),
    .cfg_entry_limit   (entry_limit[0]),
    .evt_accepted      (evt_accepted[0]),
    .evt_held          (evt_held[0]),
    .evt_duplicate     (evt_duplicate[0]),
    .evt_passed        (evt_passed[0]),
    .evt_timeout       (evt_timeout[0]),
    .init_done         (lane_init_done[0]),
    .ret_valid         (lane_ret_valid[0]),
    .ret_ready         (lane_ret_ready[0]),
    .ret_ptr           (lane_ret_ptr[0])
  );

  tre_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .time_now          (time_now[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12]),
    .in_valid          (lane_in_valid[1]),
    .in_ready          (lane_in_ready[1]),
    .in_data           (lane_in_data[1]),
    .rel_valid         (lane_rel_valid[1]),
    .rel_ready         (lane_rel_ready[1]),
    .rel_data          (lane_rel_data[1]),
    .cfg_enable        (lane_enable[1]),
    .cfg_timeout       (timeout[1]),
    .cfg_scan_interval (scan_interval[1]),
    .cfg_entry_limit   (entry_limit[1]),
    .evt_accepted      (evt_accepted[1]),
    .evt_held          (evt_held[1]),
    .evt_duplicate     (evt_duplicate[1]),
    .evt_passed        (evt_passed[1]),
    .evt_timeout       (evt_timeout[1]),
    .init_done         (lane_init_done[1]),
    .ret_valid         (lane_ret_valid[1]),
    .ret_ready         (lane_ret_ready[1]),
    .ret_ptr           (lane_ret_ptr[1])
  );

  tre_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .time_now          (time_now[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24]),
    .in_valid          (lane_in_valid[2]),
    .in_ready          (lane_in_ready[2]),
    .in_data           (lane_in_data[2]),
    .rel_valid         (lane_rel_valid[2]),
    .rel_ready         (lane_rel_ready[2]),
    .rel_data          (lane_rel_data[2]),
    .cfg_enable        (lane_enable[2]),
    .cfg_timeout       (timeout[2]),
    .cfg_scan_interval (scan_interval[2]),
    .cfg_entry_limit   (entry_limit[2]),
    .evt_accepted      (evt_accepted[2]),
    .evt_held          (evt_held[2]),
    .evt_duplicate     (evt_duplicate[2]),
    .evt_passed        (evt_passed[2]),
    .evt_timeout       (evt_timeout[2]),
    .init_done         (lane_init_done[2]),
    .ret_valid         (lane_ret_valid[2]),
    .ret_ready         (lane_ret_ready[2]),
    .ret_ptr           (lane_ret_ptr[2])
  );

  tre_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .time_now          (time_now[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36]),
    .in_valid          (lane_in_valid[3]),
    .in_ready          (lane_in_ready[3]),
    .in_data           (lane_in_data[3]),
    .rel_valid         (lane_rel_valid[3]),
    .rel_ready         (lane_rel_ready[3]),
    .rel_data          (lane_rel_data[3]),
    .cfg_enable        (lane_enable[3]),
    .cfg_timeout       (timeout[3]),
    .cfg_scan_interval (scan_interval[3]),
    .cfg_entry_limit   (entry_limit[3]),
    .evt_accepted      (evt_accepted[3]),
    .evt_held          (evt_held[3]),
    .evt_duplicate     (evt_duplicate[3]),
    .evt_passed        (evt_passed[3]),
    .evt_timeout       (evt_timeout[3]),
    .init_done         (lane_init_done[3]),
    .ret_valid         (lane_ret_valid[3]),
    .ret_ready         (lane_ret_ready[3]),
    .ret_ptr           (lane_ret_ptr[3])
  );

  // cell manager
  tre_cellmgr u_cellmgr (
    .clk               (clk),
    .rst_n             (cellmgr_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48]),
    .grant_valid       (mgr_grant_valid),
    .grant_ready       (mgr_grant_ready),
    .grant_ptr         (mgr_grant_ptr),
    .grant_taken       (grant_taken),
    .nbr_ret_valid     (mgr_ret_valid),
    .nbr_ret_ready     (mgr_ret_ready),
    .nbr_ret_ptr       (mgr_ret_ptr),
    .lane0_ret_valid   (lane_ret_valid[0]),
    .lane0_ret_ready   (lane_ret_ready[0]),
    .lane0_ret_ptr     (lane_ret_ptr[0]),
    .lane1_ret_valid   (lane_ret_valid[1]),
    .lane1_ret_ready   (lane_ret_ready[1]),
    .lane1_ret_ptr     (lane_ret_ptr[1]),
    .lane2_ret_valid   (lane_ret_valid[2]),
    .lane2_ret_ready   (lane_ret_ready[2]),
    .lane2_ret_ptr     (lane_ret_ptr[2]),
    .lane3_ret_valid   (lane_ret_valid[3]),
    .lane3_ret_ready   (lane_ret_ready[3]),
    .lane3_ret_ptr     (lane_ret_ptr[3]),
    .cfg_inject_write  (inject_write),
    .cfg_inject_data   (inject_data),
    .inject_state      (inject_state),
    .free_count        (free_count),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_stale         (evt_stale),
    .init_done         (cellmgr_init_done)
  );

  // count pointers taken at the grant pins
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      grant_taken <= 2'd0;
    end else if (grant_ready) begin
      grant_taken <= {1'b0, grant_valid[0]} + {1'b0, grant_valid[1]};
    end else begin
      grant_taken <= 2'd0;
    end
  end

  // grant port register
  tre_skid #(
    .WIDTH       (26),
    .VALID_WIDTH (2)
  ) u_grant (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (mgr_grant_valid),
    .in_ready    (mgr_grant_ready),
    .in_data     (mgr_grant_ptr),
    .out_valid   (grant_valid),
    .out_ready   (grant_ready),
    .out_data    (grant_ptr)
  );

  // return port register
  tre_skid #(
    .WIDTH       (26),
    .VALID_WIDTH (2)
  ) u_ret (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_enable (test_enable),
    .enable      (ret_enable),
    .in_valid    (ret_valid),
    .in_ready    (ret_ready),
    .in_data     (ret_ptr),
    .out_valid   (mgr_ret_valid),
    .out_ready   (mgr_ret_ready),
    .out_data    (mgr_ret_ptr)
  );

  // Tie the top's own chains until scan insertion stitches them.
  assign scan_out[64:56] = '0;

endmodule
