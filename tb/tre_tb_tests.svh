// Engine testbench programs

  bit         traffic_stop;
  bit         producing;
  bit [31:0]  next_seq[SLOTS];

  initial begin : test_program
    traffic_stop = 0;
    producing    = 0;
    foreach (next_seq[i])
      next_seq[i] = 0;
    #1;
    case (test_name)
      "workload":          run_workload();
      "full_rate":         run_full_rate();
      "overlap":           run_overlap();
      "config":            run_config();
      "ecc":               run_ecc();
      "core_reset":        run_core_reset();
      "tb_reset":          run_tb_reset();
      "timeout_race":      run_timeout_race();
      "timeout_all_lanes": run_timeout_all_lanes();
      "entry_exhaustion":  run_entry_exhaustion();
      "long_walk":         run_long_walk();
      "models":            run_models();
      default:       miss($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Shared traffic

  // slot number k of a lane
  function automatic int slot_of(int lane, int k);
    return 4 * k + lane;
  endfunction

  // in-order segments over many slots, one slot after another, so that
  // every lane sees one descriptor in four
  task automatic produce_in_order(int first_k, int per_lane, int lanes_mask);
    int order;
    order = 0;
    while (producing) begin
      while (desc_queue.size() < 48 && producing) begin
        int lane;
        int k;
        int slot;
        int count;
        lane  = order % LANES;
        k     = first_k + (order / LANES) % per_lane;
        order++;
        if (!lanes_mask[lane])
          continue;
        slot  = slot_of(lane, k);
        count = rng.range(1, 512);
        segment(slot, next_seq[slot], count, 0, KIND_SEGMENT, 1);
        next_seq[slot] += 32'(count);
      end
      @(negedge clk);
    end
  endtask

  task automatic open_in_order(int first_k, int per_lane, int lanes_mask);
    for (int k = first_k; k < first_k + per_lane; k++)
      for (int lane = 0; lane < LANES; lane++)
        if (lanes_mask[lane]) begin
          next_seq[slot_of(lane, k)] = rng.next();
          open_slot(slot_of(lane, k), next_seq[slot_of(lane, k)]);
        end
  endtask

  task automatic close_range(int first_k, int per_lane, int lanes_mask);
    for (int k = first_k; k < first_k + per_lane; k++)
      for (int lane = 0; lane < LANES; lane++)
        if (lanes_mask[lane])
          close_slot(slot_of(lane, k));
  endtask

  // out-of-order streams with duplicates and overlaps, checked by the model
  task automatic random_traffic(int lanes_mask, int first_k, int per_lane, int rounds, int extras, int gap_max);
    Stream active[$];
    for (int round = 0; round < rounds && !traffic_stop; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lanes_mask[lane])
          for (int k = first_k; k < first_k + per_lane; k++) begin
            Stream s;
            int    slot;
            int    bytes;
            // pass plain variables: the simulator drops a function result given to new()
            slot  = slot_of(lane, k);
            bytes = rng.range(800, 9000);
            s     = new(rng, slot, bytes, 6, extras);
            open_slot(s.slot_id, s.seq0, rng.range(0, gap_max));
            active.push_back(s);
          end
      while (active.size() > 0) begin
        int    i;
        Stream s;
        i = rng.range(0, active.size() - 1);
        s = active[i];
        if (s.done() || traffic_stop) begin
          // finish the stream: mostly a close, now and then a second open
          if (rng.chance(8) && !traffic_stop)
            open_slot(s.slot_id, rng.next(), rng.range(0, gap_max));
          close_slot(s.slot_id, rng.range(0, gap_max));
          if (rng.chance(20) && !traffic_stop)
            segment(s.slot_id, rng.next(), rng.range(1, 512), rng.range(0, gap_max), KIND_SEGMENT, 0);
          active.delete(i);
          continue;
        end
        begin
          int start;
          int count;
          s.take(rng, start, count);
          segment(s.slot_id, s.seq0 + 32'(start), count, rng.range(0, gap_max));
        end
        if (rng.chance(2))
          segment(s.slot_id, rng.next(), rng.range(1, 512), rng.range(0, gap_max), rng.range(5, 7), 0);
        while (desc_queue.size() > 24)
          @(negedge clk);
      end
    end
  endtask

  // hand every pointer back and see each of the 8,192 granted once more
  task automatic sweep_pointers(int lost);
    int saved;
    longint start;
    saved        = grant_policy;
    grant_policy = READY_LOW;
    cycles(4);
    wait_quiet(64);
    while (pool.size() > 0)
      ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
    wait_quiet(64);
    cfg_read(REG_FREE_COUNT, READ_EXACT);
    wait_quiet(16);
    if (model.pointers_in(PTR_FREE) != POINTERS - lost)
      miss($sformatf("bench holds %0d pointers free after the sweep, expected %0d", model.pointers_in(PTR_FREE), POINTERS - lost));
    note("granting every pointer once more");
    grant_policy = READY_HIGH;
    start        = cycle;
    while (pool.size() < POINTERS - lost && cycle - start < 6000)
      @(negedge clk);
    cycles(64);
    if (pool.size() != POINTERS - lost)
      miss($sformatf("the sweep granted %0d pointers, expected %0d", pool.size(), POINTERS - lost));
    if (model.pointers_in(PTR_FREE) != 0)
      miss($sformatf("%0d pointers were never granted again", model.pointers_in(PTR_FREE)));
    grant_policy = saved;
  endtask

  task automatic print_race_outcomes(int first_k, int per_lane, string what);
    int fill_first;
    int flush_first;
    fill_first  = 0;
    flush_first = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = first_k; k < first_k + per_lane; k++) begin
        int r;
        r = model.first_reason[slot_of(lane, k)];
        if (r == REASON_TIMEOUT)
          flush_first++;
        else if (r >= 0)
          fill_first++;
      end
    $display("%s: timeout flush first in %0d slots, other operation first in %0d slots", what, flush_first, fill_first);
  endtask

  task automatic clear_first_reasons();
    foreach (model.first_reason[i])
      model.first_reason[i] = -1;
  endtask

  // probe slots for single-segment latency, one in each lane
  localparam int PROBE_K = 201;

  task automatic open_probes(int lanes_mask);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane]) begin
        next_seq[slot_of(lane, PROBE_K)] = rng.next();
        open_slot(slot_of(lane, PROBE_K), next_seq[slot_of(lane, PROBE_K)]);
      end
  endtask

  // One in-order segment on an otherwise idle engine must leave after exactly
  // 8 cycles, whatever the lane did before. Stale walker, lock or intake
  // state shows here as a longer latency.
  task automatic measure_one(int slot, string after);
    int     saved;
    int     count;
    longint seen;
    saved      = rel_policy;
    rel_policy = READY_HIGH;
    wait_quiet(64);
    seen       = latency_count;
    latency_on = 1;
    count      = rng.range(1, 512);
    segment(slot, next_seq[slot], count);
    next_seq[slot] += 32'(count);
    wait_quiet(24);
    latency_on = 0;
    if (latency_count != seen + 1)
      miss($sformatf("latency probe on slot %0d after %s: no in-order release seen", slot, after));
    rel_policy = saved;
  endtask

  task automatic latency_probe(int lanes_mask, string after);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_mask[lane])
        measure_one(slot_of(lane, PROBE_K), after);
    $display("latency probe after %s: %0d segments so far, longest %0d cycles", after, latency_count, latency_max);
  endtask

  // reopen a slot that has just been busy and probe it
  task automatic reopen_probe(int slot, string after);
    next_seq[slot] = rng.next();
    open_slot(slot, next_seq[slot]);
    measure_one(slot, after);
    close_slot(slot);
  endtask

  // wait until every lane has flushed what the model still holds
  task automatic wait_flushed(int limit);
    longint start;
    start = cycle;
    while (model.held_entries() > 0 && cycle - start < limit)
      @(negedge clk);
    if (model.held_entries() > 0)
      miss($sformatf("%0d entries still held %0d cycles after their timers expired", model.held_entries(), limit));
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload: in-order traffic on every lane and 256 slots

  task automatic run_workload();
    longint window;
    longint lanes_before[LANES];
    longint rel_before;
    longint full_before;
    longint ready_before;
    real    worst;
    watchdog_cycles = 20000;
    rel_policy      = READY_HIGH;
    grant_policy    = READY_HIGH;
    ret_policy      = READY_HIGH;
    start_engine();

    note("opening 256 slots");
    open_in_order(0, 64, 4'hF);
    wait_sent();
    producing = 1;
    fork
      produce_in_order(0, 64, 4'hF);
    join_none

    // warm up, then measure
    cycles(400);
    window = 4000;
    foreach (lanes_before[l])
      lanes_before[l] = lane_measured[l];
    rel_before   = rel_cycles;
    full_before  = grant_full_cycles;
    ready_before = grant_ready_cycles;
    cycles(int'(window));

    worst = 0.0;
    foreach (lanes_before[l]) begin
      longint taken;
      real    per_segment;
      taken = lane_measured[l] - lanes_before[l];
      per_segment = taken > 0 ? real'(window) / real'(taken) : real'(window);
      $display("lane %0d: %0d in-order segments in %0d cycles, %.3f cycles each", l, taken, window, per_segment);
      if (per_segment > worst)
        worst = per_segment;
    end
    $display("FIGURE inorder_cycles_per_segment %.3f", worst);
    if (worst > 4.0)
      miss($sformatf("sustained in-order traffic took %.3f cycles a segment in one lane; each lane accepts one every four", worst));

    // ports at full rate with ready held high
    $display("rel_out: %0d releases in %0d cycles", rel_cycles - rel_before, window);
    $display("grant: two pointers in %0d of %0d cycles with grant_ready high", grant_full_cycles - full_before,
             grant_ready_cycles - ready_before);
    if (rel_cycles - rel_before < window - 16)
      miss($sformatf("rel_out sent %0d descriptors in %0d cycles with rel_out_ready high", rel_cycles - rel_before, window));
    if (grant_full_cycles - full_before != grant_ready_cycles - ready_before)
      miss($sformatf("grant sent two pointers in only %0d of %0d cycles with grant_ready high",
                     grant_full_cycles - full_before, grant_ready_cycles - ready_before));

    producing = 0;
    wait_quiet(64);
    close_range(0, 64, 4'hF);
    wait_quiet(64);
    check_registers(READ_EXACT);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ---------------------------------------------------------------------
  // Latency of single segments, then both output ports at full rate

  task automatic measure_latency();
    int slots[16];
    // keep k below 256: slot 4k+3 above 1023 would wrap onto another slot
    for (int i = 0; i < 16; i++) begin
      slots[i] = slot_of(i % LANES, 3 + 15 * i);
      next_seq[slots[i]] = rng.next();
      open_slot(slots[i], next_seq[slots[i]]);
    end
    wait_quiet(64);

    latency_on = 1;
    for (int i = 0; i < 48; i++) begin
      int slot;
      int count;
      slot  = slots[i % 16];
      count = rng.range(1, 512);
      segment(slot, next_seq[slot], count);
      next_seq[slot] += 32'(count);
      wait_quiet(24);
    end
    latency_on = 0;
    if (latency_count != 48)
      miss($sformatf("latency measured on %0d of 48 segments", latency_count));
    $display("FIGURE release_latency_cycles %0d", latency_max);
    for (int i = 0; i < 16; i++)
      close_slot(slots[i]);
    wait_quiet(64);
  endtask

  // count the longest run of cycles with a transfer on each port
  longint rel_run;
  longint rel_run_best;
  longint grant_run;
  longint grant_run_best;
  longint ret_run;
  longint ret_run_best;

  always @(posedge clk) begin : port_runs
    if (rel_out_valid && rel_out_ready)
      rel_run = rel_run + 1;
    else
      rel_run = 0;
    if (rel_run > rel_run_best)
      rel_run_best = rel_run;
    if (grant_valid == 2'b11 && grant_ready)
      grant_run = grant_run + 1;
    else
      grant_run = 0;
    if (grant_run > grant_run_best)
      grant_run_best = grant_run;
    if (ret_valid == 2'b11 && ret_ready)
      ret_run = ret_run + 1;
    else
      ret_run = 0;
    if (ret_run > ret_run_best)
      ret_run_best = ret_run;
  end

  task automatic run_full_rate();
    watchdog_cycles = 20000;
    rel_run         = 0;
    rel_run_best    = 0;
    grant_run       = 0;
    grant_run_best  = 0;
    ret_run         = 0;
    ret_run_best    = 0;
    rel_policy      = READY_HIGH;
    grant_policy    = READY_LOW;
    start_engine();
    note("latency of single in-order segments");
    grant_policy = READY_POOL;
    measure_latency();

    // a backlog of releases behind a low ready, then the ready held high
    note("rel_out with the ready held high after a backlog");
    open_in_order(0, 32, 4'hF);
    wait_sent();
    rel_policy = READY_LOW;
    producing  = 1;
    fork
      produce_in_order(0, 32, 4'hF);
    join_none
    cycles(200);
    rel_run_best = 0;
    rel_policy   = READY_HIGH;
    cycles(1000);
    producing = 0;
    $display("rel_out: %0d releases in a row with rel_out_ready high", rel_run_best);
    if (rel_run_best < 900)
      miss($sformatf("rel_out sent one descriptor a cycle for only %0d cycles in a row with the ready held high", rel_run_best));
    wait_quiet(64);
    close_range(0, 32, 4'hF);
    wait_quiet(64);

    // grants with the ready held high from a full grant path
    note("grant with the ready held high");
    grant_policy = READY_LOW;
    while (pool.size() > 0)
      ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
    wait_quiet(64);
    grant_run_best = 0;
    grant_policy   = READY_HIGH;
    cycles(1500);
    grant_policy = READY_LOW;
    $display("grant: two pointers in %0d cycles in a row with grant_ready high", grant_run_best);
    if (grant_run_best < 1500 - 4)
      miss($sformatf("grant sent two pointers a cycle for only %0d cycles in a row with the ready held high", grant_run_best));

    // The arbiter is work-conserving, so with every lane queue empty the
    // neighbor returns a pair in every cycle while the manager holds fewer
    // than 8,191 pointers.
    note("returns from the neighbor alone");
    wait_quiet(64);
    $display("%0d pointers with the writer, %0d in the manager", pool.size(), model.pointers_in(PTR_FREE));
    ret_pairs    = 1;
    ret_run_best = 0;
    for (int i = 0; i < 2000 && pool.size() > 0; i++)
      ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
    wait_quiet(16);
    $display("ret: two pointers in %0d cycles in a row", ret_run_best);
    if (ret_run_best < 1000 - 4)
      miss($sformatf("the neighbor returned two pointers a cycle for only %0d cycles in a row with the lanes idle", ret_run_best));

    // grants and returns at full rate together, the writer handing every
    // granted pointer straight back
    note("grants and returns together");
    ret_run_best   = 0;
    grant_run_best = 0;
    grant_policy   = READY_HIGH;
    repeat (1000) begin
      while (pool.size() > 0)
        ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
      @(negedge clk);
    end
    grant_policy = READY_LOW;
    $display("grant and ret together: %0d and %0d cycles in a row at two pointers", grant_run_best, ret_run_best);
    if (grant_run_best < 1000 - 8)
      miss($sformatf("grant sent two pointers a cycle for only %0d cycles in a row while returns streamed", grant_run_best));
    if (ret_run_best < 1000 - 8)
      miss($sformatf("the neighbor returned two pointers a cycle for only %0d cycles in a row while grants streamed", ret_run_best));
    while (pool.size() > 0)
      ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
    wait_quiet(64);
    ret_pairs = 0;
    check_registers(READ_EXACT);
  endtask

  // ---------------------------------------------------------------------
  // Reordering, overlaps, duplicates and splits

  // hand-written cases on one slot of each lane; lane 3 crosses 2^32
  task automatic directed_cases();
    for (int lane = 0; lane < LANES; lane++) begin
      int        a;
      bit [31:0] e;
      bit [31:0] e3;
      a  = slot_of(lane, 240 + lane);
      e  = lane == 3 ? 32'hFFFF_FF80 : 32'h1000_0000 * lane + 32'h0123_4567;
      e3 = e + 32'h0001_0000;

      open_slot(a, e);
      segment(a, e + 200, 100);
      segment(a, e + 400, 50);
      segment(a, e + 100, 150);
      segment(a, e + 200, 100);
      segment(a, e + 150, 350);
      segment(a, e + 500, 20);
      segment(a, e + 600, 50);
      segment(a, e - 50, 170);
      segment(a, e + 500, 40);
      segment(a, e + 560, 140);
      close_slot(a);

      segment(a, e + 1000, 60);
      close_slot(a);

      open_slot(a, e + 5000);
      segment(a, e + 5010, 10);
      open_slot(a, e3);
      segment(a, e3, 5);
      for (int kind = 5; kind <= 7; kind++)
        segment(a, e3 + 5, 5, 0, kind, 0);
      segment(a, e3 + 5, 5);
      segment(a, e3 + 5, 5);
      segment(a, e3 + 20, 10);
      segment(a, e3 + 40, 10);
      segment(a, e3 + 30, 10);
      segment(a, e3 + 10, 10);
      segment(a, e3 + 45, 20);
      segment(a, e3 + 100, 512);
      segment(a, e3 + 90, 30);
      segment(a, e3 + 60, 500);
      close_slot(a);
    end
    wait_quiet(64);
  endtask

  task automatic run_overlap();
    watchdog_cycles = 90000;
    start_engine();
    note("directed cases");
    directed_cases();
    half_space_cases();
    note("random streams, ready held high");
    random_traffic(4'hF, 10, 10, 1, 15, 0);
    wait_quiet(64);
    check_registers(READ_EXACT);

    note("random streams, random back-pressure on every port");
    rel_policy     = READY_RANDOM;
    grant_policy   = READY_RANDOM;
    ret_policy     = READY_RANDOM;
    policy_percent = 70;
    random_traffic(4'hF, 30, 10, 1, 15, 3);
    wait_quiet(64);
    rel_policy   = READY_HIGH;
    grant_policy = READY_POOL;
    ret_policy   = READY_HIGH;
    check_registers(READ_EXACT);

    // full duplicates back to back, so that every lane's return queue fills
    note("a burst of duplicates on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      next_seq[slot_of(lane, 250)] = rng.next();
      open_slot(slot_of(lane, 250), next_seq[slot_of(lane, 250)]);
      segment(slot_of(lane, 250), next_seq[slot_of(lane, 250)], 100);
    end
    // cells from anywhere in the writer's pool, so that every pointer bit varies
    for (int i = 0; i < 24; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        int at;
        int p;
        int count;
        while (pool.size() < 2)
          @(negedge clk);
        at    = rng.range(0, pool.size() - 1);
        p     = pool[at];
        count = rng.range(1, 40);
        pool.delete(at);
        push(make_desc(KIND_SEGMENT, 0, 0, slot_of(lane, 250), next_seq[slot_of(lane, 250)] + 32'(rng.range(0, 60)),
                       count, rng.range(0, 512 - count), p, int'(rng.next() % 256), '0));
      end
    // The neighbor returns pairs back to back while the lanes' queues are
    // full, so that its buffer takes a pair in the cycle after a stall.
    ret_pairs = 1;
    while (pool.size() > 0)
      ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
    close_range(250, 1, 4'hF);
    wait_quiet(64);
    ret_pairs = 0;
    check_registers(READ_EXACT);
    sweep_pointers(0);
    assembly_grants();
  endtask

  // With every pointer out, a returned pointer is granted from the words
  // being assembled, a lone one as grant_valid 2'b01.
  task automatic assembly_grants();
    int saved;
    saved        = grant_policy;
    grant_policy = READY_HIGH;
    note("grants from the assembly buffer");
    for (int n = 1; n <= 9; n++) begin
      int     want;
      longint start;
      longint singles;
      want = pool.size();
      for (int i = 0; i < n; i++)
        ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
      start   = cycle;
      singles = 0;
      while (pool.size() < want && cycle - start < 200) begin
        @(negedge clk);
        if (grant_valid == 2'b01 && grant_ready)
          singles++;
      end
      if (pool.size() != want)
        miss($sformatf("%0d of %0d returned pointers granted again from the assembly buffer within 200 cycles",
                       n - (want - pool.size()), n));
      else if (n == 1 && singles != 1)
        miss("a lone returned pointer was not granted as grant_valid 2'b01");
    end
    grant_policy = saved;
  endtask

  // ---------------------------------------------------------------------
  // Configuration writes and reads in mid-traffic

  task automatic run_config();
    int unknown[$];
    int lane2_slot;
    bit [31:0] e;
    watchdog_cycles = 60000;
    grant_policy    = READY_LOW;
    tb_value        = 48'h0000_FFFF_FF00;
    tb_gray         = gray(tb_value);
    start_engine();

    note("reset values");
    check_registers(READ_EXACT);
    tb_free_run  = 1;
    grant_policy = READY_POOL;

    note("unknown addresses and read-only registers");
    unknown = '{8'h0C, 8'h0F, 8'h15, 8'h17, 8'h1D, 8'h1F, 8'h25, 8'h2D, 8'h2F, 8'h30, 8'h7F, 8'h80, 8'hFF};
    foreach (unknown[i]) begin
      cfg_write(unknown[i], rng.next());
      cfg_read(unknown[i], READ_EXACT);
    end
    for (int a = REG_ID; a <= REG_STALE_RETURNS; a++)
      if (!ConfigModel::writable(a))
        cfg_write(a, rng.next());
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k <= LANE_TIMEOUTS; k++)
        cfg_write(REG_LANE_BASE + 8 * l + k, rng.next());
    check_registers(READ_EXACT);

    note("writes and reads while traffic runs");
    traffic_stop = 0;
    fork
      random_traffic(4'b1011, 20, 8, 4, 15, 1);
    join_none
    cycles(300);
    for (int n = 0; n < 60; n++) begin
      int addr;
      addr = rng.range(0, REG_LANE_BASE + 8 * LANES - 1);
      case (rng.range(0, 5))
        0: cfg_write(REG_TIMEOUT, {rng.next()} & 32'hFFFF_FFF0 | 32'h2, 0);
        1: cfg_write(REG_SCAN_INTERVAL, rng.next());
        2: cfg_write(REG_ECC_INJECT, rng.next() & 32'hFFFF_7F7F);
        default: ;
      endcase
      cfg_read(addr, READ_LOOSE);
      if (rng.chance(30)) begin
        cfg_read(REG_TIME_LO, READ_EXACT);
        cfg_read(REG_TIME_HI, READ_EXACT);
      end
      cycles(rng.range(0, 20));
    end

    note("a burst of reads");
    for (int n = 0; n < 40; n++)
      cfg_read(rng.chance(50) ? rng.range(0, 8'h0A) : rng.range(0, 255), READ_LOOSE);

    traffic_stop = 1;
    wait_quiet(64, 40000);

    // The lanes must be idle before these writes, because their order against
    // descriptors already accepted is free. In-order traffic on empty lists
    // keeps running on the other lanes, since neither register governs it.
    note("lane enable and entry limit on lane 2");
    open_in_order(40, 8, 4'b1011);
    wait_sent();
    producing = 1;
    fork
      produce_in_order(40, 8, 4'b1011);
    join_none
    lane2_slot = slot_of(2, 200);
    e          = rng.next();
    open_slot(lane2_slot, e);
    segment(lane2_slot, e, 10);
    lane_idle_then_write(REG_LANE_ENABLE, 32'hFFFF_FFFB);
    cfg_read(REG_LANE_ENABLE, READ_EXACT);
    segment(lane2_slot, e + 10, 10, 0, KIND_SEGMENT, 0);
    segment(lane2_slot, e + 100, 10, 0, KIND_SEGMENT, 0);

    // A close of a closed slot on the disabled lane. The Interface document
    // does not say whether a disabled lane takes opens and closes, and here
    // both readings leave the slot closed.
    close_slot(slot_of(2, 210));
    segment(slot_of(2, 210), rng.next(), 10, 0, KIND_SEGMENT, 0);
    lane_idle_then_write(REG_LANE_ENABLE, 32'hF);
    segment(slot_of(2, 210), rng.next(), 10);
    segment(lane2_slot, e + 10, 10);
    lane_idle_then_write(REG_ENTRY_LIMIT, 32'hFFFF_F803);
    cfg_read(REG_ENTRY_LIMIT, READ_EXACT);
    segment(lane2_slot, e + 100, 10);
    segment(lane2_slot, e + 200, 10);
    segment(lane2_slot, e + 300, 10);
    segment(lane2_slot, e + 400, 10, 0, KIND_SEGMENT, 0);
    segment(lane2_slot, e + 150, 10, 0, KIND_SEGMENT, 0);
    lane_idle_then_write(REG_ENTRY_LIMIT, 32'h400);
    segment(lane2_slot, e + 400, 10);
    segment(lane2_slot, e + 20, 80);
    close_slot(lane2_slot);

    note("time base across 2^32");
    for (int n = 0; n < 30; n++) begin
      cfg_read(REG_TIME_LO, READ_EXACT);
      cfg_read(REG_TIME_HI, READ_EXACT);
      cycles(rng.range(20, 80));
    end

    producing = 0;
    wait_quiet(64);
    close_range(40, 8, 4'b1011);
    reply_among_releases();
    tb_free_run = 0;
    cycles(20);
    check_registers(READ_EXACT);
  endtask

  // let lane 2 go idle while the other lanes keep their traffic
  function automatic bit slot_op_for_lane(item_t it, int lane);
    int kind;
    kind = d_kind(it.data);
    return kind != KIND_CFG_WRITE && kind != KIND_CFG_READ && d_slot(it.data) % LANES == lane;
  endfunction

  task automatic lane_idle_then_write(int addr, bit [31:0] value);
    bit queued;
    do begin
      @(negedge clk);
      queued = (pending && slot_op_for_lane(pending_item, 2)) || (desc_in_valid && slot_op_for_lane(offered, 2));
      foreach (desc_queue[i])
        if (slot_op_for_lane(desc_queue[i], 2))
          queued = 1;
    end while (queued || cycle - model.lane_last_op[2] < 70);
    cfg_write(addr, value, 0, 4);
  endtask

  // ---------------------------------------------------------------------
  // ECC injection on the free list

  task automatic return_word(ref int word[$]);
    word.delete();
    for (int i = 0; i < 8; i++) begin
      int p;
      p = pool.pop_front();
      word.push_back(p);
      ret_queue.push_back('{ptr: p, stale: 0});
    end
    while (ret_queue.size() > 0 || ret_valid != 2'b00)
      @(negedge clk);
    cycles(32);
  endtask

  task automatic run_ecc();
    int word_a[$];
    int word_b[$];
    int word_c[$];
    int word_d[$];
    int word_e[$];
    int word_f[$];
    int word_g[$];
    int word_h[$];
    int swept[$];
    int single[$];
    int left;
    watchdog_cycles = 40000;
    grant_policy    = READY_HIGH;
    start_engine();

    // leave eight words in the free list ahead of the injected ones
    note("granting all but 64 pointers");
    while (pool.size() < POINTERS - 66)
      @(negedge clk);
    grant_policy = READY_LOW;
    cycles(8);
    left = POINTERS - pool.size();
    $display("%0d pointers left in the manager", left);
    cfg_read(REG_FREE_COUNT, READ_EXACT);
    wait_quiet(16);

    note("one-bit errors");
    cfg_write(REG_ECC_INJECT, 32'h0000_0085);
    cfg_read(REG_ECC_INJECT, READ_EXACT, 8);
    wait_quiet(16);
    return_word(word_a);
    cfg_read(REG_ECC_INJECT, READ_EXACT, 64);
    cfg_write(REG_ECC_INJECT, 32'h0000_00EC);
    wait_quiet(16);
    return_word(word_b);
    return_word(word_c);

    note("two-bit errors");
    cfg_write(REG_ECC_INJECT, 32'h0000_DA94);
    wait_quiet(16);
    return_word(word_d);
    cfg_write(REG_ECC_INJECT, 32'h0000_EF80);
    wait_quiet(16);
    return_word(word_e);

    note("one-bit error from the second field");
    cfg_write(REG_ECC_INJECT, 32'h0000_BC00);
    wait_quiet(16);
    return_word(word_f);
    cfg_read(REG_ECC_INJECT, READ_EXACT, 64);

    // a position of 112 or more flips nothing, and two enables on one bit cancel
    note("injections that leave the word clean");
    cfg_write(REG_ECC_INJECT, 32'h0000_00F3);
    wait_quiet(16);
    return_word(word_g);
    cfg_write(REG_ECC_INJECT, 32'h0000_9E9E);
    wait_quiet(16);
    return_word(word_h);
    cfg_read(REG_ECC_INJECT, READ_EXACT, 64);
    cfg_read(REG_ECC_CORRECTED, READ_LOOSE);
    cfg_read(REG_ECC_UNCORRECTABLE, READ_LOOSE);
    wait_quiet(16);

    // every position once, one flip a word: each word must come back corrected
    note("every injection position, one flip a word");
    for (int k = 0; k < 112; k++) begin
      cfg_write(REG_ECC_INJECT, 32'h80 | 32'(k));
      wait_sent();
      cycles(8);
      for (int i = 0; i < 8; i++) begin
        single.push_back(pool.pop_front());
        ret_queue.push_back('{ptr: single[$], stale: 0});
      end
      while (ret_queue.size() > 0 || ret_valid != 2'b00)
        @(negedge clk);
      cycles(12);
    end

    // every position of both fields, two flips a word: a flip lost at any
    // position leaves a corrected word where an uncorrectable one is due
    note("every injection position, two flips a word");
    for (int k = 0; k < 112; k++) begin
      int word[$];
      cfg_write(REG_ECC_INJECT, 32'h8080 | (32'((k + 56) % 112) << 8) | 32'(k));
      wait_sent();
      cycles(8);
      word.delete();
      for (int i = 0; i < 8; i++) begin
        word.push_back(pool.pop_front());
        ret_queue.push_back('{ptr: word[i], stale: 0});
      end
      while (ret_queue.size() > 0 || ret_valid != 2'b00)
        @(negedge clk);
      cycles(12);
      foreach (word[i])
        swept.push_back(word[i]);
    end

    // the grant path decodes the words as it reaches them
    note("draining the free list");
    model.ecc_corrected     = 3 + 112;
    model.ecc_uncorrectable = 2 + 112;
    // Words dropped one after another show no grant for a long time, so the
    // drain waits well beyond the time to decode every swept word.
    grant_policy = READY_HIGH;
    begin
      longint quiet_since;
      quiet_since = cycle;
      while (cycle - quiet_since < 2000) begin
        @(negedge clk);
        if (grant_valid != 2'b00)
          quiet_since = cycle;
      end
    end
    foreach (word_d[i])
      if (model.ptr_state[word_d[i]] == PTR_FREE)
        model.ptr_state[word_d[i]] = PTR_LOST;
      else
        miss($sformatf("pointer %0d of a word with two flipped bits was granted", word_d[i]));
    foreach (word_e[i])
      if (model.ptr_state[word_e[i]] == PTR_FREE)
        model.ptr_state[word_e[i]] = PTR_LOST;
      else
        miss($sformatf("pointer %0d of a word with two flipped bits was granted", word_e[i]));
    foreach (swept[i])
      if (model.ptr_state[swept[i]] == PTR_FREE)
        model.ptr_state[swept[i]] = PTR_LOST;
      else
        miss($sformatf("pointer %0d of word %0d of the position sweep was granted", swept[i], i / 8));
    foreach (word_a[i])
      if (model.ptr_state[word_a[i]] != PTR_POOL)
        miss($sformatf("pointer %0d of a corrected word was not granted", word_a[i]));
    foreach (word_b[i])
      if (model.ptr_state[word_b[i]] != PTR_POOL)
        miss($sformatf("pointer %0d of a corrected word was not granted", word_b[i]));
    foreach (word_f[i])
      if (model.ptr_state[word_f[i]] != PTR_POOL)
        miss($sformatf("pointer %0d of a corrected word was not granted", word_f[i]));
    foreach (word_g[i])
      if (model.ptr_state[word_g[i]] != PTR_POOL)
        miss($sformatf("pointer %0d of a word injected at position 115 was not granted", word_g[i]));
    foreach (word_h[i])
      if (model.ptr_state[word_h[i]] != PTR_POOL)
        miss($sformatf("pointer %0d of a word with cancelling flips was not granted", word_h[i]));
    foreach (single[i])
      if (model.ptr_state[single[i]] != PTR_POOL)
        miss($sformatf("pointer %0d of the word with one flip at position %0d was not granted", single[i], i / 8));
    check_registers(READ_EXACT);

    // the count falls by eight for each word dropped
    note("returning 256 pointers");
    for (int i = 0; i < 256; i++)
      ret_queue.push_back('{ptr: pool.pop_front(), stale: 0});
    check_registers(READ_EXACT);
    $display("pointers: %0d with the writer, %0d in the manager, %0d lost", pool.size(),
             model.pointers_in(PTR_FREE), model.pointers_in(PTR_LOST));
  endtask

  // ---------------------------------------------------------------------
  // Core reset alone in mid-traffic

  task automatic run_core_reset();
    int stale[$];
    int tag;
    watchdog_cycles = 140000;
    start_engine();
    traffic_stop = 0;
    fork
      random_traffic(4'hF, 30, 6, 3, 15, 0);
    join_none
    cycles(1500);

    note("core reset in mid-traffic");
    traffic_stop = 1;
    grant_policy = READY_LOW;
    rst_n = 1'b0;
    cycles(4);

    // Raise test_mode inside the reset. The synchronizers are bypassed then,
    // and the core must stay in reset with its ports low.
    test_mode = 1'b1;
    cycles(4);
    test_mode = 1'b0;
    cycles(8);
    stale = void_pointers;
    if (stale.size() < 177)
      miss($sformatf("only %0d pointers were out at the reset", stale.size()));
    rst_n = 1'b1;

    // first cycle after the reset: a read and a stale return wait for their ready
    cfg_read(REG_ID, READ_EXACT);
    ret_queue.push_back('{ptr: stale[0], stale: 1});
    cycles(1);
    wait_ready();
    for (int i = 1; i < 17; i++)
      ret_queue.push_back('{ptr: stale[i], stale: 1});
    wait_quiet(64);
    check_registers(READ_EXACT);

    // pairs every cycle while the manager holds 8,192: one pointer moves a
    // cycle, and each dropped pointer counts once
    note("stale pairs at full rate");
    ret_pairs = 1;
    for (int i = 17; i < stale.size() && i < 17 + 160; i++)
      ret_queue.push_back('{ptr: stale[i], stale: 1});
    wait_quiet(64);
    ret_pairs = 0;
    check_registers(READ_EXACT);
    stale_from_lanes_and_neighbor(stale);

    // every slot is closed after a core reset, those open before it included
    note("a segment for every slot after the reset");
    grant_policy = READY_POOL;
    for (int k = 0; k < 256; k++)
      for (int lane = 0; lane < LANES; lane++)
        segment(slot_of(lane, k), rng.next(), rng.range(1, 512));
    wait_quiet(64);

    note("traffic after the reset");
    traffic_stop = 0;
    random_traffic(4'hF, 60, 4, 1, 15, 0);
    wait_quiet(64);
    check_registers(READ_EXACT);
    sweep_pointers(0);
    test_mode_over_initialization();
  endtask

  // ---------------------------------------------------------------------
  // Time-base reset alone in mid-traffic

  // held entries behind a hole in each slot
  task automatic hold_entries(int first_k, int per_lane, int entries);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = first_k; k < first_k + per_lane; k++) begin
        int        slot;
        bit [31:0] e;
        slot = slot_of(lane, k);
        e    = rng.next();
        next_seq[slot] = e;
        open_slot(slot, e);
        for (int i = 0; i < entries; i++)
          segment(slot, e + 32'(100 * i + 50), 50);
      end
  endtask

  // Move the count forward, one Gray bit a move, to the next value with
  // the given bit 16 and low bits. Each move takes the largest aligned block
  // that stays short of the target.
  task automatic move_time_to(bit bit16, bit [15:0] low);
    bit [47:0] v;
    bit [47:0] target;
    v      = tb_value;
    target = {v[47:17], bit16, low};
    if (target <= v)
      target += 48'h2_0000;
    while (v != target) begin
      bit [47:0] next;
      next = v + 1;
      for (int k = 17; k >= 2; k--)
        if ((v & ((48'd1 << k) - 1)) == 0 && v + ((48'd1 << k) - 1) <= target) begin
          next = v + ((48'd1 << k) - 1);
          break;
        end
      v = next;
      tb_moves.push_back(v);
    end
    wait (tb_moves.size() == 0);
    cycles(2 * int'(TIME_LAG));
  endtask

  // Entries one step short of TIMEOUT across a time-base reset, with the
  // given moves inside it. No flush is allowed until the next real step.
  task automatic reset_one_step_short(int first_k, int moves, string what);
    longint timeouts_before;
    hold_entries(first_k, 8, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    timeouts_before = model.reason_tally[REASON_TIMEOUT];
    $display("time-base reset %s: count 0x%012h, bit 16 %0d", what, tb_value, tb_value[16]);
    time_base_reset(20, moves);
    cfg_read(REG_TIME_LO, READ_LOOSE);
    repeat (4)
      @(negedge tb_clk);
    tb_hold = 0;
    cycles(40);
    cfg_read(REG_TIME_LO, READ_EXACT);
    cfg_read(REG_TIME_HI, READ_EXACT);

    // the low bits move on after the release and TIME_LO must follow
    tb_moves.push_back(tb_value + 1);
    cycles(40);
    cfg_read(REG_TIME_LO, READ_EXACT);
    cfg_read(REG_TIME_HI, READ_EXACT);

    // one scan pass and more: the timers are still a step short
    cycles(1000);
    wait_quiet(64);
    if (model.reason_tally[REASON_TIMEOUT] != timeouts_before)
      miss($sformatf("time-base reset %s: %0d slots flushed on timeout with no step of time_now", what,
                     model.reason_tally[REASON_TIMEOUT] - timeouts_before));

    // the next step must flush them all
    step_time(1);
    wait_flushed(1200);
    close_range(first_k, 8, 4'hF);
    wait_quiet(64);
  endtask

  task automatic run_tb_reset();
    watchdog_cycles = 40000;
    tb_value = 48'h0123_4560_0000;
    tb_gray  = gray(tb_value);
    start_engine();
    cfg_write(REG_TIMEOUT, 4);
    cfg_write(REG_SCAN_INTERVAL, 1);

    note("entries two steps short of the timeout");
    hold_entries(100, 8, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(2);

    producing = 1;
    open_in_order(150, 16, 4'hF);
    fork
      produce_in_order(150, 16, 4'hF);
    join_none
    cycles(300);

    note("time-base reset with two coarse steps inside it");
    time_base_reset(20, 2);
    tb_moves.push_back(tb_value + 1);
    cfg_read(REG_TIME_LO, READ_LOOSE);
    repeat (4)
      @(negedge tb_clk);
    tb_hold = 0;
    cycles(40);
    cfg_read(REG_TIME_LO, READ_EXACT);
    cfg_read(REG_TIME_HI, READ_EXACT);

    // two scan passes with no flush: the timers are still short of TIMEOUT
    cycles(700);
    step_time(1);
    cycles(700);
    producing = 0;
    wait_quiet(64);
    if (model.reason_tally[REASON_TIMEOUT] != 0)
      miss("a slot was flushed on timeout before its timer allowed");

    note("last step: every held slot must flush");
    step_time(1);
    wait_flushed(1200);
    close_range(100, 8, 4'hF);
    close_range(150, 16, 4'hF);
    check_registers(READ_EXACT);

    // A reset of the capture register takes bit 16 to 0 for a while, which
    // must not count as a step in either direction.
    note("time-base reset with bit 16 of the count set");
    cfg_write(REG_TIMEOUT, 1);
    move_time_to(1, 16'h8000);
    reset_one_step_short(170, 0, "with bit 16 set");

    // count one move short of a bit-16 change, which it makes in the reset
    note("time-base reset across a bit-16 change, 1 to 0");
    move_time_to(1, 16'hFFFF);
    reset_one_step_short(180, 1, "across bit 16 falling");

    note("time-base reset across a bit-16 change, 0 to 1");
    move_time_to(0, 16'hFFFF);
    reset_one_step_short(190, 1, "across bit 16 rising");
    check_registers(READ_EXACT);
  endtask

  // ---------------------------------------------------------------------
  // Timeout flushes, and timeouts that land on a gap fill or a walk

  task automatic run_timeout_all_lanes();
    watchdog_cycles = 30000;
    tb_value = 48'h0123_4560_0000;
    tb_gray  = gray(tb_value);
    start_engine();

    note("flushes on every lane, SCAN_INTERVAL 0");
    open_probes(4'hF);
    cfg_write(REG_TIMEOUT, 2);
    cfg_write(REG_SCAN_INTERVAL, 0);
    hold_entries(0, 8, 3);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(1);
    cycles(600);
    step_time(1);
    wait_flushed(800);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 8; k++) begin
        int slot;
        slot = slot_of(lane, k);
        segment(slot, next_seq[slot] + 300, 20);
      end
    wait_quiet(64);
    check_registers(READ_EXACT);

    note("TIMEOUT 0 disables the flush");
    cfg_write(REG_TIMEOUT, 0);
    hold_entries(8, 4, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(4);
    cycles(700);
    cfg_write(REG_TIMEOUT, 2);
    wait_flushed(1200);

    // A TIMEOUT above time_now wraps the expiry limit below zero, and no
    // slot may flush until the timer allows it.
    note("TIMEOUT above time_now");
    cfg_write(REG_TIMEOUT, 32'hFFF0);
    hold_entries(16, 4, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(3);
    cycles(1300);
    wait_quiet(64);
    if (model.held_entries() == 0)
      miss("entries flushed with TIMEOUT 0xFFF0 three steps after their timers were loaded");
    cfg_write(REG_TIMEOUT, 2);
    wait_flushed(1200);
    latency_probe(4'hF, "timeout flushes");

    note("SCAN_INTERVAL 3");
    cfg_write(REG_SCAN_INTERVAL, 3);
    hold_entries(12, 4, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(2);
    wait_flushed(1200);
    close_range(0, 20, 4'hF);

    // Timers loaded at time_now 0x00FF expire at 0x0101 with a TIMEOUT of
    // 2, although the low byte of time_now is then below the TIMEOUT's.
    note("TIMEOUT 2 at time_now 0x0101");
    step_time(16'h00FF - int'(model.time_base.step_cycles.size()));
    $display("time_now at 0x%04h", model.time_base.step_cycles.size());
    hold_entries(20, 4, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(2);
    wait_flushed(1200);
    close_range(20, 4, 4'hF);
    time_now_wrap();
    flush_bound_under_load();
    close_range(PROBE_K, 1, 4'hF);
    timeout_high_byte();
    check_registers(READ_EXACT);
    timeout_against_time_now(3);
    timeout_writes_without_step(5);
  endtask

  function automatic longint lane_duplicates();
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint low;
      longint high;
      model.lane_counter(lane, LANE_DUPLICATES, low, high);
      total += low;
    end
    return total;
  endfunction

  // Bytes of the hole that a timeout flush skipped, on two slots of each
  // lane that expect 1000 and hold 1500 to 1999. A close and a second open
  // clear the flushed mark, after which early bytes are duplicates again.
  task automatic late_after_timeout();
    longint late_before;
    longint dup_before;
    note("late bytes after a timeout flush");
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 20; k < 22; k++) begin
        open_slot(slot_of(lane, k), 1000);
        segment(slot_of(lane, k), 1500, 500);
      end
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(2);
    wait_flushed(1200);
    wait_quiet(64);

    // a hole filled late, a segment across expected, late and duplicate
    // bytes while an entry is held, then a segment across the held entry
    late_before = model.reason_tally[REASON_LATE];
    dup_before  = lane_duplicates();
    for (int lane = 0; lane < LANES; lane++) begin
      int slot;
      slot = slot_of(lane, 20);
      segment(slot, 1000, 500);
      segment(slot, 1900, 200);
      segment(slot, 2200, 100);
      segment(slot, 1200, 100);
      segment(slot, 2220, 50);
      segment(slot, 1950, 400);
    end
    wait_quiet(64);
    if (model.reason_tally[REASON_LATE] - late_before != 4 * LANES)
      miss($sformatf("late bytes after a timeout: %0d LATE releases seen, %0d expected",
                     model.reason_tally[REASON_LATE] - late_before, 4 * LANES));
    if (lane_duplicates() - dup_before != LANES)
      miss($sformatf("held bytes sent again in a flushed slot: %0d duplicates counted, %0d expected",
                     lane_duplicates() - dup_before, LANES));

    // a segment that passes whole with SLOT_LIMIT gives no LATE part
    for (int lane = 0; lane < LANES; lane++)
      segment(slot_of(lane, 21), 2200, 100);
    wait_quiet(80);
    cfg_write(REG_ENTRY_LIMIT, 1, 0, 4);
    for (int lane = 0; lane < LANES; lane++)
      segment(slot_of(lane, 21), 1900, 200);
    wait_quiet(80);
    cfg_write(REG_ENTRY_LIMIT, 32'h400, 0, 4);
    if (model.reason_tally[REASON_LATE] - late_before != 4 * LANES)
      miss($sformatf("SLOT_LIMIT in a flushed slot: %0d LATE releases seen, %0d expected",
                     model.reason_tally[REASON_LATE] - late_before, 4 * LANES));
    check_registers(READ_EXACT);

    // a close, or a second open, clears the mark
    dup_before  = lane_duplicates();
    late_before = model.reason_tally[REASON_LATE];
    for (int lane = 0; lane < LANES; lane++) begin
      int slot;
      slot = slot_of(lane, 20);
      close_slot(slot);
      open_slot(slot, 3000);
      segment(slot, 2500, 100);
      segment(slot, 2950, 100);
      slot = slot_of(lane, 21);
      open_slot(slot, 2000);
      segment(slot, 1000, 500);
      segment(slot, 1900, 200);
    end
    wait_quiet(64);
    if (model.reason_tally[REASON_LATE] != late_before)
      miss($sformatf("%0d LATE releases after the flushed mark was cleared", model.reason_tally[REASON_LATE] - late_before));
    if (lane_duplicates() - dup_before != 2 * LANES)
      miss($sformatf("early bytes after a close or a second open: %0d duplicates counted, %0d expected",
                     lane_duplicates() - dup_before, 2 * LANES));
    check_registers(READ_EXACT);
  endtask

  task automatic run_timeout_race();
    longint late_before;
    watchdog_cycles = 60000;
    tb_value = 48'h0123_4560_0000;
    tb_gray  = gray(tb_value);
    start_engine();
    cfg_write(REG_TIMEOUT, 2);
    cfg_write(REG_SCAN_INTERVAL, 1);

    // fillers for every slot against the scan's direction, so that the scan
    // must cross them: slots it reaches first are flushed, the rest filled
    note("timeouts against gap fills");
    hold_entries(0, 256, 1);
    wait_quiet(64);
    model.retire(cycle, 1);
    clear_first_reasons();
    step_time(2);
    for (int k = 255; k >= 0; k--)
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        slot = slot_of(lane, k);
        segment(slot, next_seq[slot], 50);
      end
    wait_quiet(64);
    wait_flushed(1200);
    print_race_outcomes(0, 256, "gap fills");

    // walks of about 190 hops on two slots of each lane, with the time step
    // taken while they run, so that the scan finds their slots held
    note("timeouts against walks");
    hold_entries(16, 2, 200);
    wait_quiet(64);
    model.retire(cycle, 1);
    late_before = model.reason_tally[REASON_LATE];
    for (int k = 16; k < 18; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        slot = slot_of(lane, k);
        segment(slot, next_seq[slot] + 32'(100 * 190), 50);
      end
    wait_sent();
    step_time(2);
    wait_quiet(64);
    wait_flushed(4000);
    wait_quiet(64);
    $display("walks: timeout flush first in %0d slots, walk first in %0d slots",
             model.reason_tally[REASON_LATE] - late_before, 8 - (model.reason_tally[REASON_LATE] - late_before));
    close_range(0, 256, 4'hF);
    wait_quiet(64);
    late_after_timeout();
    close_range(20, 2, 4'hF);
    check_registers(READ_EXACT);
  endtask

  // ---------------------------------------------------------------------
  // All 1,024 entries of one lane in use

  task automatic run_entry_exhaustion();
    int        x;
    int        y;
    bit [31:0] e;
    bit [31:0] ey;
    int        x3;
    bit [31:0] e3;
    int        z3;
    int        h3;
    bit [31:0] eh;
    watchdog_cycles = 90000;
    start_engine();

    // keep SLOT_LIMIT out of the way: the full slot must see only NO_ENTRY
    cfg_write(REG_ENTRY_LIMIT, 32'h7FF, 0, 4);
    x  = slot_of(1, 10);
    y  = slot_of(1, 11);
    e  = rng.next();
    ey = rng.next();
    x3 = slot_of(3, 10);
    e3 = rng.next();
    z3 = slot_of(3, 13);
    h3 = slot_of(3, 14);
    eh = rng.next();
    open_slot(x, e);
    open_slot(y, ey);
    open_slot(x3, e3);
    open_in_order(40, 8, 4'b1101);

    // lane 3 also holds four entries in z3, which expects 0, and two in h3
    open_slot(z3, 0);
    segment(z3, 100, 10);
    segment(z3, 120, 10);
    segment(z3, 140, 10);
    segment(z3, 200, 10);
    open_slot(h3, eh);
    segment(h3, eh + 100, 10);
    segment(h3, eh + 120, 10);

    // entries of 10 bytes with holes of 10 between, on lane 1 and lane 3
    note("filling lanes 1 and 3");
    for (int i = 0; i < 1022; i++) begin
      segment(x, e + 32'(100 + 20 * i), 10, i < 980 ? 0 : 80);
      if (i < 1016)
        segment(x3, e3 + 32'(100 + 20 * i), 10, i < 980 ? 0 : 80);
      if (i % 4 == 0)
        for (int lane = 0; lane < LANES; lane++)
          if (lane != 1) begin
            int slot;
            int count;
            slot  = slot_of(lane, 40 + (i / 4) % 8);
            count = rng.range(1, 512);
            segment(slot, next_seq[slot], count);
            next_seq[slot] += 32'(count);
          end
    end
    wait_quiet(80);
    model.retire(cycle, 1);
    $display("lane 1 holds %0d entries, lane 3 %0d", model.lane_held(1), model.lane_held(3));

    // ten parts with two entries free: the first two take them and the other
    // eight pass with NO_ENTRY, the last with keep_cell clear
    note("last two entries and parts without one");
    segment(x, e + 32'(100 + 20 * 500 + 5), 200, 80);
    wait_quiet(80);
    $display("lane 1 holds %0d entries", model.lane_held(1));

    // LANE_PASSED counts NO_ENTRY parts on their own, then closed slots
    // and SLOT_LIMIT segments
    note("NO_ENTRY parts on lane 3");
    segment(x3, e3 + 32'(100 + 20 * 600 + 5), 200, 80);
    wait_quiet(80);
    cfg_read(REG_LANE_BASE + 24 + LANE_PASSED, READ_EXACT);
    wait_quiet(16);
    segment(slot_of(3, 12), rng.next(), 100, 80);
    wait_quiet(80);
    cfg_read(REG_LANE_BASE + 24 + LANE_PASSED, READ_EXACT);
    cfg_write(REG_ENTRY_LIMIT, 4, 0, 4);
    wait_quiet(16);
    segment(x3, e3 + 32'(100 + 20 * 700 + 5), 5, 80);
    wait_quiet(80);
    cfg_read(REG_LANE_BASE + 24 + LANE_PASSED, READ_EXACT);
    wait_quiet(16);
    cfg_write(REG_ENTRY_LIMIT, 32'h7FF, 0, 4);
    wait_quiet(80);

    // Four held parts with two entries free: 90-99 and 110-119 take the
    // reserved pair, 130-139 and 150-159 pass with NO_ENTRY, and only
    // 110-119 has keep_cell clear.
    note("split reservation on lane 3");
    close_slot(h3, 80);
    wait_quiet(80);
    $display("lane 3 holds %0d entries", model.lane_held(3));
    ledger_start(z3, 0);
    segment(z3, 90, 70, 80);
    wait_quiet(80);
    check_registers(READ_EXACT);

    // the list must still be whole: the fill releases up to 130 and stops
    close_slot(x3, 80);
    wait_quiet(80);
    segment(z3, 0, 90, 80);
    wait_quiet(80);
    ledger_expect(0, 140, 1, "split reservation");
    ledger_expect(140, 150, 0, "split reservation");
    ledger_expect(150, 160, 1, "split reservation");
    ledger_expect(160, 210, 0, "split reservation");
    segment(z3, 130, 10);
    segment(z3, 150, 50);
    wait_quiet(80);
    ledger_expect(130, 140, 2, "split reservation, 130-139 sent again");
    ledger_expect(140, 150, 1, "split reservation");
    ledger_expect(150, 160, 2, "split reservation, 150-159 sent again");
    ledger_expect(160, 210, 1, "split reservation");
    ledger_slot = -1;
    close_slot(z3);
    check_registers(READ_EXACT);

    note("no entry left");
    segment(y, ey + 100, 20, 80);
    segment(y, ey, 30, 80);
    segment(x, e, 100, 80);
    for (int i = 0; i < 64; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        int count;
        slot  = lane == 1 ? y : slot_of(lane, 40 + i % 8);
        count = rng.range(1, 512);
        segment(slot, next_seq[slot] + (lane == 1 ? ey + 30 - next_seq[slot] : 0), count);
        if (lane == 1)
          ey = ey + 32'(count);
        else
          next_seq[slot] += 32'(count);
      end
    wait_quiet(80);
    cfg_read(REG_LANE_BASE + 8 + LANE_PASSED, READ_EXACT);
    wait_quiet(16);

    note("closing the full slot");
    close_slot(x, 80);
    wait_quiet(80);
    open_slot(x, e, 80);
    segment(x, e + 100, 50, 80);
    segment(x, e, 100, 80);
    close_slot(x);
    close_slot(y);
    close_slot(x3);
    close_range(40, 8, 4'b1101);
    check_registers(READ_EXACT);
    free_count_after_walk();
  endtask

  // ---------------------------------------------------------------------
  // A long walk on one slot while in-order traffic runs elsewhere

  // in-order segments back to back on slot k of every lane
  task automatic in_order_burst(int k, int segments);
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < segments; n++) begin
        int slot;
        int count;
        slot  = slot_of(lane, k);
        count = rng.range(1, 512);
        segment(slot, next_seq[slot], count);
        next_seq[slot] += 32'(count);
      end
  endtask

  task automatic run_long_walk();
    int        a[LANES];
    bit [31:0] e[LANES];
    longint    lanes_before[LANES];
    longint    window;
    real       worst;
    watchdog_cycles = 40000;
    rel_policy      = READY_HIGH;
    grant_policy    = READY_HIGH;
    start_engine();

    open_probes(4'hF);
    note("building a list of 300 entries on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      a[lane] = slot_of(lane, 5);
      e[lane] = rng.next();
      open_slot(a[lane], e[lane]);
    end
    for (int i = 0; i < 300; i++)
      for (int lane = 0; lane < LANES; lane++)
        segment(a[lane], e[lane] + 32'(100 + 20 * i), 10);
    open_in_order(64, 32, 4'hF);
    wait_quiet(64);

    // The walk goes 290 entries deep and three more descriptors of the slot
    // wait behind it. Slot k 69 of the lane differs from the walking slot
    // in one bit of its number, and bursts of four in-order segments for it,
    // behind two and then three waiting descriptors, must not wait for the
    // walk.
    note("long walks with in-order traffic on other slots");
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 3; n++)
        segment(a[lane], e[lane] + 32'(n == 0 ? 100 + 20 * 290 + 10 : 100 + 20 * (299 + n)), 10);
    in_order_burst(69, 4);
    for (int lane = 0; lane < LANES; lane++)
      segment(a[lane], e[lane] + 32'(100 + 20 * 302), 10);
    in_order_burst(69, 4);
    producing = 1;
    fork
      produce_in_order(64, 32, 4'hF);
    join_none
    cycles(60);
    window = 400;
    foreach (lanes_before[l])
      lanes_before[l] = lane_measured[l];
    cycles(int'(window));
    worst = 0.0;
    foreach (lanes_before[l]) begin
      longint taken;
      real    per_segment;
      taken       = lane_measured[l] - lanes_before[l];
      per_segment = taken > 0 ? real'(window) / real'(taken) : real'(window);
      $display("lane %0d during the walk: %0d in-order segments in %0d cycles, %.3f cycles each", l, taken, window, per_segment);
      if (per_segment > worst)
        worst = per_segment;
    end
    $display("FIGURE walk_inorder_cycles_per_segment %.3f", worst);
    if (worst > 4.0)
      miss($sformatf("in-order traffic took %.3f cycles a segment in one lane during a walk; each lane accepts one every four", worst));
    producing = 0;
    wait_quiet(64);

    note("filling the gaps at the heads");
    for (int lane = 0; lane < LANES; lane++)
      segment(a[lane], e[lane], 100);
    wait_quiet(64);
    for (int lane = 0; lane < LANES; lane++)
      close_slot(a[lane]);
    latency_probe(4'hF, "a long walk");

    // Three slots of each lane walk at once. Two segments split into three
    // held parts each and the third is a duplicate, so that every walker
    // ends a walk while the others run.
    note("three walks at once on every lane with in-order traffic on other slots");
    begin
      int        walk_slot[12];
      bit [31:0] walk_base[12];
      for (int w = 0; w < 12; w++) begin
        walk_slot[w] = slot_of(w % LANES, 6 + w / LANES);
        walk_base[w] = rng.next();
        open_slot(walk_slot[w], walk_base[w]);
      end
      for (int i = 0; i < 160; i++)
        for (int w = 0; w < 12; w++)
          segment(walk_slot[w], walk_base[w] + 32'(100 + 20 * i), 10);
      wait_quiet(64);

      producing = 1;
      fork
        produce_in_order(64, 32, 4'hF);
      join_none
      cycles(60);
      for (int w = 0; w < 8; w++)
        segment(walk_slot[w], walk_base[w] + 32'(100 + 20 * (150 - 20 * (w / LANES)) + 5), 60);

      // the third walk of each lane ends on a duplicate, whose cell it returns
      for (int w = 8; w < 12; w++)
        segment(walk_slot[w], walk_base[w] + 32'(100 + 20 * 110), 10);

      // measure once the walking segments are in, while the walks run
      cycles(60);
      foreach (lanes_before[l])
        lanes_before[l] = lane_measured[l];
      cycles(200);
      foreach (lanes_before[l]) begin
        longint taken;
        taken = lane_measured[l] - lanes_before[l];
        $display("lane %0d during three walks: %0d in-order segments in 200 cycles", l, taken);
        if (taken < 50)
          miss($sformatf("lane %0d took %0d in-order segments in 200 cycles during three walks; each lane accepts one every four",
                         l, taken));
      end
      producing = 0;
      wait_quiet(64);
      latency_probe(4'hF, "three walks");

      // Again with the order turned, so that the third walker of each lane
      // splits a segment and the first ends on a duplicate.
      note("three walks at once on every lane, the duplicate first");
      for (int w = 0; w < 4; w++)
        segment(walk_slot[w], walk_base[w] + 32'(100 + 20 * 50), 10);
      for (int w = 4; w < 12; w++)
        segment(walk_slot[w], walk_base[w] + 32'(100 + 20 * (60 + 10 * (w / LANES)) + 5), 60);
      wait_quiet(64);
      third_walker_return(walk_slot[0], walk_base[0], walk_slot[4], walk_base[4], walk_slot[8], walk_base[8]);

      // fill each head gap, then flush the lists with a close
      note("filling the head gaps of the walked slots");
      for (int w = 0; w < 12; w++)
        segment(walk_slot[w], walk_base[w], 100);
      wait_quiet(64);
      latency_probe(4'hF, "head gap fills");
      for (int w = 0; w < 12; w++)
        close_slot(walk_slot[w]);
      wait_quiet(64);
      for (int w = 0; w < 12; w++)
        reopen_probe(walk_slot[w], "its list was walked and closed");
    end
    close_range(64, 32, 4'hF);
    close_range(PROBE_K, 1, 4'hF);
    walker_handles_last_bank();
    check_registers(READ_EXACT);
  endtask

  // ---------------------------------------------------------------------
  // Scenarios of the protocol models' counterexamples

  // segment with offset 0 from a fresh cell; returns the cell
  task automatic model_segment(int slot, bit [31:0] seq, int count, int gap, output int p);
    take_cell(p);
    push(make_desc(KIND_SEGMENT, 0, 0, slot, seq, count, 0, p, int'(rng.next() % 256),
                   39'({rng.next(), rng.next()})), gap);
  endtask

  task automatic scenario_start(int limit);
    wait_quiet(80);
    cfg_write(REG_TIMEOUT, 0, 0, 4);
    cfg_write(REG_ENTRY_LIMIT, limit, 0, 4);
    wait_quiet(16);
    model.retire(cycle, 1);
  endtask

  // entries of 10 bytes with holes of 10 between, from base + 100
  task automatic hold_list(int slot, bit [31:0] base, int entries);
    open_slot(slot, base);
    for (int i = 0; i < entries; i++)
      segment(slot, base + 32'(100 + 20 * i), 10);
  endtask

  // cases of the lane pipeline model, all on lane 0 so that they share its banks
  task automatic lane_cases();
    int        w;
    int        s1;
    int        t1;
    int        u1;
    int        a1;
    int        b1;
    bit [31:0] wb;
    bit [31:0] sb;
    bit [31:0] tb;
    bit [31:0] ub;
    bit [31:0] ab;
    bit [31:0] bb;
    w  = slot_of(0, 30);
    s1 = slot_of(0, 31);
    t1 = slot_of(0, 32);
    u1 = slot_of(0, 33);
    a1 = slot_of(0, 34);
    b1 = slot_of(0, 35);
    wb = rng.next();
    sb = rng.next();
    tb = rng.next();
    ub = rng.next();
    ab = rng.next();
    bb = rng.next();
    cfg_write(REG_ENTRY_LIMIT, 32'h400, 0, 4);

    // an append and a duplicate that commit while the walk holds the banks
    hold_list(w, wb, 300);
    open_slot(s1, sb);
    segment(s1, sb + 100, 10);
    segment(s1, sb + 110, 10);
    wait_quiet(64);
    segment(w, wb + 32'(100 + 20 * 290 + 10), 10);
    segment(s1, sb, 5);
    segment(s1, sb + 105, 10);
    wait_quiet(64);
    close_slot(s1);

    // a part inserted by a walk, then the gap fill at once
    hold_list(t1, tb, 2);
    wait_quiet(64);
    segment(t1, tb + 105, 20);
    segment(t1, tb, 100);
    wait_quiet(64);

    // keep_cell of the first part is settled only when the rest proves covered
    open_slot(u1, ub);
    segment(u1, ub + 10, 10);
    segment(u1, ub + 20, 10);
    segment(u1, ub, 30);
    wait_quiet(64);

    // appends to B while a walk of A holds read data
    hold_list(a1, ab, 40);
    open_slot(b1, bb);
    wait_quiet(64);
    segment(a1, ab + 32'(100 + 20 * 35 + 10), 10);
    for (int i = 0; i < 8; i++)
      segment(b1, bb + 32'(50 + 20 * i), 10);
    wait_quiet(64);

    // descriptors of the walking slot wait while other slots go ahead
    segment(a1, ab + 32'(100 + 20 * 30 + 10), 10);
    segment(a1, ab + 32'(100 + 20 * 40), 10);
    segment(a1, ab + 32'(100 + 20 * 41), 10);
    for (int k = 40; k < 44; k++) begin
      open_slot(slot_of(0, k), 32'(k) << 20);
      segment(slot_of(0, k), 32'(k) << 20, 100);
    end
    wait_quiet(64);

    segment(w, wb, 100);
    segment(a1, ab, 100);
    segment(b1, bb, 50);
    wait_quiet(64);
    close_slot(w);
    close_slot(s1);
    close_slot(t1);
    close_slot(u1);
    close_slot(a1);
    close_slot(b1);
    for (int k = 40; k < 44; k++)
      close_slot(slot_of(0, k));
    wait_quiet(64);
  endtask

  task automatic run_models();
    int        a_slot;
    int        b_slot;
    int        a2_slot;
    int        b2_slot;
    bit [31:0] e;
    int        p;
    int        q;
    int        r;
    watchdog_cycles = 40000;
    start_engine();
    a_slot  = 12'h004;
    b_slot  = 12'h008;
    a2_slot = 12'h006;
    b2_slot = 12'h00A;
    e      = 32'hFFFF_FFFE;

    // Parts: a third held part with no entry left, on lane 0 and a step
    // behind on lane 2. The free count is known only after 64 idle cycles,
    // so the last appends wait.
    note("scenario parts");
    scenario_start(32'h400);
    open_slot(a_slot, e);
    open_slot(b_slot, 32'h0);
    open_slot(a2_slot, e);
    open_slot(b2_slot, 32'h0);
    for (int k = 1; k <= 1020; k++) begin
      model_segment(b_slot, 32'(2 * k), 1, k > 990 ? 80 : 0, p);
      model_segment(b2_slot, 32'(2 * k), 1, 0, p);
    end
    model_segment(a_slot, 32'h0000_0000, 1, 80, p);
    model_segment(a2_slot, 32'h0000_0000, 1, 0, p);
    model_segment(a_slot, 32'h0000_0002, 1, 80, q);
    model_segment(a2_slot, 32'h0000_0002, 1, 0, q);
    wait_quiet(80);
    model_segment(a_slot, 32'hFFFF_FFFF, 5, 80, r);
    model_segment(a2_slot, 32'hFFFF_FFFF, 5, 0, r);
    wait_quiet(80);

    // both limits apply: no entry free and the slot at ENTRY_LIMIT
    cfg_write(REG_ENTRY_LIMIT, 4, 0, 4);
    model_segment(a_slot, 32'h0000_0004, 1, 80, p);
    model_segment(a2_slot, 32'h0000_0004, 1, 0, p);
    wait_quiet(80);
    cfg_read(REG_LANE_BASE + LANE_PASSED, READ_EXACT);
    cfg_read(REG_LANE_BASE + 16 + LANE_PASSED, READ_EXACT);
    second_walker_without_entry(a_slot, b_slot);
    close_slot(a_slot, 80);
    close_slot(b_slot, 80);
    close_slot(a2_slot);
    close_slot(b2_slot);
    wait_quiet(80);

    // limit: one segment takes the slot past ENTRY_LIMIT
    note("scenario limit");
    scenario_start(2);
    open_slot(a_slot, e);
    model_segment(a_slot, 32'h0000_0000, 1, 0, p);
    model_segment(a_slot, 32'hFFFF_FFFF, 3, 0, q);
    model_segment(a_slot, e, 1, 0, r);
    close_slot(a_slot);
    wait_quiet(80);

    // hold: a held part that the in-order release makes contiguous
    note("scenario hold");
    scenario_start(32'h400);
    open_slot(a_slot, e);
    model_segment(a_slot, 32'hFFFF_FFFF, 1, 0, p);
    model_segment(a_slot, 32'hFFFF_FFFC, 5, 0, q);
    close_slot(a_slot);
    wait_quiet(80);

    // window: a byte half the sequence space after expected
    note("scenario window");
    scenario_start(32'h400);
    open_slot(a_slot, 32'h0);
    model_segment(a_slot, 32'h8000_0000, 1, 0, p);
    close_slot(a_slot);
    wait_quiet(80);

    // a commit whose link writes wait behind a long walk on the same lane
    note("lane case: commit while a walk holds the link banks");
    open_probes(4'hF);
    lane_cases();
    latency_probe(4'h1, "the lane cases");
    reopen_probe(slot_of(0, 34), "its descriptors waited behind its walk");

    // descriptors of one slot back to back, against the slot lock
    note("back-to-back descriptors of one slot");
    for (int lane = 0; lane < LANES; lane++) begin
      int        slot;
      bit [31:0] base;
      slot = slot_of(lane, 7);
      base = rng.next();
      open_slot(slot, base);
      segment(slot, base + 300, 100);
      segment(slot, base + 100, 100);
      segment(slot, base + 200, 100);
      segment(slot, base, 100);
      segment(slot, base + 350, 100);
      close_slot(slot);
      open_slot(slot, base);
      segment(slot, base, 10);
      close_slot(slot);
    end
    latency_probe(4'hF, "back-to-back descriptors of one slot");
    for (int lane = 0; lane < LANES; lane++)
      reopen_probe(slot_of(lane, 7), "its own descriptors waited for the slot lock");
    close_range(PROBE_K, 1, 4'hF);
    wait_quiet(64);
    check_registers(READ_EXACT);
  endtask

  `include "tre_tb_limits.svh"
  `include "tre_tb_walker_cases.svh"
  `include "tre_tb_corner_cases.svh"
