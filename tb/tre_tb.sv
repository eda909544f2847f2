// Engine testbench

`timescale 1ns/1ps

module tre_tb;
  import tre_tb_pkg::*;

  // ports of the engine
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
  logic         test_mode;
  logic         scan_en;
  logic [64:0]  scan_in;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Run options

  string   test_name;
  int      seed;
  real     period_ns;
  longint  watchdog_cycles;
  bit      verbose;
  TreModel model;
  Rng      rng;
  bit [63:0] seed_value;

  // ready and valid policies
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_POOL   = 3;

  int rel_policy;
  int grant_policy;
  int ret_policy;
  bit ret_pairs;
  int policy_percent;
  int pool_limit;

  // ---------------------------------------------------------------------
  // Clocks

  // A run may clock the time base from the core clock for a while, rising
  // at its falling edge, so that the count can change once a core cycle.
  // Both clocks then change in the same step, which keeps the run short.
  bit tb_clk_follows;

  initial begin
    test_name  = "workload";
    miss_limit = 40;
    seed       = 1;
    period_ns  = 1.0667;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("miss_limit=%d", miss_limit));
    verbose = $test$plusargs("verbose");
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (tb_clk_follows)
        tb_clk = ~clk;
    end
  end

  initial begin
    tb_clk = 1'b0;
    #0.37;
    forever #3.2 if (!tb_clk_follows) tb_clk = ~tb_clk;
  end

  // ---------------------------------------------------------------------
  // Bench state

  typedef struct {
    bit [127:0] data;
    int         gap;
    int         mode;
    bit         measure;
    int         hold;
  } item_t;

  typedef struct {
    int  ptr;
    bit  stale;
  } ret_item_t;

  typedef struct {
    int     tag;
    int     addr;
    longint accepted;
    int     mode;
  } read_t;

  // read check modes
  localparam int READ_EXACT = 1;
  localparam int READ_LOOSE = 2;

  longint     cycle;
  bit         checking;
  bit         in_reset;
  bit         rst_sampled;
  longint     reset_fall;
  longint     reset_rise;
  bit         init_seen_desc;
  bit         init_seen_ret;
  bit         init_seen_grant;

  item_t      desc_queue[$];
  item_t      pending_item;
  bit         pending;
  int         pending_wait;
  item_t      offered;
  int         hold_left;

  int         pool[$];
  ret_item_t  ret_queue[$];
  ret_item_t  ret_offer[2];
  int         void_pointers[$];

  read_t      reads[$];
  int         next_tag;
  longint     last_read_value[int];
  bit [15:0]  time_hi_allowed[$];

  bit         prev_rel_stall;
  bit [127:0] prev_rel_data;
  bit         prev_grant_stall;
  bit [1:0]   prev_grant_valid;
  bit [25:0]  prev_grant_ptr;

  longint     grant_index;
  longint     last_activity;
  longint     accepted_total;
  longint     released_total;
  longint     granted_total;
  longint     returned_total;

  // measurement hooks
  longint     lane_measured[LANES];
  longint     last_segment_accept;
  bit [127:0] last_segment;
  longint     latency_max;
  longint     latency_count;
  bit         latency_on;
  longint     grant_full_cycles;
  longint     grant_ready_cycles;
  longint     rel_cycles;

  // time base
  bit [47:0]  tb_value;
  bit [47:0]  tb_moves[$];
  bit         tb_free_run;
  bit         tb_hold;

  // bytes released for one watched slot, from ledger_base on
  int         ledger_slot;
  bit [31:0]  ledger_base;
  byte        ledger_count[4096];

  // ECC injection: returned pointers and the word that took the flips
  longint     ret_word_count;
  int         ecc_armed;
  longint     ecc_taken_cycle;
  longint     ecc_armed_cycle;

  initial begin
    model            = new();
    seed_value       = 64'(seed);
    rng              = new(seed_value);
    miss_count       = 0;
    now_cycle        = 0;
    cycle            = 0;
    checking         = 0;
    in_reset         = 1;
    rst_sampled      = 0;
    reset_fall       = 0;
    reset_rise       = 0;
    init_seen_desc   = 0;
    init_seen_ret    = 0;
    init_seen_grant  = 0;
    pending          = 0;
    pending_wait     = 0;
    hold_left        = 0;
    offered          = '{data: '0, gap: 0, mode: 0, measure: 0, hold: 0};
    next_tag         = 1;
    prev_rel_stall   = 0;
    prev_grant_stall = 0;
    grant_index      = 0;
    last_activity    = 0;
    accepted_total   = 0;
    released_total   = 0;
    granted_total    = 0;
    returned_total   = 0;
    latency_max      = 0;
    latency_count    = 0;
    latency_on       = 0;
    grant_full_cycles  = 0;
    grant_ready_cycles = 0;
    rel_cycles       = 0;
    last_segment_accept = 0;
    last_segment     = '0;
    tb_free_run      = 0;
    tb_hold          = 1;
    ret_word_count   = 0;
    ecc_armed        = 0;
    ecc_taken_cycle  = 0;
    ecc_armed_cycle  = 0;
    ledger_slot      = -1;
    ledger_base      = 0;
    rel_policy       = READY_HIGH;
    grant_policy     = READY_POOL;
    ret_policy       = READY_HIGH;
    ret_pairs        = 0;
    policy_percent   = 70;
    pool_limit       = 512;
    watchdog_cycles  = 200000;
    ret_offer[0].ptr   = 0;
    ret_offer[0].stale = 0;
    ret_offer[1]       = ret_offer[0];
    foreach (lane_measured[l])
      lane_measured[l] = 0;

    // port levels before the first clock edge
    rst_n         = 1'b0;
    tb_rst_n      = 1'b0;
    tb_value      = 48'h0123_4560_0100;
    tb_gray       = gray(tb_value);
    desc_in_valid = 1'b0;
    desc_in_data  = '0;
    rel_out_ready = 1'b0;
    grant_ready   = 1'b0;
    ret_valid     = 2'b00;
    ret_ptr       = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  function automatic bit [47:0] gray(bit [47:0] v);
    return v ^ (v >> 1);
  endfunction

  // ---------------------------------------------------------------------
  // Core-clock monitor and drivers. Everything is sampled at the rising
  // edge and driven with nonblocking assignments, so the engine sees the
  // new values at the next edge.

  always @(posedge clk) begin : monitor
    cycle     = cycle + 1;
    now_cycle = cycle;

    watch_reset();
    if (!in_reset) begin
      watch_desc();
      watch_release();
      watch_grant();
      watch_return();
    end
    drive_desc();
    drive_release_ready();
    drive_grant_ready();
    drive_return();

    if (checking && !in_reset && cycle % 16 == 0)
      model.check_deadlines(cycle);
    if (checking && !in_reset && cycle % 128 == 0)
      model.retire(cycle, 0);

    if (cycle >= watchdog_cycles) begin
      miss($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // reset windows and the ports that must stay low in them
  task automatic watch_reset();
    if (rst_sampled && !rst_n) begin
      reset_fall = cycle;
      in_reset   = 1;
      upstream_reset();
    end
    if (!rst_sampled && rst_n)
      reset_rise = cycle;
    rst_sampled = rst_n;

    if (!rst_n && cycle >= reset_fall + 6 && cycle > 6)
      expect_ports_low("while rst_n is low");
    if (rst_n && in_reset && cycle <= reset_rise + 4 && cycle > 6)
      expect_ports_low("in the first cycles after reset");
    if (rst_n && in_reset && cycle == reset_rise + 4) begin
      in_reset        = 0;
      checking        = 1;
      grant_index     = 0;
      init_seen_desc  = 0;
      init_seen_ret   = 0;
      init_seen_grant = 0;
      prev_rel_stall  = 0;
      prev_grant_stall = 0;
      model.reset(cycle);
      ret_word_count  = 0;
      time_hi_allowed = '{16'h0};
    end

    // initialization takes about 260 cycles
    if (rst_n && !in_reset) begin
      if (desc_in_ready)
        init_seen_desc = 1;
      if (ret_ready)
        init_seen_ret = 1;
      if (grant_valid != 0)
        init_seen_grant = 1;
      if (cycle == reset_rise + 400) begin
        if (!init_seen_desc)
          miss("desc_in_ready did not rise within 400 cycles of reset");
        if (!init_seen_ret)
          miss("ret_ready did not rise within 400 cycles of reset");
        if (!init_seen_grant)
          miss("grant_valid did not rise within 400 cycles of reset");
      end
    end
  endtask

  task automatic expect_ports_low(string when);
    if (desc_in_ready !== 1'b0 || rel_out_valid !== 1'b0 || grant_valid !== 2'b00 || ret_ready !== 1'b0)
      miss($sformatf("%s: desc_in_ready %b rel_out_valid %b grant_valid %b ret_ready %b, all must be low",
                     when, desc_in_ready, rel_out_valid, grant_valid, ret_ready));
  endtask

  // the writer and the buffer neighbor are reset with the core
  task automatic upstream_reset();
    void_pointers.delete();
    for (int p = 0; p < POINTERS; p++)
      if (model.ptr_state[p] != PTR_FREE)
        void_pointers.push_back(p);
    pool.delete();
    ret_queue.delete();
    desc_queue.delete();
    reads.delete();
    pending = 0;
    desc_in_valid <= 1'b0;
    ret_valid     <= 2'b00;
  endtask

  // --- descriptor input ---------------------------------------------------

  task automatic watch_desc();
    if (!(desc_in_valid && desc_in_ready))
      return;
    accepted_total++;
    last_activity = cycle;
    if (verbose)
      $display("%0d accept %s", cycle, desc_text(offered.data));
    model.accept(offered.data, cycle);
    if (d_kind(offered.data) == KIND_CFG_READ) begin
      read_t r;
      r.tag      = d_slot(offered.data);
      r.addr     = d_addr(offered.data);
      r.accepted = cycle;
      r.mode     = offered.mode;
      reads.push_back(r);
    end
    if (d_kind(offered.data) == KIND_CFG_WRITE && d_addr(offered.data) == REG_ECC_INJECT &&
        (offered.data[7] || offered.data[15])) begin
      ecc_armed       = 1;
      ecc_armed_cycle = cycle;
      ecc_taken_cycle = 0;
    end
    if (offered.measure)
      lane_measured[d_slot(offered.data) % LANES]++;
    if (d_kind(offered.data) == KIND_SEGMENT) begin
      last_segment_accept = cycle;
      last_segment        = offered.data;
    end
  endtask

  task automatic drive_desc();
    bit accepted;
    accepted = desc_in_valid && desc_in_ready;
    if (desc_in_valid && !accepted)
      return;
    if (accepted && offered.hold > 0)
      hold_left = offered.hold;
    if (hold_left > 0) begin
      hold_left--;
      desc_in_valid <= 1'b0;
      return;
    end
    if (!pending && desc_queue.size() > 0) begin
      pending_item = desc_queue.pop_front();
      pending      = 1;
      pending_wait = pending_item.gap;
    end
    if (pending && pending_wait == 0) begin
      offered        = pending_item;
      pending        = 0;
      desc_in_valid <= 1'b1;
      desc_in_data  <= pending_item.data;
    end else begin
      if (pending)
        pending_wait--;
      desc_in_valid <= 1'b0;
      desc_in_data  <= {rng.next(), rng.next(), rng.next(), rng.next()};
    end
  endtask

  // --- release output -----------------------------------------------------

  task automatic watch_release();
    bit [127:0] r;
    if (prev_rel_stall && checking) begin
      if (rel_out_valid !== 1'b1)
        miss("rel_out_valid fell while rel_out_ready was low");
      else if (rel_out_data !== prev_rel_data)
        miss($sformatf("rel_out_data changed while stalled: %s became %s", desc_text(prev_rel_data), desc_text(rel_out_data)));
    end
    prev_rel_stall = rel_out_valid && !rel_out_ready;
    prev_rel_data  = rel_out_data;
    if (!(rel_out_valid && rel_out_ready))
      return;

    r = rel_out_data;
    if (verbose)
      $display("%0d release %s", cycle, desc_text(r));
    released_total++;
    rel_cycles++;
    last_activity = cycle;
    if (d_reason(r) == REASON_CFG_REPLY) begin
      check_reply(r);
      return;
    end
    // count to the edge that set rel_out_valid, one before this transfer
    if (latency_on && d_slot(r) == d_slot(last_segment) && d_seq(r) == d_seq(last_segment)) begin
      longint latency;
      latency = cycle - 1 - last_segment_accept;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != 8)
        miss($sformatf("rel_out_valid set %0d edges after acceptance for %s, the interface gives 8", latency, desc_text(r)));
    end

    model.observe(r, cycle);
    bound_release(r);
    if (d_slot(r) == ledger_slot)
      for (int i = 0; i < d_count(r); i++) begin
        bit [31:0] at;
        at = d_seq(r) + 32'(i) - ledger_base;
        if (at < 4096 && ledger_count[at] < 100)
          ledger_count[at]++;
      end
    if (!d_keep(r))
      ret_queue.push_back('{ptr: d_cell(r), stale: 0});
  endtask

  task automatic drive_release_ready();
    case (rel_policy)
      READY_HIGH:   rel_out_ready <= 1'b1;
      READY_LOW:    rel_out_ready <= 1'b0;
      default:      rel_out_ready <= rng.chance(policy_percent);
    endcase
  endtask

  // --- configuration replies ----------------------------------------------

  task automatic check_reply(bit [127:0] r);
    read_t     rd;
    bit [31:0] value;
    bit [127:0] shape;
    if (reads.size() == 0) begin
      miss($sformatf("configuration reply with no read outstanding: %s", desc_text(r)));
      return;
    end
    rd    = reads.pop_front();
    value = d_data(r);
    shape = make_cfg(KIND_CFG_READ, rd.tag, rd.addr, value, '0);
    shape[124:122] = 3'(REASON_CFG_REPLY);
    if (r !== shape) begin
      miss($sformatf("reply to the read of 0x%02h (tag %0d) has the wrong layout: %032h, expected %032h",
                     rd.addr, rd.tag, r, shape));
      return;
    end
    check_value(rd, value);
  endtask

  task automatic check_value(read_t rd, bit [31:0] value);
    word_q_t   allowed;
    bit        ok;
    string     what;
    int        addr;
    addr = rd.addr;
    what = "";
    ok   = 0;

    if (addr == REG_ID) begin
      allowed.push_back(ENGINE_ID);
    end else if (ConfigModel::writable(addr)) begin
      allowed = model.cfg.possible(addr, rd.accepted);
      if (addr == REG_ECC_INJECT && ecc_armed) begin
        word_q_t cleared;
        foreach (allowed[i])
          cleared.push_back(allowed[i] & ~32'h8080);
        if (ecc_taken_cycle != 0 && rd.accepted > ecc_taken_cycle + 64)
          allowed = cleared;
        else
          foreach (cleared[i])
            allowed.push_back(cleared[i]);
      end
    end else if (addr == REG_TIME_LO) begin
      check_time_lo(rd, value);
      return;
    end else if (addr == REG_TIME_HI) begin
      foreach (time_hi_allowed[i])
        allowed.push_back({16'h0, time_hi_allowed[i]});
    end else if (addr == REG_FREE_COUNT) begin
      if (rd.mode == READ_EXACT) begin
        int dropping;
        dropping = 0;
        for (int l = 0; l < LANES; l++)
          dropping += model.walks_dropping(l, rd.accepted);
        for (int n = 0; n <= dropping; n++)
          allowed.push_back(32'(model.pointers_in(PTR_FREE) - n));
      end else begin
        ok   = value <= POINTERS;
        what = "at most 8192";
      end
    end else if (addr == REG_ECC_CORRECTED || addr == REG_ECC_UNCORRECTABLE || addr == REG_STALE_RETURNS) begin
      longint expected;
      expected = addr == REG_ECC_CORRECTED ? model.ecc_corrected :
                 addr == REG_ECC_UNCORRECTABLE ? model.ecc_uncorrectable : model.stale_returns;
      if (rd.mode == READ_EXACT)
        allowed.push_back(32'(expected));
      else begin
        ok   = longint'(value) <= expected && (!last_read_value.exists(addr) || longint'(value) >= last_read_value[addr]);
        what = $sformatf("between the last value read and %0d", expected);
      end
    end else if (addr >= REG_LANE_BASE && addr < REG_LANE_BASE + 8 * LANES && (addr % 8) <= LANE_TIMEOUTS) begin
      longint low;
      longint high;
      model.lane_counter((addr - REG_LANE_BASE) / 8, addr % 8, low, high);
      if (addr % 8 == LANE_DUPLICATES)
        low -= model.walks_dropping((addr - REG_LANE_BASE) / 8, rd.accepted);
      if (rd.mode == READ_EXACT) begin
        ok   = longint'(value) >= low && longint'(value) <= high;
        what = low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
      end else begin
        ok   = longint'(value) <= high && (!last_read_value.exists(addr) || longint'(value) >= last_read_value[addr]);
        what = $sformatf("between the last value read and %0d", high);
      end
    end else begin
      allowed.push_back(32'h0);
    end

    foreach (allowed[i])
      if (value == allowed[i])
        ok = 1;
    if (allowed.size() > 0)
      what = $sformatf("0x%08h", allowed[0]);
    if (allowed.size() > 1)
      what = {what, $sformatf(" (or %0d other values)", allowed.size() - 1)};
    if (!ok)
      miss($sformatf("register 0x%02h read 0x%08h (%0d), expected %s", addr, value, value, what));
    last_read_value[addr] = longint'(value);
  endtask

  // TIME_LO holds a value that the time base had no longer ago than the
  // stated path delay before the read, and no later than the reply
  task automatic check_time_lo(read_t rd, bit [31:0] value);
    int first;
    int last;
    bit ok;
    first = model.time_base.index_at(rd.accepted - TIME_LAG);
    last  = model.time_base.index_at(cycle);
    if (first < 0)
      first = 0;
    ok = 0;
    time_hi_allowed.delete();
    for (int i = first; i <= last; i++)
      if (model.time_base.change_values[i][31:0] == value) begin
        ok = 1;
        time_hi_allowed.push_back(model.time_base.change_values[i][47:32]);
      end
    if (rd.mode == READ_LOOSE)
      ok = 1;
    if (!ok)
      miss($sformatf("TIME_LO read 0x%08h, the time base was 0x%012h to 0x%012h", value,
                     model.time_base.change_values[first], model.time_base.change_values[last]));
    if (time_hi_allowed.size() == 0)
      for (int i = first; i <= last; i++)
        time_hi_allowed.push_back(model.time_base.change_values[i][47:32]);
  endtask

  // --- grants -------------------------------------------------------------

  task automatic watch_grant();
    if (prev_grant_stall && checking) begin
      if (grant_valid !== prev_grant_valid ||
          (grant_valid[0] && grant_ptr[12:0] !== prev_grant_ptr[12:0]) ||
          (grant_valid[1] && grant_ptr[25:13] !== prev_grant_ptr[25:13]))
        miss($sformatf("grant changed while stalled: valid %b ptr %0d %0d became valid %b ptr %0d %0d",
                       prev_grant_valid, prev_grant_ptr[12:0], prev_grant_ptr[25:13],
                       grant_valid, grant_ptr[12:0], grant_ptr[25:13]));
    end
    prev_grant_stall = grant_valid != 2'b00 && !grant_ready;
    prev_grant_valid = grant_valid;
    prev_grant_ptr   = grant_ptr;

    if (grant_valid == 2'b10)
      miss("grant_valid is 2'b10; a single pointer is granted as 2'b01");
    if (grant_ready)
      grant_ready_cycles++;
    if (grant_ready && grant_valid == 2'b11)
      grant_full_cycles++;
    if (!(grant_valid != 2'b00 && grant_ready))
      return;
    if (grant_valid[0])
      take_grant(int'(grant_ptr[12:0]));
    if (grant_valid[1])
      take_grant(int'(grant_ptr[25:13]));
  endtask

  task automatic take_grant(int p);
    if (grant_index < POINTERS && p != int'(grant_index))
      miss($sformatf("grant %0d after reset is pointer %0d; the manager grants 0, 1, 2 and so on", grant_index, p));
    grant_index++;
    granted_total++;
    model.granted(p);
    pool.push_back(p);
  endtask

  task automatic drive_grant_ready();
    case (grant_policy)
      READY_HIGH:   grant_ready <= 1'b1;
      READY_LOW:    grant_ready <= 1'b0;
      READY_POOL:   grant_ready <= pool.size() < pool_limit;
      default:      grant_ready <= rng.chance(policy_percent);
    endcase
  endtask

  // --- returns ------------------------------------------------------------

  task automatic watch_return();
    if (!(ret_valid != 2'b00 && ret_ready))
      return;
    last_activity = cycle;
    for (int k = 0; k < 2; k++)
      if (ret_valid[k]) begin
        returned_total++;
        if (ret_offer[k].stale)
          model.stale_returns++;
        else begin
          if (model.ptr_state[ret_offer[k].ptr] != PTR_CONSUMER && model.ptr_state[ret_offer[k].ptr] != PTR_POOL)
            miss($sformatf("bench: pointer %0d returned in state %0d", ret_offer[k].ptr, model.ptr_state[ret_offer[k].ptr]));
          model.returned(ret_offer[k].ptr);
          ret_word_count++;
          if (ecc_armed && ret_word_count % 8 == 0 && ecc_taken_cycle == 0 && cycle > ecc_armed_cycle)
            ecc_taken_cycle = cycle;
        end
      end
  endtask

  task automatic drive_return();
    bit [1:0]  pattern;
    bit [25:0] ptrs;
    bit [31:0] noise;
    if (ret_valid != 2'b00 && !ret_ready)
      return;
    pattern = 2'b00;
    if (rst_n && ret_queue.size() > 0 && (ret_policy == READY_HIGH || rng.chance(policy_percent))) begin
      if (ret_queue.size() >= 2 && ret_pairs)
        pattern = 2'b11;
      else if (ret_queue.size() >= 2) begin
        case (rng.range(0, 5))
          0:       pattern = 2'b01;
          1:       pattern = 2'b10;
          default: pattern = 2'b11;
        endcase
      end else
        pattern = rng.chance(50) ? 2'b01 : 2'b10;
    end
    noise = rng.next();
    ptrs  = noise[25:0];
    if (pattern[0]) begin
      ret_offer[0] = ret_queue.pop_front();
      ptrs[12:0]   = 13'(ret_offer[0].ptr);
    end
    if (pattern[1]) begin
      ret_offer[1] = ret_queue.pop_front();
      ptrs[25:13]  = 13'(ret_offer[1].ptr);
    end
    if (ret_policy == READY_LOW)
      pattern = 2'b00;
    ret_valid <= pattern;
    ret_ptr   <= ptrs;
  endtask

  // ---------------------------------------------------------------------
  // Time base driver: one Gray bit per edge at most

  always @(posedge tb_clk) begin : time_driver
    bit [47:0] next;
    bit        moved;
    moved = 0;
    next  = tb_value;
    if (tb_moves.size() > 0) begin
      next  = tb_moves.pop_front();
      moved = 1;
    end else if (tb_free_run) begin
      next  = tb_value + 1;
      moved = 1;
    end
    if (moved) begin
      if ($countones(gray(next) ^ gray(tb_value)) != 1)
        miss($sformatf("bench: time base move 0x%012h to 0x%012h changes more than one Gray bit", tb_value, next));
      model.time_base.record(cycle, next, next[16] != tb_value[16] && !tb_hold);
      if (verbose && next[16] != tb_value[16])
        $display("%0d time step to 0x%012h%s", cycle, next, tb_hold ? " (held by the time-base reset)" : "");
      tb_value = next;
      tb_gray <= gray(next);
    end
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

  // advance time_now by whole coarse steps
  task automatic step_time(int steps);
    bit [47:0] v;
    v = tb_value;
    foreach (tb_moves[i])
      v = tb_moves[i];
    for (int s = 0; s < steps; s++) begin
      bit start;
      start = v[16];
      while (v[16] == start) begin
        v = next_move(v);
        tb_moves.push_back(v);
      end
    end
    wait (tb_moves.size() == 0);
    cycles(2 * int'(TIME_LAG));
  endtask

  // ---------------------------------------------------------------------
  // Stimulus helpers for the test programs, which run on the falling edge

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic push(bit [127:0] d, int gap = 0, int mode = 0, bit measure = 0, int hold = 0);
    item_t it;
    it.data    = d;
    it.gap     = gap;
    it.mode    = mode;
    it.measure = measure;
    it.hold    = hold;
    desc_queue.push_back(it);
  endtask

  task automatic take_cell(output int p);
    while (pool.size() == 0)
      @(negedge clk);
    p = pool.pop_front();
  endtask

  task automatic open_slot(int slot, bit [31:0] seq, int gap = 0);
    push(make_desc(KIND_OPEN, 0, 0, slot, seq, rng.range(1, 512), rng.range(0, 511), int'(rng.next() % 8192),
                   int'(rng.next() % 256), 39'(rng.next())), gap);
  endtask

  task automatic close_slot(int slot, int gap = 0);
    push(make_desc(KIND_CLOSE, 0, 0, slot, rng.next(), rng.range(1, 512), rng.range(0, 511), int'(rng.next() % 8192),
                   int'(rng.next() % 256), 39'(rng.next())), gap);
  endtask

  // bits 38:0 are random: parts released at once carry them, parts from a list drop them
  task automatic segment(int slot, bit [31:0] seq, int count, int gap = 0, int kind = KIND_SEGMENT,
                         bit measure = 0);
    int p;
    int offset;
    take_cell(p);
    offset = rng.range(0, 512 - count);
    push(make_desc(kind, 0, 0, slot, seq, count, offset, p, int'(rng.next() % 256),
                   39'({rng.next(), rng.next()})), gap, 0, measure);
  endtask

  // descriptors that the write governs must not follow within four cycles
  task automatic cfg_write(int addr, bit [31:0] value, int gap = 0, int hold = 0);
    push(make_cfg(KIND_CFG_WRITE, int'(rng.next() % 1024), addr, value,
                  {rng.next(), rng.next(), rng.next(), rng.next()}), gap, 0, 0, hold);
  endtask

  task automatic cfg_read(int addr, int mode, int gap = 0);
    int tag;
    tag      = next_tag;
    next_tag = (next_tag + 1) % 1024;
    push(make_cfg(KIND_CFG_READ, tag, addr, rng.next(), {rng.next(), rng.next(), rng.next(), rng.next()}), gap, mode);
  endtask

  task automatic wait_sent();
    while (desc_queue.size() > 0 || pending || hold_left > 0 || (desc_in_valid && !in_reset))
      @(negedge clk);
  endtask

  // wait until every predicted release, reply and return has been seen
  task automatic wait_quiet(int idle = 64, int limit = 6000);
    longint start;
    wait_sent();
    start = cycle;
    while (cycle - start < limit &&
           (model.outstanding() > 0 || reads.size() > 0 || ret_queue.size() > 0 || ret_valid != 2'b00 ||
            cycle - last_activity < idle))
      @(negedge clk);
    if (cycle - start >= limit) begin
      miss($sformatf("no quiet after %0d cycles: %0d releases, %0d replies and %0d returns outstanding",
                     limit, model.outstanding(), reads.size(), ret_queue.size()));
      model.abandon_missing();
      reads.delete();
    end
  endtask

  task automatic wait_ready(int limit = 1000);
    int n;
    n = 0;
    while (!(desc_in_ready && !in_reset) && n < limit) begin
      @(negedge clk);
      n++;
    end
  endtask

  task automatic start_engine();
    model.time_base.record(cycle, tb_value, 0);
    cycles(4);
    tb_rst_n = 1'b1;
    tb_hold  = 0;
    cycles(8);
    rst_n = 1'b1;
    cycles(6);
    wait_ready();
    cycles(4);
  endtask

  task automatic time_base_reset(int tb_cycles, int step_moves);
    @(negedge tb_clk);
    tb_hold  = 1;
    tb_rst_n = 1'b0;
    repeat (tb_cycles / 2)
      @(negedge tb_clk);
    step_time_raw(step_moves);
    repeat (tb_cycles / 2)
      @(negedge tb_clk);
    tb_rst_n = 1'b1;
  endtask

  // moves queued while tb_hold is set count no step
  task automatic step_time_raw(int steps);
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

  // count the bytes released for one slot from now on
  task automatic ledger_start(int slot, bit [31:0] base);
    ledger_slot = slot;
    ledger_base = base;
    foreach (ledger_count[i])
      ledger_count[i] = 0;
  endtask

  // every byte from first up to last, the last excluded, released exactly times
  task automatic ledger_expect(int first, int last, int times, string what);
    int wrong;
    wrong = 0;
    for (int i = first; i < last; i++)
      if (ledger_count[i] != times) begin
        wrong++;
        if (wrong <= 4)
          miss($sformatf("%s: byte %0d of slot %0d released %0d times, expected %0d",
                         what, i, ledger_slot, ledger_count[i], times));
      end
  endtask

  // read every register and compare with the model
  task automatic check_registers(int mode);
    int saved;
    saved        = grant_policy;
    grant_policy = READY_LOW;
    cycles(4);
    wait_quiet(64);
    model.retire(cycle, 1);
    for (int a = 0; a <= REG_STALE_RETURNS; a++)
      cfg_read(a, mode);
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k <= LANE_TIMEOUTS; k++)
        cfg_read(REG_LANE_BASE + 8 * l + k, mode);
    wait_quiet(16);
    grant_policy = saved;
  endtask

  // ---------------------------------------------------------------------
  // End of run

  task automatic finish_run();
    model.final_check();
    if (cycle < watchdog_cycles)
      model.account_pointers();
    $display("summary: %0d descriptors accepted, %0d released, %0d pointers granted, %0d returned",
             accepted_total, released_total, granted_total, returned_total);
    $display("summary: releases by reason IN_ORDER %0d TIMEOUT %0d CLOSE %0d CLOSED_SLOT %0d NO_ENTRY %0d SLOT_LIMIT %0d CFG_REPLY %0d LATE %0d",
             model.reason_tally[0], model.reason_tally[1], model.reason_tally[2], model.reason_tally[3],
             model.reason_tally[4], model.reason_tally[5], model.reason_tally[6], model.reason_tally[7]);
    if (miss_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses in run %s", miss_count, test_name);
    $finish;
  endtask

  `include "tre_tb_tests.svh"

endmodule
