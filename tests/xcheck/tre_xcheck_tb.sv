// Reset X check of the top

`timescale 1ns/1ps

module tre_xcheck_tb;
  localparam realtime CORE_PERIOD = 1.0667;
  localparam realtime TB_PERIOD = 6.4;
  localparam int RESET_TB_CYCLES = 8;
  localparam int MIN_CYCLES = 400;
  localparam int AFTER_INIT = 200;
  localparam int MAX_CYCLES = 5000;
  localparam int CONTROLS = 29;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tb_clk = 1'b0;
  logic         tb_rst_n;
  logic [47:0]  tb_gray;
  logic         desc_in_valid;
  logic         desc_in_ready;
  logic [127:0] desc_in_data;
  logic         rel_out_valid;
  logic         rel_out_ready;
  logic [127:0] rel_out_data;
  logic [1:0]   grant_valid;
  logic         grant_ready;
  logic [25:0]  grant_ptr;
  logic [1:0]   ret_valid;
  logic         ret_ready;
  logic [25:0]  ret_ptr;
  logic         test_mode;
  logic         scan_en;
  logic [64:0]  scan_in;
  logic [64:0]  scan_out;

  tre dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(TB_PERIOD / 2) tb_clk = ~tb_clk;

  // Controls under check, top ports first, then each partition's own ports
  wire [CONTROLS-1:0] control = {
    desc_in_ready, rel_out_valid, grant_valid, ret_ready,
    dut.u_lane0.in_ready, dut.u_lane0.rel_valid, dut.u_lane0.ret_valid, dut.u_lane0.init_done,
    dut.u_lane1.in_ready, dut.u_lane1.rel_valid, dut.u_lane1.ret_valid, dut.u_lane1.init_done,
    dut.u_lane2.in_ready, dut.u_lane2.rel_valid, dut.u_lane2.ret_valid, dut.u_lane2.init_done,
    dut.u_lane3.in_ready, dut.u_lane3.rel_valid, dut.u_lane3.ret_valid, dut.u_lane3.init_done,
    dut.u_cellmgr.grant_valid, dut.u_cellmgr.nbr_ret_ready,
    dut.u_cellmgr.lane0_ret_ready, dut.u_cellmgr.lane1_ret_ready,
    dut.u_cellmgr.lane2_ret_ready, dut.u_cellmgr.lane3_ret_ready, dut.u_cellmgr.init_done
  };

  string names [CONTROLS] = '{
    "desc_in_ready", "rel_out_valid", "grant_valid[1]", "grant_valid[0]", "ret_ready",
    "u_lane0.in_ready", "u_lane0.rel_valid", "u_lane0.ret_valid", "u_lane0.init_done",
    "u_lane1.in_ready", "u_lane1.rel_valid", "u_lane1.ret_valid", "u_lane1.init_done",
    "u_lane2.in_ready", "u_lane2.rel_valid", "u_lane2.ret_valid", "u_lane2.init_done",
    "u_lane3.in_ready", "u_lane3.rel_valid", "u_lane3.ret_valid", "u_lane3.init_done",
    "u_cellmgr.grant_valid[1]", "u_cellmgr.grant_valid[0]", "u_cellmgr.nbr_ret_ready",
    "u_cellmgr.lane0_ret_ready", "u_cellmgr.lane1_ret_ready",
    "u_cellmgr.lane2_ret_ready", "u_cellmgr.lane3_ret_ready", "u_cellmgr.init_done"
  };

  wire init_done = dut.u_lane0.init_done & dut.u_lane1.init_done & dut.u_lane2.init_done &
                   dut.u_lane3.init_done & dut.u_cellmgr.init_done;

  // Run the Gray-coded time base from the release of its reset. It is
  // unknown before, while the capture register is held in reset.
  logic [47:0] tb_count;

  always @(posedge tb_clk) begin
    if (tb_rst_n !== 1'b1) begin
      tb_count <= '0;
      tb_gray  <= 'x;
    end else begin
      tb_count <= tb_count + 48'd1;
      tb_gray  <= tb_count ^ (tb_count >> 1);
    end
  end

  // Toggle the ready inputs, which are never unknown
  logic [31:0] ready_state = 32'h1234_5678;

  always @(posedge clk) begin
    ready_state   <= {ready_state[30:0], ready_state[31] ^ ready_state[21] ^ ready_state[1] ^ ready_state[0]};
    rel_out_ready <= ready_state[3];
    grant_ready   <= ready_state[11];
  end

`ifdef XCHECK_FORCE_X
  // Spoil one control for the check's own test
  initial begin
    #(TB_PERIOD * RESET_TB_CYCLES + CORE_PERIOD * 100);
    $display("x-check: forcing a control to x at %0t", $time);
    force `XCHECK_FORCE_X = 1'bx;
  end
`endif

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int reported;
  int failed;
  int init_cycle = -1;
  int cycle;
  int cycles_checked;

  initial begin
    // assert both resets with the data inputs unknown
    rst_n         = 1'b0;
    tb_rst_n      = 1'b0;
    desc_in_valid = 1'b0;
    desc_in_data  = 'x;
    ret_valid     = 2'b00;
    ret_ptr       = 'x;
    rel_out_ready = 1'b0;
    grant_ready   = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 'x;
    for (int i = 0; i < CONTROLS; i++) first_unknown[i] = -1;

    $display("x-check: resets held for %0d time-base cycles", RESET_TB_CYCLES);
    repeat (RESET_TB_CYCLES) @(posedge tb_clk);
    @(negedge clk);
    rst_n    = 1'b1;
    tb_rst_n = 1'b1;
    $display("x-check: resets released at %0t", $time);

    // check every control on every core cycle
    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[CONTROLS-1-i])) begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = cycle;
          if (reported < 20) begin
            reported++;
            $display("x-check: %s is %b at cycle %0d", names[i], control[CONTROLS-1-i], cycle);
          end
        end
      end
      cycles_checked = cycle + 1;
      if (init_cycle < 0 && init_done === 1'b1) begin
        init_cycle = cycle;
        $display("x-check: every partition initialized at cycle %0d", cycle);
      end
      if (cycles_checked >= MIN_CYCLES && init_cycle >= 0 && cycle >= init_cycle + AFTER_INIT) break;
      if (cycle % 1000 == 999) $display("x-check: cycle %0d", cycle + 1);
    end

    // report
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failed++;
        $display("x-check: %s unknown on %0d cycles, first at cycle %0d", names[i], unknown_cycles[i],
                 first_unknown[i]);
      end
    end
    if (init_cycle < 0) begin
      failed++;
      $display("x-check: the partitions did not all initialize in %0d cycles", MAX_CYCLES);
    end
    if (failed != 0) begin
      $display("x-check: FAIL, %0d problems in %0d cycles", failed, cycles_checked);
      $error("x-check failed");
    end else begin
      $display("x-check: PASS, %0d controls clean for %0d cycles after reset", CONTROLS, cycles_checked);
    end
    $finish;
  end
endmodule
