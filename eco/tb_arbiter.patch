--- a/tb/README.rst
+++ b/tb/README.rst
@@ -260,3 +260,54 @@
 keeps its cycle behavior. The test fails if the simulator does not build,
 the run stops, a kind of line is missing from the trace, or the trace
 differs from the reference.
+
+Return order of the ECO revision
+--------------------------------
+
+In the ECO revision the manager gives each lane slot to the lane queue that
+holds the most entries, and a tie to the first such lane at or after the
+round-robin pointer. Two windows of traffic check that order, and in this
+revision the ``overlap`` run ends with both, because the sign-off command
+takes at most twelve runs. Each window also stands as a run of its own for
+directed use (``+test=ret_fullest``, ``+test=ret_tiebreak``). On the base
+revision all three fail.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Window
+     - What it does
+   * - ``ret_fullest``
+     - For 1,200 cycles lane 0 takes a duplicate every four cycles, its full
+       rate, and lanes 1 to 3 take one now and then, so lane 0's queue is the
+       fullest. Round robin would make it wait for the other lanes' turns.
+   * - ``ret_tiebreak``
+     - 600 cycles of equal rates on every lane, 600 with lanes 1 to 3 at full
+       rate and lane 0 below it, and 600 with every lane near full rate in
+       random order, so that the fullest queues tie
+
+Before a window the writer takes every pointer, so the returns fill an empty
+free list and are granted again in its order. The neighbor returns pairs back
+to back throughout, so every other move is the neighbor's, and the grant
+order names the lane that won each lane slot and the pointers that it moved.
+The model ``ReturnOrder`` (``tb/tre_tb_retarb.svh``, part of ``tre_tb_pkg``)
+puts a duplicate's cell in its lane queue a fixed number of cycles after
+``desc_in`` took it, the same on every lane, and replays the arbiter. A
+window fails unless the replay gives exactly the grant order seen. The
+Interface document gives no return latency, so the replay tries the two
+starts that the first lane move allows and every start of the pointer. The
+windows are in ``tb/tre_tb_return_tests.svh``.
+
+The fixed latency holds only while a lane's duplicates are four or more
+cycles apart and no scan visit holds their slot. The windows therefore space
+them so and set ``SCAN_INTERVAL`` to 0xFFFF, and a window fails if two
+duplicates of a lane came closer. A window also fails when its traffic did
+not reach the rule: ``ret_fullest`` needs 20 lane slots in which the fill
+count overruled round robin, and ``ret_tiebreak`` 20 ties not won by the
+lowest-numbered tied lane and 10 such overrules.
+
+A lane takes a duplicate at most every four cycles, and even round robin
+serves a queue with up to two pointers within 8 cycles, so no queue holds
+more than three pointers in these windows. A full queue of eight is reached
+only while the manager holds all 8,192 pointers and moves one a cycle, and
+those returns are dropped, so the grant order cannot show them.
--- a/tb/tre_tb_pkg.sv
+++ b/tb/tre_tb_pkg.sv
@@ -1297,4 +1297,6 @@
     endfunction
   endclass
 
