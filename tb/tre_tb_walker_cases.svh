// Walker and free-list cases

  // ---------------------------------------------------------------------
  // The second walker of lane 0 runs out of entries

  // Lane 0 must hold b_slot's list of 1,020 single bytes at 2, 4, 6 and so
  // on (expected 0) and a_slot's four entries, with no entry free. The first
  // walker takes a long walk deep into b_slot, which holds two parts, and
  // meanwhile the second walker cuts a segment into three held parts with
  // the last two entries free: two take its reservation and the third, an
  // append, passes with NO_ENTRY while the second part is still pending.
  // The first walker's two parts keep the model's free count equal to the
  // lane's while both walks run.
  task automatic second_walker_without_entry(int a_slot, int b_slot);
    int        s_slot;
    bit [31:0] sb;
    note("second walker of lane 0 out of entries");
    s_slot = slot_of(0, 50);
    sb     = rng.next();
    wait_quiet(80);
    cfg_write(REG_ENTRY_LIMIT, 32'h400, 0, 4);
    wait_quiet(16);

    // free six entries: a_slot's four, and the two at the head of b_slot
    close_slot(a_slot, 80);
    segment(b_slot, 0, 2, 80);
    segment(b_slot, 3, 1, 80);

    // two entries in the short list, four left free
    open_slot(s_slot, sb, 80);
    segment(s_slot, sb + 100, 10, 80);
    segment(s_slot, sb + 120, 10, 80);
    wait_quiet(80);
    $display("lane 0 holds %0d entries before the two walks", model.lane_held(0));

    // the long walk first, then the split on the second walker
    segment(b_slot, 1001, 3, 80);
    segment(s_slot, sb + 90, 50, 80);
    wait_quiet(80);
    $display("lane 0 holds %0d entries after the two walks", model.lane_held(0));
    if (model.lane_held(0) != 1024)
      miss($sformatf("second walker case: lane 0 holds %0d entries in the model, the case needs all 1024",
                     model.lane_held(0)));
    close_slot(s_slot, 80);
    wait_quiet(80);
  endtask

  // ---------------------------------------------------------------------
  // Return of the third walker against other returns

  // The first two walkers of lane 0 walk to duplicates of entries 30 and 24
  // to 26 of their lists while the third walks to one of entries 6 to 13,
  // and in-order duplicates of other slots keep the intake returning cells.
  // The third walker gets the entry token only when the other two leave it,
  // and in some of these depths its return loses the lane's return port in
  // its first cycle (depths 9 to 11 did when the case was written). The
  // cell must still go back exactly once.
  task automatic third_walker_return(int slot_first, bit [31:0] base_first, int slot_second,
                                     bit [31:0] base_second, int slot_third, bit [31:0] base_third);
    note("third walker of lane 0 ends on a duplicate among other returns");
    cycles(300);
    for (int depth = 6; depth < 14; depth++) begin
      segment(slot_first, base_first + 32'(100 + 20 * 30), 10);
      segment(slot_second, base_second + 32'(100 + 20 * (24 + (depth + 1) % 3)), 10);
      segment(slot_third, base_third + 32'(100 + 20 * depth), 10);
      for (int n = 0; n < 48; n++) begin
        int slot;
        slot = slot_of(0, 64 + n % 8);
        segment(slot, next_seq[slot] - 32'(600 + n), 100);
      end

      // dropped duplicates leave nothing to wait for, so let the walks end
      wait_quiet(64);
      cycles(300);
    end
  endtask

  // ---------------------------------------------------------------------
  // Free count behind a walk that ends on a duplicate

  // Lane 0 holds 1,022 entries: a_slot's 1,020 single bytes at 2, 4, 6 and
  // so on, and b_slot's two. A duplicate of one of a_slot's entries walks
  // to it with the last two entries reserved and drops at its end, so the
  // ports show nothing. An out-of-order segment for p_slot, whose list is
  // empty, follows it after each gap. It may pass whole with NO_ENTRY until
  // SETTLE_CYCLES after the walk started, and must be held after that, so
  // every gap here accepts both.
  task automatic free_count_after_walk();
    int        a_slot;
    int        b_slot;
    int        p_slot;
    bit [31:0] eb;
    bit [31:0] ep;
    int        depth[6]  = '{500, 500, 500, 500, 50, 50};
    int        gap[6]    = '{64, 101, 1001, 1101, 101, 151};
    string     outcome;
    note("free count behind a walk to a duplicate on lane 0");
    a_slot = slot_of(0, 20);
    b_slot = slot_of(0, 21);
    p_slot = slot_of(0, 22);
    eb     = rng.next();
    ep     = rng.next();
    wait_quiet(80);
    cfg_write(REG_ENTRY_LIMIT, 32'h7FF, 0, 4);
    wait_quiet(16);

    // fill lane 0 to two entries free, the last 24 entries on an idle lane
    open_slot(a_slot, 0);
    open_slot(b_slot, eb);
    open_slot(p_slot, ep);
    segment(b_slot, eb + 100, 10);
    segment(b_slot, eb + 120, 10);
    for (int i = 1; i <= 1020; i++)
      segment(a_slot, 32'(2 * i), 1, i > 996 ? 64 : 0);
    wait_quiet(80);
    model.retire(cycle, 1);
    $display("lane 0 holds %0d entries before the walks", model.lane_held(0));
    if (model.lane_held(0) != 1022)
      miss($sformatf("free count case: lane 0 holds %0d entries in the model, the case needs 1022",
                     model.lane_held(0)));

    foreach (gap[i]) begin
      longint walk_cycle;
      longint probe_cycle;

      // send the duplicate, then the probe a gap after it
      segment(a_slot, 32'(2 * depth[i]), 1, 80);
      segment(p_slot, ep + 100, 10, gap[i] - 1);
      wait_sent();
      walk_cycle  = model.tracks[a_slot].ops[$].cycle;
      probe_cycle = model.tracks[p_slot].ops[$].cycle;
      wait_quiet(16);
      outcome = model.tracks[p_slot].held() > 0 ? "held" : "NO_ENTRY";
      $display("walk of %0d entries, probe %0d cycles after it: %s", depth[i], probe_cycle - walk_cycle, outcome);

      // let the walk end, then free the probe's entry
      if (2 * depth[i] + 100 > gap[i])
        cycles(2 * depth[i] + 100 - gap[i]);
      close_slot(p_slot, 64);
      open_slot(p_slot, ep);
      wait_quiet(16);
    end

    close_slot(a_slot, 80);
    close_slot(b_slot, 80);
    close_slot(p_slot, 80);
    wait_quiet(80);
    check_registers(READ_EXACT);
  endtask
