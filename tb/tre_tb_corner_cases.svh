// Compare, trim, bank and test-mode cases

  // ---------------------------------------------------------------------
  // A TIMEOUT whose high byte is above time_now's

  // With time_now below 0x0100 and TIMEOUT 0x0100, the expiry limit wraps
  // below zero on the high bytes alone, because the low byte of time_now is
  // above the TIMEOUT's. No timer can expire for 256 steps, so every slot
  // keeps its entries over two scan passes. A TIMEOUT of 2 then flushes them.
  task automatic timeout_high_byte();
    int steps;
    note("TIMEOUT 0x0100 with time_now below it");
    steps = model.time_base.step_cycles.size();
    if (steps % 65536 >= 16'h00F0)
      miss($sformatf("stimulus: time_now at 0x%04h, the case needs it below 0x00F0", steps % 65536));
    cfg_write(REG_TIMEOUT, 32'h0100);
    cfg_write(REG_SCAN_INTERVAL, 4);
    hold_entries(210, 4, 2);
    wait_quiet(64);
    model.retire(cycle, 1);
    step_time(2);
    $display("time_now at 0x%04h, TIMEOUT 0x0100", model.time_base.step_cycles.size() % 65536);
    cycles(2 * 256 * 4 + 200);
    wait_quiet(64);
    if (model.held_entries() != 2 * 4 * LANES)
      miss($sformatf("%0d of %0d entries left with TIMEOUT 0x0100 two steps after their timers were loaded",
                     model.held_entries(), 2 * 4 * LANES));
    cfg_write(REG_TIMEOUT, 2);
    wait_flushed(1200);
    close_range(210, 4, 4'hF);
    wait_quiet(64);
  endtask

  // ---------------------------------------------------------------------
  // Walker writes into the last handle bank

  // Lane 0 hands out its free entries last-in first-out, and entries 768 to
  // 1023 (the last link and handle bank) only once 768 are held at a time.
  // The fill slot holds 700 entries, so that the next ones come from that bank.
  // Two walks that end on duplicates deep in their lists keep the first two
  // walk contexts busy, and a third walk splits a segment into three held
  // parts, whose cell and offset the third context writes to the last bank.
  // The close releases them, and their cell, offset and flags must match.
  task automatic walker_handles_last_bank();
    int        busy_slot[2];
    bit [31:0] busy_base[2];
    int        split_slot;
    bit [31:0] split_base;
    int        fill_slot;
    bit [31:0] fill_base;
    note("three walks on lane 0 with entries from its last bank");
    for (int w = 0; w < 2; w++) begin
      busy_slot[w] = slot_of(0, 240 + w);
      busy_base[w] = rng.next();
      open_slot(busy_slot[w], busy_base[w]);
    end
    split_slot = slot_of(0, 242);
    split_base = rng.next();
    open_slot(split_slot, split_base);
    fill_slot = slot_of(0, 243);
    fill_base = rng.next();
    open_slot(fill_slot, fill_base);

    // build the lists, the long one last
    for (int i = 0; i < 40; i++)
      for (int w = 0; w < 2; w++)
        segment(busy_slot[w], busy_base[w] + 32'(100 + 20 * i), 10);
    for (int i = 0; i < 8; i++)
      segment(split_slot, split_base + 32'(100 + 20 * i), 10);
    for (int i = 0; i < 700; i++)
      segment(fill_slot, fill_base + 32'(100 + 20 * i), 10);
    wait_quiet(64);
    model.retire(cycle, 1);
    $display("lane 0 holds %0d entries", model.lane_held(0));
    if (model.lane_held(0) < 770)
      miss($sformatf("stimulus: lane 0 holds %0d entries, fewer than the 770 the case needs", model.lane_held(0)));

    // two duplicates 36 entries deep, then the split over three holes
    for (int w = 0; w < 2; w++)
      segment(busy_slot[w], busy_base[w] + 32'(100 + 20 * 35), 10);
    segment(split_slot, split_base + 32'(150), 50);
    wait_quiet(64);
    model.retire(cycle, 1);
    if (model.tracks[split_slot].held() != 11)
      miss($sformatf("slot %0d holds %0d entries after the split, expected 11", split_slot,
                     model.tracks[split_slot].held()));

    note("closing the walked slots and the long list");
    close_slot(split_slot);
    for (int w = 0; w < 2; w++)
      close_slot(busy_slot[w]);
    close_slot(fill_slot);
    wait_quiet(64, 8000);
  endtask

  // ---------------------------------------------------------------------
  // Segments half the sequence space from expected

  // A byte at expected + 2^31 or beyond counts as before expected. Each case
  // runs on its own slot of every lane, and the model gives the releases.
  task automatic half_space_cases();
    note("segments half the sequence space from expected");
    for (int lane = 0; lane < LANES; lane++) begin
      int        slot;
      bit [31:0] x;

      // far segment among held entries, then the gap fill
      slot = slot_of(lane, 245);
      x    = rng.next();
      open_slot(slot, x);
      segment(slot, x + 500, 16);
      segment(slot, x + 32'h8000_0000, 16);
      segment(slot, x, 10);
      close_slot(slot);

      // old bytes behind an entry just short of half the space
      slot = slot_of(lane, 246);
      x    = rng.next();
      open_slot(slot, x);
      segment(slot, x + 32'h7FFF_FFF0, 1);
      segment(slot, x - 16, 16);
      segment(slot, x, 4);
      close_slot(slot);

      // a segment across expected + 2^31 into an empty list keeps 12 bytes
      slot = slot_of(lane, 247);
      x    = rng.next();
      open_slot(slot, x);
      segment(slot, x + 32'h7FFF_FFF4, 16);
      segment(slot, x, 10);
      close_slot(slot);
    end
    wait_quiet(64);
  endtask

  // ---------------------------------------------------------------------
  // Timeouts against changes of TIMEOUT and time_now

  int reset_steps;

  function automatic int time_now();
    return (model.time_base.step_cycles.size() - reset_steps) % 65536;
  endfunction

  // one held entry in every slot, 50 bytes past expected
  task automatic hold_one_everywhere();
    for (int k = 0; k < SLOTS / LANES; k++)
      for (int lane = 0; lane < LANES; lane++)
        segment(slot_of(lane, k), next_seq[slot_of(lane, k)] + 50, 50);
    wait_quiet(64);
    model.retire(cycle, 1);
  endtask

  // flush every slot with TIMEOUT 1 once a step has passed, and move on expected
  task automatic flush_everywhere();
    cfg_write(REG_TIMEOUT, 1);
    wait_flushed(2 * 256 * 4 + 1200);
    foreach (next_seq[i])
      next_seq[i] += 100;
    wait_quiet(64);
  endtask

  // The scan must compare TIMEOUT with the difference of time_now and the
  // timer, not with time_now itself. With every slot held, the scan visits
  // a held slot whenever time_now or TIMEOUT changes.
  task automatic timeout_against_time_now(int limit);
    longint timeouts_before;
    note($sformatf("TIMEOUT %0d after a core reset, timers one step below it", limit));
    watchdog_cycles += 40000;
    core_reset_pulse(0, 0);
    wait_ready();
    reset_steps = model.time_base.step_cycles.size();
    cfg_write(REG_TIMEOUT, limit);
    step_time(limit - 1);
    for (int k = 0; k < SLOTS / LANES; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        next_seq[slot_of(lane, k)] = rng.next();
        open_slot(slot_of(lane, k), next_seq[slot_of(lane, k)]);
      end
    hold_one_everywhere();
    $display("time_now at %0d, timers at %0d, TIMEOUT %0d", time_now(), time_now(), limit);

    // no slot may flush before time_now reaches 2 x limit - 1
    timeouts_before = model.reason_tally[REASON_TIMEOUT];
    step_time(1);
    cycles(256 * 4 + 100);
    step_time(limit - 2);
    cycles(200);
    if (model.reason_tally[REASON_TIMEOUT] != timeouts_before)
      miss($sformatf("%0d slots flushed with TIMEOUT %0d before time_now reached %0d",
                     model.reason_tally[REASON_TIMEOUT] - timeouts_before, limit, 2 * limit - 1));
    step_time(1);
    wait_flushed(256 * 4 + 1200);
    foreach (next_seq[i])
      next_seq[i] += 100;
    wait_quiet(64);

    note("TIMEOUT written to time_now + 1 over timers at time_now");
    hold_one_everywhere();
    timeouts_before = model.reason_tally[REASON_TIMEOUT];
    cfg_write(REG_TIMEOUT, time_now() + 1);
    cycles(300);
    step_time(1);
    cycles(256 * 4 + 100);
    $display("time_now at %0d, timers one step below, TIMEOUT %0d", time_now(), time_now());
    if (model.reason_tally[REASON_TIMEOUT] != timeouts_before)
      miss($sformatf("%0d slots flushed one step after their timers with TIMEOUT %0d",
                     model.reason_tally[REASON_TIMEOUT] - timeouts_before, time_now()));
    flush_everywhere();
  endtask

  // Every slot holds an entry loaded at the present time_now, which stays,
  // so no TIMEOUT may flush one. TIMEOUT goes to 0 and back to 3, then
  // through 0 to 1 and from 0xFFFF, 0x8000 and 0x7FFF to 3.
  task automatic timeout_writes_without_step(int toggles);
    bit [31:0] pairs[5][2];
    longint    timeouts_before;
    note($sformatf("TIMEOUT written %0d times over timers at time_now", 2 * toggles));
    pairs = '{'{3, 0}, '{1, 0}, '{3, 16'hFFFF}, '{3, 16'h8000}, '{3, 16'h7FFF}};
    cfg_write(REG_TIMEOUT, 3);
    hold_one_everywhere();
    timeouts_before = model.reason_tally[REASON_TIMEOUT];
    for (int i = 0; i < toggles; i++) begin
      int which;
      which = i < toggles - 4 ? 0 : toggles - i;
      cfg_write(REG_TIMEOUT, pairs[which][1]);
      cycles(rng.range(50, 600));
      cfg_write(REG_TIMEOUT, pairs[which][0]);
      cycles(rng.range(50, 200));
    end
    cycles(100);
    if (model.reason_tally[REASON_TIMEOUT] != timeouts_before)
      miss($sformatf("%0d slots flushed on TIMEOUT writes with no step of time_now since their timers",
                     model.reason_tally[REASON_TIMEOUT] - timeouts_before));
    step_time(1);
    flush_everywhere();
    close_range(0, SLOTS / LANES, 4'hF);
    wait_quiet(64);
  endtask