+  `include "tre_tb_retarb.svh"
+
 endpackage
--- /dev/null
+++ b/tb/tre_tb_retarb.svh
@@ -0,0 +1,288 @@
+// Return order model
+
+  localparam int ARB_ROUND_ROBIN = 0;
+  localparam int ARB_FULLEST     = 1;
+  localparam int FROM_NEIGHBOR   = LANES;
+
+  // With the neighbor never empty, every other move is the neighbor's, so
+  // the grant order of a window's returns gives the winner of each lane
+  // slot. The model puts a duplicate's cell in its lane queue a fixed
+  // latency after desc_in took it, the same on every lane, and replays the
+  // arbiter. The Interface gives no such latency, so the replay tries the
+  // two starts that the first lane move allows and every pointer start.
+  class ReturnOrder;
+    int     source[int];
+    longint accepted[int];
+    int     lane_ptrs[LANES][$];
+    int     order[$];
+
+    // lane slots seen: the lane that moved, or -1 where the neighbor took it
+    int     slot_lane[$];
+    int     slot_ptrs[$][$];
+
+    // figures of the replay that matched
+    int     slots;
+    int     start_offset;
+    int     pointer_start;
+    int     fill_decided;
+    int     ties;
+    int     ties_past_lowest;
+    int     ties_over_shorter;
+    int     fill_high[LANES];
+    int     wait_high;
+    int     pass_high;
+
+    function void clear();
+      source.delete();
+      accepted.delete();
+      foreach (lane_ptrs[l])
+        lane_ptrs[l].delete();
+      order.delete();
+      slot_lane.delete();
+      slot_ptrs.delete();
+    endfunction
+
+    function void lane_return(int ptr, int lane, longint cycle);
+      source[ptr]   = lane;
+      accepted[ptr] = cycle;
+      lane_ptrs[lane].push_back(ptr);
+    endfunction
+
+    function void neighbor_return(int ptr);
+      source[ptr] = FROM_NEIGHBOR;
+    endfunction
+
+    function void granted(int ptr);
+      if (source.exists(ptr))
+        order.push_back(ptr);
+    endfunction
+
+    function int lane_count();
+      int n;
+      n = 0;
+      foreach (lane_ptrs[l])
+        n += lane_ptrs[l].size();
+      return n;
+    endfunction
+
+    // Cut the grant order into moves of one requester, then take every
+    // other move from the first lane move on as a lane slot.
+    function bit parse(string what);
+      int move_src[$];
+      int move_ptrs[$][$];
+      int i;
+      int first;
+      int last;
+
+      // cut into moves of up to two pointers
+      i = 0;
+      while (i < order.size()) begin
+        int s;
+        int m[$];
+        s = source[order[i]];
+        m.push_back(order[i]);
+        i++;
+        if (i < order.size() && source[order[i]] == s) begin
+          m.push_back(order[i]);
+          i++;
+        end
+        move_src.push_back(s);
+        move_ptrs.push_back(m);
+      end
+
+      // keep every other move from the first lane move on
+      first = -1;
+      last  = -1;
+      foreach (move_src[j])
+        if (move_src[j] != FROM_NEIGHBOR) begin
+          if (first < 0)
+            first = j;
+          last = j;
+        end
+      if (first < 0) begin
+        miss($sformatf("%s: no lane pointer in the grant order", what));
+        return 0;
+      end
+      for (int j = first; j <= last; j++) begin
+        if ((j - first) % 2 == 1) begin
+          if (move_src[j] != FROM_NEIGHBOR || move_ptrs[j].size() != 2) begin
+            miss($sformatf("%s: move %0d after the first lane move should be a neighbor pair", what, j - first));
+            return 0;
+          end
+        end else if (move_src[j] == FROM_NEIGHBOR) begin
+          int none[$];
+          slot_lane.push_back(-1);
+          slot_ptrs.push_back(none);
+        end else begin
+          slot_lane.push_back(move_src[j]);
+          slot_ptrs.push_back(move_ptrs[j]);
+        end
+      end
+      return 1;
+    endfunction
+
+    // Replay one rule from one start and pointer. Returns the number of
+    // lane slots that match before the first difference.
+    function int replay(int rule, longint start, int pointer, bit record, output string why);
+      int     queue[LANES][$];
+      int     since[LANES][$];
+      int     next[LANES];
+      int     passed[LANES];
+      int     rr;
+      why = "";
+      rr  = pointer;
+      foreach (next[l]) begin
+        next[l]   = 0;
+        passed[l] = 0;
+      end
+      if (record) begin
+        fill_decided      = 0;
+        ties              = 0;
+        ties_past_lowest  = 0;
+        ties_over_shorter = 0;
+        wait_high         = 0;
+        pass_high         = 0;
+        foreach (fill_high[l])
+          fill_high[l] = 0;
+      end
+
+      for (int k = 0; k < slot_lane.size(); k++) begin
+        int fill[LANES];
+        int most;
+        int pick;
+        int turn;
+        int tied;
+        int lowest;
+        int take;
+
+        // admit the cells of duplicates taken by now
+        for (int l = 0; l < LANES; l++) begin
+          while (next[l] < lane_ptrs[l].size() && accepted[lane_ptrs[l][next[l]]] <= start + 2 * k) begin
+            queue[l].push_back(lane_ptrs[l][next[l]]);
+            since[l].push_back(k);
+            next[l]++;
+          end
+          fill[l] = queue[l].size();
+        end
+
+        // find round robin's choice
+        turn = -1;
+        for (int d = 0; d < LANES && turn < 0; d++)
+          if (fill[(rr + d) % LANES] > 0)
+            turn = (rr + d) % LANES;
+
+        // find the first of the fullest queues from the pointer on
+        most = 0;
+        foreach (fill[l])
+          if (fill[l] > most)
+            most = fill[l];
+        pick   = -1;
+        tied   = 0;
+        lowest = -1;
+        for (int d = 0; d < LANES; d++)
+          if (most > 0 && fill[(rr + d) % LANES] == most) begin
+            tied++;
+            if (pick < 0)
+              pick = (rr + d) % LANES;
+          end
+        for (int l = LANES - 1; l >= 0; l--)
+          if (most > 0 && fill[l] == most)
+            lowest = l;
+        if (rule == ARB_ROUND_ROBIN)
+          pick = turn;
+
+        if (record) begin
+          if (pick != turn)
+            fill_decided++;
+          if (tied > 1) begin
+            ties++;
+            if (pick != lowest)
+              ties_past_lowest++;
+            if (fill[turn] < most)
+              ties_over_shorter++;
+          end
+          foreach (fill[l]) begin
+            if (fill[l] > fill_high[l])
+              fill_high[l] = fill[l];
+            passed[l] = fill[l] > 0 && l != pick ? passed[l] + 1 : 0;
+            if (passed[l] > pass_high)
+              pass_high = passed[l];
+          end
+        end
+
+        // compare the winner and its pointers
+        if (pick < 0) begin
+          if (slot_lane[k] != -1) begin
+            why = $sformatf("lane slot %0d: every queue empty, but lane %0d moved", k, slot_lane[k]);
+            return k;
+          end
+          continue;
+        end
+        take = fill[pick] < 2 ? fill[pick] : 2;
+        if (slot_lane[k] != pick || slot_ptrs[k].size() != take || slot_ptrs[k][0] != queue[pick][0] ||
+            (take == 2 && slot_ptrs[k][1] != queue[pick][1])) begin
+          why = $sformatf("lane slot %0d: fills %0d %0d %0d %0d with the pointer at lane %0d give %0d of lane %0d, seen %0d of %s",
+                          k, fill[0], fill[1], fill[2], fill[3], rr, take, pick, slot_ptrs[k].size(),
+                          slot_lane[k] < 0 ? "the neighbor" : $sformatf("lane %0d", slot_lane[k]));
+          return k;
+        end
+        repeat (take) begin
+          if (record && k - since[pick][0] > wait_high)
+            wait_high = k - since[pick][0];
+          void'(queue[pick].pop_front());
+          void'(since[pick].pop_front());
+        end
+        rr = (pick + 1) % LANES;
+      end
+
+      for (int l = 0; l < LANES; l++)
+        if (next[l] < lane_ptrs[l].size() || queue[l].size() > 0) begin
+          why = $sformatf("lane %0d still holds pointers after the last lane slot", l);
+          return slot_lane.size() - 1;
+        end
+      return slot_lane.size();
+    endfunction
+
+    // A duplicate that follows another of its lane within four cycles waits
+    // at the lane's input, and the fixed latency no longer holds.
+    function bit spaced(string what);
+      for (int l = 0; l < LANES; l++)
+        for (int i = 1; i < lane_ptrs[l].size(); i++)
+          if (accepted[lane_ptrs[l][i]] - accepted[lane_ptrs[l][i - 1]] < 4) begin
+            miss($sformatf("%s: lane %0d took duplicates %0d cycles apart; the replay needs four or more", what, l,
+                           accepted[lane_ptrs[l][i]] - accepted[lane_ptrs[l][i - 1]]));
+            return 0;
+          end
+      return 1;
+    endfunction
+
+    // Returns 1 when the rule gives exactly the order seen, from some start.
+    function bit follows(int rule, output string why);
+      longint first;
+      int     best;
+      first = 64'h7FFF_FFFF_FFFF_FFFF;
+      foreach (accepted[p])
+        if (accepted[p] < first)
+          first = accepted[p];
+      best = -1;
+      why  = "";
+      for (int offset = 0; offset <= 1; offset++)
+        for (int pointer = 0; pointer < LANES; pointer++) begin
+          string reason;
+          int    good;
+          good = replay(rule, first + offset, pointer, 0, reason);
+          if (good == slot_lane.size()) begin
+            slots         = good;
+            start_offset  = offset;
+            pointer_start = pointer;
+            void'(replay(rule, first + offset, pointer, 1, reason));
+            return 1;
+          end
+          if (good > best) begin
+            best = good;
+            why  = reason;
+          end
+        end
+      return 0;
+    endfunction
+  endclass
--- /dev/null
+++ b/tb/tre_tb_return_tests.svh
@@ -0,0 +1,233 @@
+// Return arbitration runs
+
+  ReturnOrder return_order = new();
+  bit         order_returns;
+  bit         order_grants;
+  int         dup_lane[int];
+  longint     order_cycle;
+  bit [31:0]  dup_expected[LANES][8];
+  int         dup_turn[LANES];
+
+  // the bench's own cycle count moves in another block at the same edge
+  always @(posedge clk) begin : return_order_monitor
+    order_cycle = order_cycle + 1;
+    if (order_returns && desc_in_valid && desc_in_ready && d_kind(desc_in_data) == KIND_SEGMENT &&
+        dup_lane.exists(d_cell(desc_in_data)))
+      return_order.lane_return(d_cell(desc_in_data), dup_lane[d_cell(desc_in_data)], order_cycle);
+    if (order_returns && ret_valid != 2'b00 && ret_ready) begin
+      if (ret_valid[0])
+        return_order.neighbor_return(int'(ret_ptr[12:0]));
+      if (ret_valid[1])
+        return_order.neighbor_return(int'(ret_ptr[25:13]));
+    end
+    if (order_grants && grant_valid != 2'b00 && grant_ready) begin
+      if (grant_valid[0])
+        return_order.granted(int'(grant_ptr[12:0]));
+      if (grant_valid[1])
+        return_order.granted(int'(grant_ptr[25:13]));
+    end
+  end
+
+  // Take every pointer into the writer's pool and open eight slots on each
+  // lane, so that the free list is empty when a window starts.
+  task automatic return_window_setup();
+    watchdog_cycles = cycle + 40000;
+    order_returns   = 0;
+    order_grants    = 0;
+    rel_policy      = READY_HIGH;
+    grant_policy    = READY_HIGH;
+    note("granting every pointer to the writer");
+    while (pool.size() < POINTERS)
+      @(negedge clk);
+    grant_policy = READY_LOW;
+
+    // A scan visit holds its slot's lock for a few cycles and would hold a
+    // duplicate back, so the scan visits a slot only every 65,535 cycles.
+    cfg_write(REG_SCAN_INTERVAL, 32'hFFFF);
+    for (int lane = 0; lane < LANES; lane++) begin
+      dup_turn[lane] = 0;
+      for (int j = 0; j < 8; j++) begin
+        dup_expected[lane][j] = rng.next();
+        open_slot(slot_of(lane, 100 + j), dup_expected[lane][j]);
+      end
+    end
+    wait_quiet(64);
+  endtask
+
+  // a segment wholly before expected, whose cell the lane returns
+  task automatic return_dup(int lane, int gap);
+    int        p;
+    int        j;
+    int        count;
+    bit [31:0] seq;
+    take_cell(p);
+    j              = dup_turn[lane] % 8;
+    dup_turn[lane] = dup_turn[lane] + 1;
+    count          = rng.range(1, 300);
+    seq            = dup_expected[lane][j] - 32'(rng.range(count, 400));
+    dup_lane[p]    = lane;
+    push(make_desc(KIND_SEGMENT, 0, 0, slot_of(lane, 100 + j), seq, count, rng.range(0, 512 - count), p,
+                   int'(rng.next() % 256), 39'({rng.next(), rng.next()})), gap);
+  endtask
+
+  // keep each lane's duplicates four cycles apart
+  function automatic int spaced(int schedule[$], int lane);
+    for (int back = 1; back <= 3 && back <= schedule.size(); back++)
+      if (schedule[schedule.size() - back] == lane)
+        return -1;
+    return lane;
+  endfunction
+
+  // Send duplicates by a schedule of one lane or none per cycle while the
+  // neighbor returns pairs back to back, then grant everything and compare
+  // the grant order with the rule.
+  task automatic return_window(int schedule[$], string what, output bit matched);
+    int     gap;
+    int     neighbor;
+    string  why;
+    longint start;
+    return_order.clear();
+    dup_lane.delete();
+
+    // The neighbor must hold pairs from before the first lane return to after
+    // the last, and it takes every lane slot that finds the lanes empty.
+    neighbor = 2 * schedule.size() + 400;
+    neighbor = neighbor - neighbor % 2;
+    order_returns = 1;
+    ret_pairs     = 1;
+    for (int i = 0; i < neighbor; i++)
+      ret_queue.push_back('{ptr: pool.pop_back(), stale: 0});
+    cycles(40);
+
+    note($sformatf("%s: %0d cycles of duplicates", what, schedule.size()));
+    gap = 0;
+    foreach (schedule[c])
+      if (schedule[c] < 0)
+        gap++;
+      else begin
+        return_dup(schedule[c], gap);
+        gap = 0;
+      end
+    wait_quiet(64);
+    order_returns = 0;
+    ret_pairs     = 0;
+    if (return_order.lane_count() != dup_lane.size())
+      miss($sformatf("%s: %0d of %0d duplicates seen at desc_in", what, return_order.lane_count(), dup_lane.size()));
+
+    // grant everything back in free-list order
+    order_grants = 1;
+    grant_policy = READY_HIGH;
+    start        = cycle;
+    while (pool.size() < POINTERS && cycle - start < 6000)
+      @(negedge clk);
+    cycles(16);
+    order_grants = 0;
+    grant_policy = READY_LOW;
+    if (return_order.order.size() != neighbor + dup_lane.size())
+      miss($sformatf("%s: %0d of %0d returned pointers granted again", what, return_order.order.size(),
+                     neighbor + dup_lane.size()));
+
+    matched = 0;
+    if (!return_order.spaced(what) || !return_order.parse(what))
+      return;
+    if (!return_order.follows(ARB_FULLEST, why)) begin
+      string rr_why;
+      miss($sformatf("%s: the grant order does not follow the fill-count arbitration; %s", what, why));
+      if (return_order.follows(ARB_ROUND_ROBIN, rr_why)) begin
+        $display("%s: the grant order follows round-robin arbitration over all %0d lane slots", what,
+                 return_order.slots);
+        return_figures(what);
+      end
+      return;
+    end
+    matched = 1;
+    $display("%s: %0d lane slots match the fill-count arbitration (start offset %0d, pointer at lane %0d)",
+             what, return_order.slots, return_order.start_offset, return_order.pointer_start);
+    return_figures(what);
+  endtask
+
+  task automatic return_figures(string what);
+    $display("%s: the fill count overruled round robin in %0d slots; %0d ties, %0d not won by the lowest tied lane, %0d over a shorter queue at the pointer",
+             what, return_order.fill_decided, return_order.ties, return_order.ties_past_lowest,
+             return_order.ties_over_shorter);
+    $display("%s: largest fills %0d %0d %0d %0d; longest wait of a pointer %0d lane slots, of a queue with a pointer %0d",
+             what, return_order.fill_high[0], return_order.fill_high[1], return_order.fill_high[2],
+             return_order.fill_high[3], return_order.wait_high, return_order.pass_high);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Lane 0 takes a duplicate every four cycles, its full rate, while the
+  // other lanes take one now and then, so lane 0's queue is the fullest
+  // and round robin would keep it waiting for their turns.
+
+  task automatic fullest_window();
+    int schedule[$];
+    bit matched;
+    for (int c = 0; c < 1200; c++) begin
+      int pick;
+      pick = c % 4 == 0 ? 0 : -1;
+      for (int d = 0; d < 3 && pick < 0; d++)
+        if (rng.chance(60))
+          pick = spaced(schedule, 1 + (c + d) % 3);
+      schedule.push_back(pick);
+    end
+    return_window(schedule, "lane 0 fullest", matched);
+    if (matched && return_order.fill_decided < 20)
+      miss($sformatf("lane 0 fullest: the fill count overruled round robin in only %0d lane slots",
+                     return_order.fill_decided));
+  endtask
+
+  // Equal rates on every lane, then lanes 1 to 3 at their full rate and
+  // lane 0 below it, then every lane near its full rate in random order,
+  // so that the fullest queues tie and the pointer picks among them.
+
+  task automatic tiebreak_window();
+    int schedule[$];
+    bit matched;
+    for (int c = 0; c < 600; c++)
+      schedule.push_back(spaced(schedule, c % 4));
+    for (int c = 0; c < 600; c++)
+      if (c % 4 != 0)
+        schedule.push_back(rng.chance(85) ? spaced(schedule, c % 4) : -1);
+      else
+        schedule.push_back(rng.chance(35) ? spaced(schedule, 0) : -1);
+    for (int c = 0; c < 600; c++) begin
+      int pick;
+      int first;
+      pick  = -1;
+      first = rng.range(0, LANES - 1);
+      for (int d = 0; d < LANES && pick < 0; d++)
+        if (rng.chance(90))
+          pick = spaced(schedule, (first + d) % LANES);
+      schedule.push_back(pick);
+    end
+    return_window(schedule, "ties", matched);
+    if (matched && return_order.ties_past_lowest < 20)
+      miss($sformatf("ties: the pointer passed over a lower tied lane in only %0d lane slots",
+                     return_order.ties_past_lowest));
+    if (matched && return_order.fill_decided < 10)
+      miss($sformatf("ties: the fill count overruled round robin in only %0d lane slots", return_order.fill_decided));
+  endtask
+
+  task automatic run_ret_fullest();
+    start_engine();
+    return_window_setup();
+    fullest_window();
+    check_registers(READ_EXACT);
+  endtask
+
+  task automatic run_ret_tiebreak();
+    start_engine();
+    return_window_setup();
+    tiebreak_window();
+    check_registers(READ_EXACT);
+  endtask
+
+  // The sign-off command takes at most twelve runs, so in this revision the
+  // overlap run ends with both windows.
+  task automatic return_order_cases();
+    return_window_setup();
+    fullest_window();
+    tiebreak_window();
+    check_registers(READ_EXACT);
+  endtask
--- a/tb/tre_tb_tests.svh
+++ b/tb/tre_tb_tests.svh
@@ -13,7 +13,7 @@
     case (test_name)
       "workload":          run_workload();
       "full_rate":         run_full_rate();
-      "overlap":           run_overlap();
+      "overlap":           begin run_overlap(); return_order_cases(); end
       "config":            run_config();
       "ecc":               run_ecc();
       "core_reset":        run_core_reset();
@@ -23,11 +23,15 @@
       "entry_exhaustion":  run_entry_exhaustion();
       "long_walk":         run_long_walk();
       "models":            run_models();
+      "ret_fullest":       run_ret_fullest();
+      "ret_tiebreak":      run_ret_tiebreak();
       default:       miss($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
 
+  `include "tre_tb_return_tests.svh"
+
   // ---------------------------------------------------------------------
   // Shared traffic
 
