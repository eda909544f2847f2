// Cycle trace of port activity and link-bank accesses

`timescale 1ns/1ps

package tre_trace_pkg;
  longint cycle;
  string  lines[$];
endpackage

// one probe on every link bank of every lane
module tre_trace_bank (
  input logic        clk,
  input logic        test_mode,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata
);
  always @(posedge clk)
    if (ce && !test_mode)
      tre_trace_pkg::lines.push_back($sformatf("%0d bank %m %s %02h %016h", tre_trace_pkg::cycle,
                                               we ? "write" : "read", addr, we ? wdata : 64'h0));
endmodule

bind tre_sram_256x64 tre_trace_bank u_trace (
  .clk       (clk),
  .test_mode (test_mode),
  .ce        (ce),
  .we        (we),
  .addr      (addr),
  .wdata     (wdata)
);

module tre_trace_tb;
  import tre_tb_pkg::*;
  import tre_trace_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         tb_clk;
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
  logic [64:0]  scan_out;

  tre dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tb_clk        (tb_clk),
    .tb_rst_n      (tb_rst_n),
    .tb_gray       (tb_gray),
    .desc_in_valid (desc_in_valid),
    .desc_in_ready (desc_in_ready),
    .desc_in_data  (desc_in_data),
    .rel_out_valid (rel_out_valid),
    .rel_out_ready (rel_out_ready),
    .rel_out_data  (rel_out_data),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_ptr     (grant_ptr),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_ptr       (ret_ptr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (65'h0),
    .scan_out      (scan_out)
  );

  int         fd;
  string      path;
  longint     written;
  Rng         rng;
  bit [63:0]  seed_value;
  bit [127:0] queue[$];
  int         pool[$];
  int         returns[$];
  bit [47:0]  tb_value;
  bit [47:0]  tb_moves[$];
  longint     limit;

  initial begin
    clk = 1'b0;
    forever #0.5334 clk = ~clk;
  end

  initial begin
    tb_clk = 1'b0;
    #0.37;
    forever #3.2 tb_clk = ~tb_clk;
  end

  // stamp lines with the cycle of the rising edge before them
  always @(negedge clk) begin
    lines.sort();
    foreach (lines[i]) begin
      $fdisplay(fd, "%s", lines[i]);
      written++;
    end
    lines.delete();
    cycle = cycle + 1;
    if (cycle == limit) begin
      $display("trace: stopped at cycle %0d without finishing", cycle);
      $fclose(fd);
      $fatal(1, "trace: time limit");
    end
  end

  // ports
  always @(posedge clk) begin
    bit [31:0] noise;
    if (rst_n) begin
      if (desc_in_valid && desc_in_ready) begin
        lines.push_back($sformatf("%0d desc_in %032h", cycle, desc_in_data));
        void'(queue.pop_front());
      end
      if (rel_out_valid && rel_out_ready) begin
        lines.push_back($sformatf("%0d rel_out %032h", cycle, rel_out_data));
        if (rel_out_data[124:122] != 3'(REASON_CFG_REPLY) && !rel_out_data[121])
          returns.push_back(int'(rel_out_data[59:47]));
      end
      if (grant_valid != 2'b00 && grant_ready) begin
        lines.push_back($sformatf("%0d grant %b %07h", cycle, grant_valid, grant_ptr));
        if (grant_valid[0])
          pool.push_back(int'(grant_ptr[12:0]));
        if (grant_valid[1])
          pool.push_back(int'(grant_ptr[25:13]));
      end
      if (ret_valid != 2'b00 && ret_ready)
        lines.push_back($sformatf("%0d ret %b %07h", cycle, ret_valid, ret_ptr));
    end

    // drivers: hold what is offered until it is taken
    if (!(desc_in_valid && !desc_in_ready)) begin
      desc_in_valid <= queue.size() > 0 && rng.chance(90);
      desc_in_data  <= queue.size() > 0 ? queue[0] : '0;
    end
    if (!(ret_valid != 2'b00 && !ret_ready)) begin
      if (returns.size() >= 2 && rng.chance(80)) begin
        ret_valid <= 2'b11;
        ret_ptr   <= {13'(returns[1]), 13'(returns[0])};
        void'(returns.pop_front());
        void'(returns.pop_front());
      end else if (returns.size() == 1 && rng.chance(50)) begin
        ret_valid <= 2'b01;
        ret_ptr   <= {13'h0, 13'(returns[0])};
        void'(returns.pop_front());
      end else
        ret_valid <= 2'b00;
    end
    noise          = rng.next();
    rel_out_ready <= noise[3:0] != 0;
    grant_ready   <= pool.size() < 256 && noise[7:4] != 0;
  end

  always @(posedge tb_clk)
    if (tb_moves.size() > 0) begin
      tb_value = tb_moves.pop_front();
      tb_gray <= tb_value ^ (tb_value >> 1);
    end

  // one Gray bit forward, as far as an aligned block allows
  function automatic bit [47:0] next_move(bit [47:0] v);
    int zeros;
    zeros = 0;
    while (zeros < 17 && v[zeros] == 1'b0)
      zeros++;
    if (zeros == 0)
      return v + 1;
    return v + ((48'd1 << zeros) - 1);
  endfunction

  task automatic step_time(int steps);
    bit [47:0] v;
    v = tb_value;
    for (int s = 0; s < steps; s++) begin
      bit start;
      start = v[16];
      while (v[16] == start) begin
        v = next_move(v);
        tb_moves.push_back(v);
      end
    end
    wait (tb_moves.size() == 0);
  endtask

  task automatic take_cell(output int p);
    while (pool.size() == 0)
      @(negedge clk);
    p = pool.pop_front();
  endtask

  task automatic send_segment(int slot, bit [31:0] seq, int count);
    int p;
    take_cell(p);
    queue.push_back(make_desc(KIND_SEGMENT, 0, 0, slot, seq, count, rng.range(0, 512 - count), p,
                              int'(rng.next() % 256), '0));
  endtask

  task automatic drain(int idle);
    int quiet;
    quiet = 0;
    while (quiet < idle) begin
      @(negedge clk);
      if (queue.size() == 0 && !desc_in_valid && !rel_out_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  initial begin
    Stream streams[$];
    int    slots;

    path = "build/trace/trace.txt";
    void'($value$plusargs("trace_file=%s", path));
    limit = 200000;
    fd = $fopen(path, "w");
    if (fd == 0)
      $fatal(1, "trace: cannot open %s", path);
    written       = 0;
    cycle         = 0;
    seed_value    = 64'd7;
    rng           = new(seed_value);
    rst_n         = 1'b0;
    tb_rst_n      = 1'b0;
    tb_value      = 48'h0000_0002_0000;
    tb_gray       = tb_value ^ (tb_value >> 1);
    desc_in_valid = 1'b0;
    desc_in_data  = '0;
    rel_out_ready = 1'b0;
    grant_ready   = 1'b0;
    ret_valid     = 2'b00;
    ret_ptr       = '0;

    // reset both domains
    repeat (4) @(negedge clk);
    tb_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    $display("trace: reset released, waiting for initialization");
    while (!desc_in_ready)
      @(negedge clk);
    $display("trace: initialized at cycle %0d", cycle);

    // configuration
    queue.push_back(make_cfg(KIND_CFG_WRITE, 1, REG_TIMEOUT, 32'd2, '0));
    queue.push_back(make_cfg(KIND_CFG_WRITE, 2, REG_SCAN_INTERVAL, 32'd1, '0));
    queue.push_back(make_cfg(KIND_CFG_READ, 3, REG_ID, 32'd0, '0));
    queue.push_back(make_cfg(KIND_CFG_READ, 4, REG_FREE_COUNT, 32'd0, '0));

    // out-of-order streams on 64 slots, with duplicates and overlaps
    $display("trace: sending streams");
    for (int k = 0; k < 16; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        Stream s;
        int    slot;
        int    bytes;
        slot  = 4 * (k * 13 % 256) + lane;
        bytes = rng.range(2000, 6000);
        s     = new(rng, slot, bytes, 6, 15);
        queue.push_back(make_desc(KIND_OPEN, 0, 0, slot, s.seq0, 1, 0, 0, 0, '0));
        streams.push_back(s);
      end
    slots = streams.size();
    while (streams.size() > 0) begin
      int    i;
      Stream s;
      i = rng.range(0, streams.size() - 1);
      s = streams[i];
      if (s.done()) begin
        streams.delete(i);
        continue;
      end
      begin
        int start;
        int count;
        s.take(rng, start, count);
        send_segment(s.slot_id, s.seq0 + 32'(start), count);
      end
      while (queue.size() > 16)
        @(negedge clk);
      if (rng.chance(1)) begin
        $display("trace: time step at cycle %0d", cycle);
        step_time(1);
      end
    end

    // let the timeout scan flush what is left, then close every slot
    $display("trace: timeouts");
    drain(200);
    step_time(2);
    drain(600);
    for (int k = 0; k < 16; k++)
      for (int lane = 0; lane < LANES; lane++)
        queue.push_back(make_desc(KIND_CLOSE, 0, 0, 4 * (k * 13 % 256) + lane, 0, 1, 0, 0, 0, '0));
    queue.push_back(make_cfg(KIND_CFG_READ, 5, REG_LANE_BASE + LANE_ACCEPTED, 32'd0, '0));
    queue.push_back(make_cfg(KIND_CFG_READ, 6, REG_FREE_COUNT, 32'd0, '0));
    drain(300);

    $fclose(fd);
    $display("trace: %0d lines for %0d slots in %0d cycles written to %s", written, slots, cycle, path);
    $display("TRACE DONE");
    $finish;
  end

endmodule
