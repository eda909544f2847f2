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
