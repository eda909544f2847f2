// Time-base reset skew test

`timescale 1ns/1ps

module tre_timebase_tb;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime TB_PERIOD = 6.0;
  localparam bit [47:0] COUNT = 48'h0000_0001_FFFF;
  localparam int HOLD_CYCLES = 40;
  localparam int WATCH_CYCLES = 60;
  localparam int STEP_LIMIT = 17;

  logic                tb_clk = 1'b0;
  logic                tb_rst_n;
  logic [47:0]         tb_gray;
  logic                test_mode;
  logic                clk = 1'b0;
  logic                rst_n;
  logic [47:0]         time_count;
  logic [3:0][15:0]    time_now;

  tre_timebase dut (.*);

  // The clocks keep one phase relation, so every trial sees the same edges.
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #0.25;
    forever #(TB_PERIOD / 2) tb_clk = ~tb_clk;
  end

  int unsigned edge_count = 0;
  int          failures = 0;
  int          trials = 0;
  logic [3:0][15:0] reference;
  bit          watching = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  function automatic logic [47:0] gray(logic [47:0] value);
    return value ^ (value >> 1);
  endfunction

  string trial_name = "";

  // Compare every lane copy with the reference on each core edge
  always @(negedge clk)
    if (watching && time_now !== reference) begin
      failures++;
      $display("timebase: FAIL, %s: time_now moved from %h to %h at core edge %0d", trial_name, reference,
               time_now, edge_count);
      reference = time_now;
    end

  task automatic core_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Edge numbers are counted from the trigger. The first stage of the Gray
  // bit 16 synchronizer takes the new value at edge gray_edge, and the
  // flag's first stage at flag_edge unless a skew is forced.
  int gray_edge;
  int flag_edge;

  // Wait until a quarter period after edge start + number, since the edge
  // count itself changes in the edge's nonblocking region
  task automatic wait_edge_after(int unsigned start, int number);
    while (edge_count < start + number) begin
      @(posedge clk);
      #(CORE_PERIOD / 4);
    end
  endtask

  // Change tb_rst_n at a falling tb_clk edge and measure where the first
  // stages take the change, with no skew forced
  task automatic calibrate(logic level, output int gray_at, output int flag_at);
    int unsigned start;
    logic        gray_old;
    logic        flag_old;
    @(negedge tb_clk);
    start    = edge_count;
    gray_old = dut.g_sync[16].u_sync.stage1;
    flag_old = dut.u_reset_state_sync.stage1;
    tb_rst_n = level;
    gray_at  = -1;
    flag_at  = -1;
    for (int n = 1; n <= 40 && (gray_at < 0 || flag_at < 0); n++) begin
      wait_edge_after(start, n);
      if (gray_at < 0 && dut.g_sync[16].u_sync.stage1 !== gray_old)
        gray_at = n;
      if (flag_at < 0 && dut.u_reset_state_sync.stage1 !== flag_old)
        flag_at = n;
    end
  endtask

  // Hold the flag's first stage at a constant, since a forced expression
  // goes on being evaluated
  task automatic hold_flag(logic value);
    if (value)
      force dut.u_reset_state_sync.stage1 = 1'b1;
    else
      force dut.u_reset_state_sync.stage1 = 1'b0;
  endtask

  // Change tb_rst_n so that the flag's first stage takes it skew edges
  // after (positive) or before (negative) the Gray bits' first stage
  task automatic skewed_change(logic level, int skew);
    int unsigned start;
    logic        flag_new;
    logic        gray_old;
    flag_new = level ? 1'b0 : 1'b1;
    @(negedge tb_clk);
    start    = edge_count;
    gray_old = dut.g_sync[16].u_sync.stage1;
    if (skew > 0)
      hold_flag(~flag_new);
    tb_rst_n = level;

    // Force the new flag early, as if the first stage had sampled it then
    if (skew < 0) begin
      wait_edge_after(start, gray_edge + skew);
      hold_flag(flag_new);
    end
    wait_edge_after(start, gray_edge);
    if (dut.g_sync[16].u_sync.stage1 === gray_old) begin
      failures++;
      $display("timebase: FAIL, %s: the Gray bit did not reach its first stage at edge %0d as calibrated",
               trial_name, gray_edge);
    end

    // Release a late flag, which the first stage then samples at the next edge
    if (skew > 0)
      wait_edge_after(start, gray_edge + skew - 1);
    if (skew != 0)
      release dut.u_reset_state_sync.stage1;
    wait_edge_after(start, gray_edge + (skew > 0 ? skew : 0));
    if (dut.u_reset_state_sync.stage1 !== flag_new) begin
      failures++;
      $display("timebase: FAIL, %s: the flag's first stage is %b at edge %0d, expected %b", trial_name,
               dut.u_reset_state_sync.stage1, gray_edge + (skew > 0 ? skew : 0), flag_new);
    end
  endtask

  // One time-base reset over a count with bit 16 set: entry and exit skews
  // in core edges, time_now watched throughout
  task automatic reset_trial(int entry_skew, int exit_skew);
    trial_name = $sformatf("entry skew %0d, exit skew %0d", entry_skew, exit_skew);
    trials++;
    core_edges(10);
    reference = time_now;
    watching  = 1;
    skewed_change(1'b0, entry_skew);
    core_edges(HOLD_CYCLES);
    skewed_change(1'b1, exit_skew);
    core_edges(WATCH_CYCLES);
    watching = 0;
    $display("timebase: %s, time_now %h", trial_name, time_now);
  endtask

  initial begin
    int failures_before;
    test_mode = 1'b0;
    tb_gray   = gray(COUNT);
    tb_rst_n  = 1'b0;
    rst_n     = 1'b0;
    core_edges(8);
    tb_rst_n = 1'b1;
    core_edges(8);
    rst_n = 1'b1;
    core_edges(60);
    $display("timebase: count 0x%012h, time_now %h", COUNT, time_now);

    // Find the edges at which the first stages take a reset's entry and exit
    trial_name = "calibration";
    reference  = time_now;
    watching   = 1;
    calibrate(1'b0, gray_edge, flag_edge);
    $display("timebase: entry reaches the Gray bit's first stage at edge %0d, the flag's at %0d", gray_edge,
             flag_edge);
    if (gray_edge < 0 || flag_edge < 0) begin
      failures++;
      $display("timebase: FAIL, the reset's entry did not reach both first stages");
    end
    core_edges(HOLD_CYCLES);
    begin
      int exit_gray;
      int exit_flag;
      calibrate(1'b1, exit_gray, exit_flag);
      $display("timebase: exit reaches the Gray bit's first stage at edge %0d, the flag's at %0d", exit_gray,
               exit_flag);
      if (exit_gray != gray_edge || exit_flag != flag_edge) begin
        failures++;
        $display("timebase: FAIL, the exit takes other edges than the entry");
      end
    end
    core_edges(WATCH_CYCLES);
    watching = 0;
    if (failures > 0) begin
      $display("timebase: FAIL, %0d failures in %0d trials", failures, trials);
      $fatal(1, "timebase: calibration failed");
    end

    // Entry with the flag late, then exit with the flag late or early
    for (int skew = 0; skew <= 2; skew++)
      reset_trial(skew, 0);
    for (int skew = -2; skew <= 2; skew++)
      if (skew != 0)
        reset_trial(0, skew);

    // A real crossing of bit 16 must still step every copy once
    trial_name      = "bit 16 step";
    failures_before = failures;
    reference       = time_now;
    @(negedge tb_clk);
    tb_gray = gray(COUNT + 1);
    core_edges(STEP_LIMIT + 4);
    for (int lane = 0; lane < 4; lane++)
      if (time_now[lane] !== reference[lane] + 16'd1) begin
        failures++;
        $display("timebase: FAIL, %s: time_now[%0d] is %h, expected %h", trial_name, lane, time_now[lane],
                 reference[lane] + 16'd1);
      end
    trials++;
    if (failures == failures_before)
      $display("timebase: %s, time_now %h", trial_name, time_now);

    if (failures == 0)
      $display("timebase: PASS, %0d trials", trials);
    else begin
      $display("timebase: FAIL, %0d failures in %0d trials", failures, trials);
      $fatal(1, "timebase: failures");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("timebase: FAIL, the test did not finish");
    $fatal(1, "timebase: timeout");
  end
endmodule
