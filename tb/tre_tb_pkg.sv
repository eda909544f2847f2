// Engine reference model and scoreboard

package tre_tb_pkg;

  // descriptor kinds
  localparam int KIND_SEGMENT   = 0;
  localparam int KIND_OPEN      = 1;
  localparam int KIND_CLOSE     = 2;
  localparam int KIND_CFG_WRITE = 3;
  localparam int KIND_CFG_READ  = 4;

  // release reasons
  localparam int REASON_IN_ORDER    = 0;
  localparam int REASON_TIMEOUT     = 1;
  localparam int REASON_CLOSE       = 2;
  localparam int REASON_CLOSED_SLOT = 3;
  localparam int REASON_NO_ENTRY    = 4;
  localparam int REASON_SLOT_LIMIT  = 5;
  localparam int REASON_CFG_REPLY   = 6;
  localparam int REASON_LATE        = 7;

  // register map
  localparam int REG_ID                = 8'h00;
  localparam int REG_LANE_ENABLE       = 8'h01;
  localparam int REG_TIMEOUT           = 8'h02;
  localparam int REG_SCAN_INTERVAL     = 8'h03;
  localparam int REG_ENTRY_LIMIT       = 8'h04;
  localparam int REG_ECC_INJECT        = 8'h05;
  localparam int REG_TIME_LO           = 8'h06;
  localparam int REG_TIME_HI           = 8'h07;
  localparam int REG_FREE_COUNT        = 8'h08;
  localparam int REG_ECC_CORRECTED     = 8'h09;
  localparam int REG_ECC_UNCORRECTABLE = 8'h0A;
  localparam int REG_STALE_RETURNS     = 8'h0B;
  localparam int REG_LANE_BASE         = 8'h10;

  localparam int LANE_ACCEPTED   = 0;
  localparam int LANE_HELD       = 1;
  localparam int LANE_DUPLICATES = 2;
  localparam int LANE_PASSED     = 3;
  localparam int LANE_TIMEOUTS   = 4;

  localparam bit [31:0] ENGINE_ID = 32'h7E6E_0001;

  // Rules that the Protocol models document proposes in place of the
  // Interface document's wording. Each stays 0 until the Interface takes it.
  localparam bit ENTRIES_BEFORE_PARTS = 0;
  localparam bit LIMIT_COUNTS_PARTS   = 0;

  localparam int LANES          = 4;
  localparam int SLOTS          = 1024;
  localparam int LANE_ENTRIES   = 1024;
  localparam int POINTERS       = 8192;

  localparam longint HALF_SPACE = 64'h8000_0000;
  localparam longint TIME_SPAN  = 64'h1_0000;

  // pointer states as the bench sees them
  localparam byte PTR_FREE     = 0;
  localparam byte PTR_POOL     = 1;
  localparam byte PTR_ENGINE   = 2;
  localparam byte PTR_CONSUMER = 3;
  localparam byte PTR_LOST     = 4;

  // Margins in core cycles. The time-base path is six core cycles plus one
  // time-base cycle, so 14 covers it with the rounding of the bench's stamps.
  localparam longint TIME_LAG       = 14;
  localparam longint PROCESS_MAX    = 400;
  localparam longint RETIRE_AGE     = 4000;
  localparam longint FLUSH_SEARCH   = 3000;

  // A walk keeps its reserved pair until it ends and can run on after the
  // ports fall idle, so the lane's free count, FREE_COUNT and the lane
  // counters are final only this many cycles after a walk starts (Interface
  // document, Slots, Settling after the ports fall idle).
  localparam longint SETTLE_CYCLES  = 232000;

  // ---------------------------------------------------------------------
  // Miss reporting

  int     miss_count;
  int     miss_limit;
  longint now_cycle;

  function automatic void miss(string what);
    miss_count++;
    if (miss_count <= miss_limit)
      $display("BENCH FAIL cycle %0d: %s", now_cycle, what);
  endfunction

  function automatic void note(string what);
    $display("note cycle %0d: %s", now_cycle, what);
  endfunction

  // ---------------------------------------------------------------------
  // Descriptor fields

  function automatic bit [127:0] make_desc(int kind, int reason, bit keep, int slot, bit [31:0] seq,
                                           int count, int offset, int cell_ptr, int flags, bit [38:0] rsvd);
    bit [127:0] d;
    d = '0;
    d[127:125] = 3'(kind);
    d[124:122] = 3'(reason);
    d[121]     = keep;
    d[120:111] = 10'(slot);
    d[110:79]  = seq;
    d[78:69]   = 10'(count);
    d[68:60]   = 9'(offset);
    d[59:47]   = 13'(cell_ptr);
    d[46:39]   = 8'(flags);
    d[38:0]    = rsvd;
    return d;
  endfunction

  function automatic bit [127:0] make_cfg(int kind, int tag, int addr, bit [31:0] data, bit [127:0] noise);
    bit [127:0] d;
    d = noise;
    d[127:125] = 3'(kind);
    d[120:111] = 10'(tag);
    d[39:32]   = 8'(addr);
    d[31:0]    = data;
    return d;
  endfunction

  function automatic int d_kind(bit [127:0] d);    return int'(d[127:125]); endfunction
  function automatic int d_reason(bit [127:0] d);  return int'(d[124:122]); endfunction
  function automatic bit d_keep(bit [127:0] d);    return d[121]; endfunction
  function automatic int d_slot(bit [127:0] d);    return int'(d[120:111]); endfunction
  function automatic bit [31:0] d_seq(bit [127:0] d); return d[110:79]; endfunction
  function automatic int d_count(bit [127:0] d);   return int'(d[78:69]); endfunction
  function automatic int d_offset(bit [127:0] d);  return int'(d[68:60]); endfunction
  function automatic int d_cell(bit [127:0] d);    return int'(d[59:47]); endfunction
  function automatic int d_flags(bit [127:0] d);   return int'(d[46:39]); endfunction
  function automatic int d_addr(bit [127:0] d);    return int'(d[39:32]); endfunction
  function automatic bit [31:0] d_data(bit [127:0] d); return d[31:0]; endfunction

  function automatic string reason_name(int r);
    case (r)
      REASON_IN_ORDER:    return "IN_ORDER";
      REASON_TIMEOUT:     return "TIMEOUT";
      REASON_CLOSE:       return "CLOSE";
      REASON_CLOSED_SLOT: return "CLOSED_SLOT";
      REASON_NO_ENTRY:    return "NO_ENTRY";
      REASON_SLOT_LIMIT:  return "SLOT_LIMIT";
      REASON_CFG_REPLY:   return "CFG_REPLY";
      default:            return "LATE";
    endcase
  endfunction

  function automatic string desc_text(bit [127:0] d);
    return $sformatf("kind %0d %s keep %0d slot %0d seq %08h count %0d offset %0d cell %0d flags %02h rsvd %010h",
                     d_kind(d), reason_name(d_reason(d)), d_keep(d), d_slot(d), d_seq(d), d_count(d),
                     d_offset(d), d_cell(d), d_flags(d), d[38:0]);
  endfunction

  // distance of a from b in sequence space; half the space or more is before
  function automatic longint seq_diff(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = a - b;
    return longint'($signed(d));
  endfunction

  // ---------------------------------------------------------------------
  // Random numbers, kept in the bench so that every simulator draws the same

  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Slot state

  typedef struct {
    bit [31:0] seq;
    int        count;
    int        offset;
    int        ptr;
    int        flags;
    bit        keep;
    int        origin;
  } entry_t;

  class SlotState;
    bit        open;
    bit        flushed;
    bit [31:0] expected;
    entry_t    entries[$];
    longint    timer_cycle;

    // events of this slot, low and high bounds where the text allows two readings
    longint    accepted_low;
    longint    accepted_high;
    longint    held_low;
    longint    held_high;
    longint    duplicates;
    longint    passed;
    longint    timeouts;

    function SlotState copy();
      SlotState c;
      c = new();
      c.open          = open;
      c.flushed       = flushed;
      c.expected      = expected;
      c.entries       = entries;
      c.timer_cycle   = timer_cycle;
      c.accepted_low  = accepted_low;
      c.accepted_high = accepted_high;
      c.held_low      = held_low;
      c.held_high     = held_high;
      c.duplicates    = duplicates;
      c.passed        = passed;
      c.timeouts      = timeouts;
      return c;
    endfunction
  endclass

  // accepted descriptor for one slot
  class Op;
    bit [127:0] data;
    longint     cycle;
    bit         enabled;
    int         entry_limit;
    int         other_held;
    int         id;
    int         in_flight;
    bit         short_pool;
  endclass

  // walk that returns reserved entries, or its cell, only at its end
  typedef struct {
    longint cycle;
    int     slot;
    int     unused;
    bit     dropped;
  } walk_t;

  typedef struct {
    int     position;
    longint cycle;
  } flush_t;

  typedef bit [31:0]  word_q_t[$];
  typedef bit [127:0] desc_q_t[$];

  // one reading of how the slot's history went
  class Candidate;
    flush_t     flushes[$];
    SlotState   cur;
    bit [127:0] pred[$];
    bit         dup[$];
    int         unused;
  endclass

  // ---------------------------------------------------------------------
  // Slot rules

  function automatic bit [127:0] entry_release(entry_t e, int slot, int reason);
    return make_desc(KIND_SEGMENT, reason, e.keep, slot, e.seq, e.count, e.offset, e.ptr, e.flags, '0);
  endfunction

  function automatic void flush_slot(Candidate c, int slot, int reason);
    SlotState s;
    s = c.cur;
    foreach (s.entries[i])
      c.pred.push_back(entry_release(s.entries[i], slot, reason));
    if (s.entries.size() > 0 && reason == REASON_TIMEOUT) begin
      s.expected = s.entries[$].seq + 32'(s.entries[$].count);
      s.flushed  = 1;
      s.timeouts++;
    end
    s.entries.delete();
  endfunction

  function automatic void insert_entry(SlotState s, entry_t e);
    int at;
    at = s.entries.size();
    for (int i = 0; i < s.entries.size(); i++)
      if (seq_diff(e.seq, s.entries[i].seq) < 0) begin
        at = i;
        break;
      end
    s.entries.insert(at, e);
  endfunction

  // Apply one descriptor to a slot. Returns 1 when the segment was dropped as a duplicate.
  function automatic bit apply_op(Candidate c, Op op);
    SlotState   s;
    bit [127:0] d;
    bit [127:0] no_entry[$];
    int         kind;
    int         slot;
    longint     head;
    longint     start;
    longint     stop;
    longint     low[$];
    longint     high[$];
    bit         list_before;
    bit         needs_list;
    int         reserved;
    int         free_entries;
    bit         out_of_entries;
    bit         in_order;
    int         n;
    int         n_hold;
    longint     late_count;

    s        = c.cur;
    d        = op.data;
    kind     = d_kind(d);
    slot     = d_slot(d);
    c.unused = 0;

    // a disabled lane ignores opens and closes
    if ((kind == KIND_OPEN || kind == KIND_CLOSE) && !op.enabled)
      return 0;

    if (kind == KIND_OPEN) begin
      if (s.open)
        flush_slot(c, slot, REASON_CLOSE);
      s.open     = 1;
      s.flushed  = 0;
      s.expected = d_seq(d);
      return 0;
    end

    if (kind == KIND_CLOSE) begin
      if (s.open)
        flush_slot(c, slot, REASON_CLOSE);
      s.open    = 0;
      s.flushed = 0;
      return 0;
    end

    // segment, or a kind that counts as a segment of a closed slot
    s.accepted_high++;
    if (op.enabled)
      s.accepted_low++;

    if (kind != KIND_SEGMENT || !s.open || !op.enabled) begin
      bit [127:0] r;
      r = d;
      r[124:122] = 3'(REASON_CLOSED_SLOT);
      c.pred.push_back(r);
      s.passed++;
      return 0;
    end

    head        = seq_diff(d_seq(d), s.expected);
    start       = head;
    stop        = head + longint'(d_count(d));
    list_before = s.entries.size() > 0;
    needs_list  = list_before || head > 0;

    // cut off released and held bytes. Bytes from expected + 2^31 on count
    // as before expected, so a segment that starts after expected ends there.
    if (start < 0)
      start = 0;
    else if (stop > HALF_SPACE)
      stop = HALF_SPACE;
    if (start < stop) begin
      low.push_back(start);
      high.push_back(stop);
    end
    foreach (s.entries[i]) begin
      longint el;
      longint eh;
      longint nl[$];
      longint nh[$];
      el = seq_diff(s.entries[i].seq, s.expected);
      eh = el + longint'(s.entries[i].count);
      foreach (low[j]) begin
        if (high[j] <= el || low[j] >= eh) begin
          nl.push_back(low[j]);
          nh.push_back(high[j]);
        end else begin
          if (low[j] < el) begin
            nl.push_back(low[j]);
            nh.push_back(el);
          end
          if (high[j] > eh) begin
            nl.push_back(eh);
            nh.push_back(high[j]);
          end
        end
      end
      low  = nl;
      high = nh;
    end
    n      = low.size();
    n_hold = (n > 0 && low[0] == 0) ? n - 1 : n;

    // reserve two entries before the list is touched
    reserved     = 0;
    free_entries = LANE_ENTRIES - op.other_held - s.entries.size();
    if (op.short_pool)
      free_entries -= op.in_flight;
    if (needs_list) begin
      bit short_of_entries;
      bit over_limit;
      short_of_entries = free_entries < 2 || (ENTRIES_BEFORE_PARTS && free_entries - 2 < n_hold - 2);
      over_limit       = LIMIT_COUNTS_PARTS ? s.entries.size() + n_hold > op.entry_limit
                                            : s.entries.size() >= op.entry_limit;
      if (short_of_entries || over_limit) begin
        bit [127:0] r;
        r = d;
        r[124:122] = 3'(over_limit ? REASON_SLOT_LIMIT : REASON_NO_ENTRY);
        c.pred.push_back(r);
        s.passed++;
        return 0;
      end
      reserved     = 2;
      free_entries = free_entries - 2;
    end

    // after a timeout flush, bytes before expected leave at once as one part
    late_count = 0;
    if (s.flushed && head < 0)
      late_count = (stop < 0 ? stop : 0) - head;
    if (late_count > 0) begin
      bit [127:0] part;
      part          = d;
      part[124:122] = 3'(REASON_LATE);
      part[121]     = n > 0;
      part[78:69]   = 10'(late_count);
      c.pred.push_back(part);
      s.passed++;
    end

    if (n == 0) begin
      c.unused = reserved;
      if (late_count > 0)
        return 0;
      s.duplicates++;
      return 1;
    end

    // classify the parts: the one at expected goes at once, the others take
    // the reserved entries, then one each from the free list while it lasts
    begin
      int  status[$];
      int  keep_clear;
      bit  any_held;
      in_order       = 0;
      out_of_entries = 0;
      any_held       = 0;
      for (int i = 0; i < n; i++) begin
        if (i == 0 && low[i] == 0)
          status.push_back(0);
        else begin
          if (!out_of_entries) begin
            if (reserved > 0)
              reserved--;
            else if (free_entries > 0)
              free_entries--;
            else
              out_of_entries = 1;
          end
          status.push_back(out_of_entries ? 2 : 1);
          if (!out_of_entries)
            any_held = 1;
        end
      end

      // exactly one part gives the cell away: the highest held one if any
      keep_clear = n - 1;
      if (any_held)
        for (int i = 0; i < n; i++)
          if (status[i] == 1)
            keep_clear = i;

      for (int i = 0; i < n; i++) begin
        bit [127:0] part;
        bit [31:0]  part_seq;
        part_seq     = s.expected + 32'(low[i]);
        part         = d;
        part[110:79] = part_seq;
        part[78:69]  = 10'(high[i] - low[i]);
        part[68:60]  = 9'(longint'(d_offset(d)) + low[i] - head);
        part[121]    = (i != keep_clear);
        if (status[i] == 0) begin
          part[124:122] = 3'(REASON_IN_ORDER);
          c.pred.push_back(part);
          in_order = 1;
        end else if (status[i] == 2) begin
          part[124:122] = 3'(REASON_NO_ENTRY);
          no_entry.push_back(part);
          s.passed++;
        end else begin
          entry_t e;
          e.seq    = part_seq;
          e.count  = int'(high[i] - low[i]);
          e.offset = int'(part[68:60]);
          e.ptr    = d_cell(d);
          e.flags  = d_flags(d);
          e.keep   = part[121];
          e.origin = op.id;
          insert_entry(s, e);
          s.held_low++;
          s.held_high++;
        end
      end
    end

    c.unused = reserved;

    // parts released at once leave before any part released from the list
    foreach (no_entry[i])
      c.pred.push_back(no_entry[i]);

    // then every entry that has joined the in-order part
    if (in_order) begin
      s.expected = s.expected + 32'(high[0]);
      while (s.entries.size() > 0 && s.entries[0].seq == s.expected) begin
        c.pred.push_back(entry_release(s.entries[0], slot, REASON_IN_ORDER));
        s.expected = s.entries[0].seq + 32'(s.entries[0].count);
        s.entries.pop_front();
      end
    end

    // timer loads
    if (s.entries.size() > 0 && (!list_before || in_order))
      s.timer_cycle = op.cycle;

    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // Configuration registers

  typedef struct {
    longint    cycle;
    bit [31:0] value;
  } write_t;

  class ConfigModel;
    write_t history[int][$];

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      history.delete();
      add(REG_LANE_ENABLE,   cycle - 100, 32'hF);
      add(REG_TIMEOUT,       cycle - 100, 32'h4);
      add(REG_SCAN_INTERVAL, cycle - 100, 32'h4);
      add(REG_ENTRY_LIMIT,   cycle - 100, 32'h400);
      add(REG_ECC_INJECT,    cycle - 100, 32'h0);
    endfunction

    function void add(int addr, longint cycle, bit [31:0] value);
      write_t w;
      w.cycle = cycle;
      w.value = value & mask(addr);
      history[addr].push_back(w);
    endfunction

    static function bit [31:0] mask(int addr);
      case (addr)
        REG_LANE_ENABLE:   return 32'hF;
        REG_TIMEOUT:       return 32'hFFFF;
        REG_SCAN_INTERVAL: return 32'hFFFF;
        REG_ENTRY_LIMIT:   return 32'h7FF;
        REG_ECC_INJECT:    return 32'hFFFF;
        default:           return 32'hFFFF_FFFF;
      endcase
    endfunction

    static function bit writable(int addr);
      return addr >= REG_LANE_ENABLE && addr <= REG_ECC_INJECT;
    endfunction

    // value that a descriptor accepted in this cycle is sure to see
    function bit [31:0] settled(int addr, longint cycle);
      write_t    list[$];
      bit [31:0] v;
      list = history[addr];
      v    = list[0].value;
      foreach (list[i])
        if (list[i].cycle + 4 <= cycle)
          v = list[i].value;
      return v;
    endfunction

    // every value that a descriptor accepted in this cycle may see
    function word_q_t possible(int addr, longint cycle);
      write_t  list[$];
      word_q_t values;
      list = history[addr];
      values.push_back(settled(addr, cycle));
      foreach (list[i])
        if (list[i].cycle + 4 > cycle && list[i].cycle < cycle)
          values.push_back(list[i].value);
      return values;
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Time base as the bench drove it

  class TimeModel;
    longint    step_cycles[$];
    longint    change_cycles[$];
    bit [47:0] change_values[$];
    longint    quiet_until;

    function void clear();
      step_cycles.delete();
      change_cycles.delete();
      change_values.delete();
      quiet_until = 0;
    endfunction

    function void record(longint cycle, bit [47:0] value, bit counts_step);
      change_cycles.push_back(cycle);
      change_values.push_back(value);
      if (counts_step)
        step_cycles.push_back(cycle);
    endfunction

    // steps are recorded in time order, so search for the first one later
    function longint steps_at(longint cycle);
      int low;
      int high;
      low  = 0;
      high = step_cycles.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (step_cycles[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return longint'(low);
    endfunction

    function int index_at(longint cycle);
      int at;
      at = -1;
      foreach (change_cycles[i])
        if (change_cycles[i] <= cycle)
          at = i;
      return at;
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Per-slot history with the timeout placements still open

  class SlotTrack;
    int         slot;
    SlotState   base;
    Op          ops[$];
    bit [127:0] observed[$];
    Candidate   cands[$];
    longint     last_op_cycle;
    longint     expired_since;
    int         slot_misses;

    function new(int s);
      slot = s;
      base = new();
      reset_to(base);
    endfunction

    function void reset_to(SlotState b);
      Candidate c;
      base = b;
      ops.delete();
      observed.delete();
      cands.delete();
      c = new();
      c.cur = base.copy();
      cands.push_back(c);
      expired_since = 0;
    endfunction

    function int held();
      return cands[0].cur.entries.size();
    endfunction

    function bit settled();
      return cands.size() == 1 && cands[0].pred.size() == observed.size();
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Byte stream of one flow, cut into segments and sent out of order

  class Stream;
    int        slot_id;
    bit [31:0] seq0;
    int        length;
    int        piece_start[$];
    int        piece_count[$];
    int        next;
    int        stop_at;
    int        extra_percent;
    int        sent_high;

    function new(Rng rng, int slot_number, int bytes, int displacement, int extras);
      int pos;
      slot_id       = slot_number;
      length        = bytes;
      extra_percent = extras;
      seq0          = rng.chance(15) ? 32'hFFFF_F000 + 32'(rng.range(0, 4095)) : rng.next();
      pos           = 0;
      while (pos < length) begin
        int size;
        case (rng.range(0, 9))
          0, 1, 2: size = rng.range(1, 64);
          3, 4:    size = rng.range(65, 255);
          default: size = rng.range(256, 512);
        endcase
        if (pos + size > length)
          size = length - pos;
        piece_start.push_back(pos);
        piece_count.push_back(size);
        pos += size;
      end
      for (int i = 0; i < piece_start.size(); i++) begin
        int j;
        j = i + rng.range(0, displacement);
        if (j < piece_start.size()) begin
          int a;
          int b;
          a = piece_start[i];
          b = piece_count[i];
          piece_start[i] = piece_start[j];
          piece_count[i] = piece_count[j];
          piece_start[j] = a;
          piece_count[j] = b;
        end
      end
      next      = 0;
      sent_high = 0;
      stop_at   = rng.chance(10) ? rng.range(0, piece_start.size()) : piece_start.size();
    endfunction

    function bit done();
      return next >= stop_at;
    endfunction

    // next segment: a piece, or now and then a duplicate or an overlapping range
    function void take(Rng rng, output int start, output int count);
      if (next > 0 && rng.chance(extra_percent)) begin
        if (rng.chance(50)) begin
          int k;
          k     = rng.range(0, next - 1);
          start = piece_start[k];
          count = piece_count[k];
        end else begin
          start = rng.range(0, sent_high + 200) - 100;
          count = rng.range(1, 512);
        end
        return;
      end
      start = piece_start[next];
      count = piece_count[next];
      next++;
      if (start + count > sent_high)
        sent_high = start + count;
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Engine model

  typedef Candidate cand_q_t[$];

  class TreModel;
    SlotTrack   tracks[SLOTS];
    ConfigModel cfg;
    TimeModel   time_base;
    byte        ptr_state[POINTERS];
    int         ptr_owner[POINTERS];
    int         ptr_slot[POINTERS];
    longint     lane_last_entry_op[LANES];
    longint     lane_last_op[LANES];
    longint     lane_last_release[LANES];
    longint     stale_returns;
    longint     ecc_corrected;
    longint     ecc_uncorrectable;
    int         op_count;
    longint     reason_tally[8];
    int         first_reason[SLOTS];
    walk_t      walks[LANES][$];
    int         walk_unused[LANES];
    int         slot_unused[SLOTS];

    function new();
      cfg       = new();
      time_base = new();
      for (int i = 0; i < SLOTS; i++)
        tracks[i] = new(i);
      op_count       = 0;
      foreach (reason_tally[i])
        reason_tally[i] = 0;
      reset(0);
    endfunction

    function void reset(longint cycle);
      for (int i = 0; i < SLOTS; i++) begin
        SlotState b;
        b = new();
        tracks[i].reset_to(b);
        tracks[i].last_op_cycle = cycle;
        tracks[i].slot_misses   = 0;
        first_reason[i]         = -1;
        slot_unused[i]          = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        walks[l].delete();
        walk_unused[l] = 0;
      end
      cfg.reset(cycle);
      for (int p = 0; p < POINTERS; p++) begin
        ptr_state[p] = PTR_FREE;
        ptr_owner[p] = -1;
        ptr_slot[p]  = -1;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_last_entry_op[l] = cycle - 1000;
        lane_last_op[l]       = cycle - 1000;
        lane_last_release[l]  = cycle - 1000;
      end
      stale_returns     = 0;
      ecc_corrected     = 0;
      ecc_uncorrectable = 0;
    endfunction

    function int lane_held(int lane);
      int n;
      n = 0;
      for (int k = 0; k < SLOTS / LANES; k++)
        n += tracks[k * LANES + lane].held();
      return n;
    endfunction

    // --- descriptors -----------------------------------------------------

    function void accept(bit [127:0] d, longint cycle);
      int kind;
      kind = d_kind(d);
      if (kind == KIND_CFG_WRITE) begin
        if (ConfigModel::writable(d_addr(d))) begin
          check_write_in_flight(d_addr(d), d_data(d), cycle);
          cfg.add(d_addr(d), cycle, d_data(d));
        end
        return;
      end
      if (kind == KIND_CFG_READ)
        return;
      accept_slot_op(d, cycle);
    endfunction

    // The order of a write against descriptors accepted sooner is free, so
    // the lanes it governs must have no such descriptor in flight.
    function void check_write_in_flight(int addr, bit [31:0] value, longint cycle);
      bit [31:0] old_value;
      old_value = cfg.settled(addr, cycle + 4);
      value     = value & ConfigModel::mask(addr);
      if (value == old_value)
        return;
      for (int l = 0; l < LANES; l++) begin
        if (addr == REG_LANE_ENABLE && value[l] != old_value[l] && cycle - lane_last_op[l] < 64)
          miss($sformatf("stimulus: LANE_ENABLE changes lane %0d %0d cycles after its last descriptor",
                         l, cycle - lane_last_op[l]));
        if (addr == REG_ENTRY_LIMIT && cycle - lane_last_entry_op[l] < 64)
          miss($sformatf("stimulus: ENTRY_LIMIT changes %0d cycles after lane %0d's last list operation",
                         cycle - lane_last_entry_op[l], l));
      end
    endfunction

    function void accept_slot_op(bit [127:0] d, longint cycle);
      SlotTrack  t;
      SlotState  s;
      Op         op;
      int        slot;
      int        lane;
      int        kind;
      int        free_entries;
      bit [31:0] enables;
      bit        touches_entries;

      slot = d_slot(d);
      lane = slot % LANES;
      kind = d_kind(d);
      t    = tracks[slot];
      s    = t.cands[0].cur;

      op             = new();
      op.data        = d;
      op.cycle       = cycle;
      enables        = cfg.settled(REG_LANE_ENABLE, cycle);
      op.enabled     = enables[lane];
      op.entry_limit = int'(cfg.settled(REG_ENTRY_LIMIT, cycle));
      op.other_held  = lane_held(lane) - t.held();
      op.id          = op_count++;
      forget_walks(lane, cycle);
      op.in_flight   = walk_unused[lane] - slot_unused[slot];
      op.short_pool  = 0;

      // Near an empty entry pool the outcome rests on work still in flight,
      // so the bench must leave the lane idle before such a segment.
      free_entries    = LANE_ENTRIES - op.other_held - t.held();
      touches_entries = (kind == KIND_SEGMENT && s.open &&
                         (s.entries.size() > 0 || seq_diff(d_seq(d), s.expected) > 0)) ||
                        ((kind == KIND_OPEN || kind == KIND_CLOSE) && s.entries.size() > 0);
      if (touches_entries && kind == KIND_SEGMENT && free_entries < 24 &&
          cycle - lane_last_entry_op[lane] < 64)
        miss($sformatf("stimulus: slot %0d takes a segment while lane %0d has %0d free entries and was not idle",
                       slot, lane, free_entries));
      if (touches_entries)
        lane_last_entry_op[lane] = cycle;
      lane_last_op[lane] = cycle;

      if (kind != KIND_OPEN && kind != KIND_CLOSE) begin
        int cell_ptr;
        cell_ptr = d_cell(d);
        if (ptr_state[cell_ptr] != PTR_POOL)
          miss($sformatf("stimulus: cell %0d of slot %0d is not held by the writer", cell_ptr, slot));
        ptr_state[cell_ptr] = PTR_ENGINE;
        ptr_owner[cell_ptr] = op.id;
        ptr_slot[cell_ptr]  = slot;
      end

      t.ops.push_back(op);
      t.last_op_cycle = cycle;
      t.expired_since = 0;
      foreach (t.cands[i])
        t.cands[i].dup.push_back(apply_op(t.cands[i], op));
      settle_cell(t, t.ops.size() - 1);
      if (t.cands[0].unused > 0) begin
        walk_t w;
        w.cycle   = cycle;
        w.slot    = slot;
        w.unused  = t.cands[0].unused;
        w.dropped = t.cands[0].dup[$];
        walks[lane].push_back(w);
        walk_unused[lane] += w.unused;
        slot_unused[slot] += w.unused;
      end
    endfunction

    // walks that started SETTLE_CYCLES ago have ended
    function void forget_walks(int lane, longint cycle);
      while (walks[lane].size() > 0 && cycle - walks[lane][0].cycle >= SETTLE_CYCLES) begin
        walk_unused[lane]                 -= walks[lane][0].unused;
        slot_unused[walks[lane][0].slot] -= walks[lane][0].unused;
        void'(walks[lane].pop_front());
      end
    endfunction

    // duplicates whose walks may not have ended by the cycle given
    function int walks_dropping(int lane, longint cycle);
      int n;
      n = 0;
      foreach (walks[lane][i])
        if (walks[lane][i].dropped && cycle - walks[lane][i].cycle < SETTLE_CYCLES)
          n++;
      return n;
    endfunction

    // cells of dropped duplicates go back to the manager through the lane
    function void settle_cell(SlotTrack t, int k);
      bit any;
      int cell_ptr;
      if (d_kind(t.ops[k].data) == KIND_OPEN || d_kind(t.ops[k].data) == KIND_CLOSE)
        return;
      cell_ptr = d_cell(t.ops[k].data);
      if (ptr_owner[cell_ptr] != t.ops[k].id)
        return;
      any = 0;
      foreach (t.cands[i])
        any = any | t.cands[i].dup[k];
      if (any && ptr_state[cell_ptr] == PTR_ENGINE)
        ptr_state[cell_ptr] = PTR_FREE;
      if (!any && ptr_state[cell_ptr] == PTR_FREE)
        ptr_state[cell_ptr] = PTR_ENGINE;
      if (!any && ptr_state[cell_ptr] == PTR_POOL)
        miss($sformatf("pointer %0d was granted again, but slot %0d still holds it", cell_ptr, t.slot));
    endfunction

    // --- releases --------------------------------------------------------

    function void observe(bit [127:0] r, longint cycle);
      SlotTrack t;
      cand_q_t  keep;
      int       at;
      int       slot;
      int       cands_before;
      bit       replaced;

      slot = d_slot(r);
      t    = tracks[slot];
      at   = t.observed.size();
      reason_tally[d_reason(r)]++;
      lane_last_release[slot % LANES] = cycle;
      if (first_reason[slot] < 0)
        first_reason[slot] = d_reason(r);

      foreach (t.cands[i])
        if (t.cands[i].pred.size() > at && t.cands[i].pred[at] == r)
          keep.push_back(t.cands[i]);

      replaced = 0;
      if (keep.size() == 0 && d_reason(r) == REASON_TIMEOUT) begin
        keep     = place_flush(t, r, cycle);
        replaced = 1;
      end
      if (keep.size() == 0 && d_reason(r) == REASON_NO_ENTRY) begin
        keep     = place_short(t, r);
        replaced = 1;
      end

      if (keep.size() == 0) begin
        t.slot_misses++;
        if (t.slot_misses <= 4) begin
          if (t.cands[0].pred.size() > at)
            miss($sformatf("slot %0d release %0d: expected %s, seen %s", slot, at,
                           desc_text(t.cands[0].pred[at]), desc_text(r)));
          else
            miss($sformatf("slot %0d: unexpected release %s", slot, desc_text(r)));
        end
        return;
      end

      cands_before  = t.cands.size();
      t.cands = keep;
      t.observed.push_back(r);
      t.expired_since = 0;
      if (replaced || cands_before != 1 || keep.size() != 1)
        foreach (t.ops[k])
          settle_cell(t, k);

      // cells leave the engine on the release of their last part
      if (!d_keep(r)) begin
        int cell_ptr;
        cell_ptr = d_cell(r);
        if (ptr_state[cell_ptr] != PTR_ENGINE)
          miss($sformatf("slot %0d: cell %0d released with keep_cell clear, but the engine does not hold it (state %0d)",
                         slot, cell_ptr, ptr_state[cell_ptr]));
        ptr_state[cell_ptr] = PTR_CONSUMER;
      end
    endfunction

    // Rebuild a reading of the slot's history with timeout flushes placed
    // between descriptors.
    function void replay(SlotTrack t, flush_t flushes[$], output Candidate result, output bit legal);
      Candidate c;
      int       f;
      c         = new();
      c.cur     = t.base.copy();
      c.flushes = flushes;
      legal     = 1;
      result    = null;
      f         = 0;
      for (int k = 0; k <= t.ops.size(); k++) begin
        while (f < flushes.size() && flushes[f].position == k) begin
          if (!flush_allowed(c.cur, flushes[f].cycle)) begin
            legal = 0;
            return;
          end
          flush_slot(c, t.slot, REASON_TIMEOUT);
          f++;
        end
        if (k < t.ops.size())
          c.dup.push_back(apply_op(c, t.ops[k]));
      end
      result = c;
    endfunction

    // The scan compares the TIMEOUT in force at its visit with time_now then,
    // so each value counts only with the steps made before it was replaced.
    function bit flush_allowed(SlotState s, longint cycle);
      write_t list[$];
      longint loaded_early;
      longint loaded_late;
      if (!s.open || s.entries.size() == 0)
        return 0;
      loaded_early = time_base.steps_at(s.timer_cycle - TIME_LAG);
      loaded_late  = time_base.steps_at(s.timer_cycle + PROCESS_MAX);
      list = cfg.history[REG_TIMEOUT];
      foreach (list[i]) begin
        longint ends;
        longint most;
        longint least;
        ends = i + 1 < list.size() ? list[i + 1].cycle + 4 : cycle;
        if (ends > cycle)
          ends = cycle;
        if (list[i].value == 0 || ends < s.timer_cycle || (i > 0 && list[i].cycle >= cycle))
          continue;
        most  = time_base.steps_at(ends) - loaded_early;
        least = time_base.steps_at(ends - TIME_LAG) - loaded_late;
        if (least < 0)
          least = 0;
        if (elapsed_reaches(least, most, longint'(list[i].value)))
          return 1;
      end
      return 0;
    endfunction

    // some difference in least to most, taken mod 2^16, is limit or more
    static function bit elapsed_reaches(longint least, longint most, longint limit);
      if (most < least)
        return 0;
      if (most - least >= TIME_SPAN || most % TIME_SPAN < least % TIME_SPAN)
        return 1;
      return most % TIME_SPAN >= limit;
    endfunction

    // the candidate's releases so far are the observed ones, and r is next
    static function bit predicts_next(SlotTrack t, Candidate c, bit [127:0] r);
      if (c.pred.size() <= t.observed.size())
        return 0;
      foreach (t.observed[j])
        if (c.pred[j] != t.observed[j])
          return 0;
      return c.pred[t.observed.size()] == r;
    endfunction

    // try every place for a flush that the lane may have made before the
    // descriptors that it had not processed yet
    function cand_q_t place_flush(SlotTrack t, bit [127:0] r, longint cycle);
      cand_q_t found;
      foreach (t.cands[i]) begin
        int first;
        first = t.cands[i].flushes.size() > 0 ? t.cands[i].flushes[$].position : 0;
        for (int k = t.ops.size(); k >= first; k--) begin
          flush_t   list[$];
          flush_t   f;
          Candidate c;
          bit       legal;
          if (k < t.ops.size() && t.ops[k].cycle < cycle - FLUSH_SEARCH)
            break;
          list       = t.cands[i].flushes;
          f.position = k;
          f.cycle    = cycle;
          list.push_back(f);
          replay(t, list, c, legal);
          if (!legal)
            continue;
          if (predicts_next(t, c, r))
            found.push_back(c);
        end
      end
      if (found.size() == 0) begin
        SlotState s;
        s = t.cands[0].cur;
        if (s.open && s.entries.size() > 0)
          miss($sformatf("slot %0d: TIMEOUT release before the timer allows (timer loaded at cycle %0d, %0d steps since, TIMEOUT %0d)",
                         t.slot, s.timer_cycle,
                         time_base.steps_at(cycle) - time_base.steps_at(s.timer_cycle - TIME_LAG),
                         cfg.settled(REG_TIMEOUT, cycle)));
      end
      return found;
    endfunction

    // Read a segment's entries as the pool less the pairs that walks on
    // other slots of the lane may still hold, latest segment first.
    function cand_q_t place_short(SlotTrack t, bit [127:0] r);
      cand_q_t found;
      for (int k = t.ops.size() - 1; k >= 0 && found.size() == 0; k--) begin
        Op op;
        op = t.ops[k];
        if (op.in_flight <= 0 || op.short_pool)
          continue;
        op.short_pool = 1;
        foreach (t.cands[i]) begin
          Candidate c;
          bit       legal;
          replay(t, t.cands[i].flushes, c, legal);
          if (!legal)
            continue;
          if (predicts_next(t, c, r))
            found.push_back(c);
        end
        if (found.size() == 0)
          op.short_pool = 0;
      end
      return found;
    endfunction

    // --- housekeeping ----------------------------------------------------

    // Fold settled history into the base state. With quiet set, the caller
    // knows that the lanes have processed every descriptor.
    function void retire(longint cycle, bit quiet);
      foreach (tracks[i]) begin
        SlotTrack t;
        t = tracks[i];
        if (t.ops.size() == 0 && t.observed.size() == 0)
          continue;
        if (!t.settled())
          continue;
        if (quiet || t.cands[0].cur.entries.size() == 0 || cycle - t.last_op_cycle > RETIRE_AGE)
          t.reset_to(t.cands[0].cur);
      end
    endfunction

    // A slot whose timer has run out must be flushed within one scan pass of
    // the lane going quiet, because the scan waits while other work uses the
    // context SRAM.
    function void check_deadlines(longint cycle);
      bit [31:0] limit;
      bit [31:0] interval;
      bit [31:0] pace;
      limit    = cfg.settled(REG_TIMEOUT, cycle - 300);
      interval = cfg.settled(REG_SCAN_INTERVAL, cycle - 300);
      if (limit == 0 || limit != cfg.settled(REG_TIMEOUT, cycle) ||
          interval != cfg.settled(REG_SCAN_INTERVAL, cycle))
        return;

      // below four the scan visits as often as the context SRAM allows
      pace = interval < 4 ? 4 : interval;
      foreach (tracks[i]) begin
        SlotTrack t;
        SlotState s;
        longint   elapsed;
        t = tracks[i];
        if (t.cands.size() != 1)
          continue;
        s = t.cands[0].cur;
        if (!s.open || s.entries.size() == 0 || cycle - t.last_op_cycle < PROCESS_MAX)
          continue;
        elapsed = time_base.steps_at(cycle - TIME_LAG) - time_base.steps_at(s.timer_cycle + PROCESS_MAX);
        if (elapsed % TIME_SPAN < longint'(limit)) begin
          t.expired_since = 0;
          continue;
        end
        if (t.expired_since == 0)
          t.expired_since = cycle;
        else begin
          longint since;
          since = t.expired_since;
          if (lane_last_op[i % LANES] + 64 > since)
            since = lane_last_op[i % LANES] + 64;
          if (lane_last_release[i % LANES] > since)
            since = lane_last_release[i % LANES];
          if (cycle - since > 256 * longint'(pace) + 64 + TIME_LAG + 8 * longint'(s.entries.size()) && since < cycle) begin
            miss($sformatf("slot %0d: %0d held entries not flushed %0d cycles after the timer expired and the lane went quiet (TIMEOUT %0d, SCAN_INTERVAL %0d)",
                           t.slot, s.entries.size(), cycle - since, limit, interval));
            t.expired_since = cycle + 64'd1000000000;
          end
        end
      end
    endfunction

    function bit all_settled();
      foreach (tracks[i])
        if (!tracks[i].settled())
          return 0;
      return 1;
    endfunction

    function int outstanding();
      int n;
      n = 0;
      foreach (tracks[i])
        if (tracks[i].cands[0].pred.size() > tracks[i].observed.size())
          n += tracks[i].cands[0].pred.size() - tracks[i].observed.size();
      return n;
    endfunction

    function void final_check();
      foreach (tracks[i]) begin
        SlotTrack t;
        bit       done;
        t    = tracks[i];
        done = 0;
        foreach (t.cands[j])
          if (t.cands[j].pred.size() == t.observed.size())
            done = 1;
        if (!done && t.slot_misses == 0) begin
          int at;
          at = t.observed.size();
          miss($sformatf("slot %0d: %0d releases missing, first %s", i,
                         t.cands[0].pred.size() - at, desc_text(t.cands[0].pred[at])));
        end
      end
    endfunction

    function void abandon_missing();
      foreach (tracks[i]) begin
        SlotTrack t;
        t = tracks[i];
        if (t.cands[0].pred.size() > t.observed.size()) begin
          miss($sformatf("slot %0d: %0d releases missing, first %s", i, t.cands[0].pred.size() - t.observed.size(),
                         desc_text(t.cands[0].pred[t.observed.size()])));
          t.slot_misses++;
          while (t.cands[0].pred.size() > t.observed.size())
            void'(t.cands[0].pred.pop_back());
          while (t.cands.size() > 1)
            void'(t.cands.pop_back());
        end
      end
    endfunction

    function int held_entries();
      int n;
      n = 0;
      foreach (tracks[i])
        n += tracks[i].held();
      return n;
    endfunction

    // --- counters --------------------------------------------------------

    function void lane_counter(int lane, int which, output longint low, output longint high);
      low  = 0;
      high = 0;
      for (int k = 0; k < SLOTS / LANES; k++) begin
        SlotTrack t;
        longint   lo;
        longint   hi;
        t  = tracks[k * LANES + lane];
        lo = 64'h7FFF_FFFF_FFFF_FFFF;
        hi = 0;
        foreach (t.cands[i]) begin
          SlotState s;
          longint   a;
          longint   b;
          s = t.cands[i].cur;
          case (which)
            LANE_ACCEPTED:   begin a = s.accepted_low; b = s.accepted_high; end
            LANE_HELD:       begin a = s.held_low;     b = s.held_high;     end
            LANE_DUPLICATES: begin a = s.duplicates;   b = s.duplicates;    end
            LANE_PASSED:     begin a = s.passed;       b = s.passed;        end
            default:         begin a = s.timeouts;     b = s.timeouts;      end
          endcase
          if (a < lo)
            lo = a;
          if (b > hi)
            hi = b;
        end
        low  += lo;
        high += hi;
      end
    endfunction

    function int pointers_in(byte state);
      int n;
      n = 0;
      for (int p = 0; p < POINTERS; p++)
        if (ptr_state[p] == state)
          n++;
      return n;
    endfunction

    // --- pointers --------------------------------------------------------

    // every cell is in the manager, with the writer, lost to ECC, or still
    // referenced by a held entry
    function void account_pointers();
      bit held[POINTERS];
      int stray;
      foreach (tracks[i])
        foreach (tracks[i].cands[0].cur.entries[j])
          held[tracks[i].cands[0].cur.entries[j].ptr] = 1;
      stray = 0;
      for (int p = 0; p < POINTERS; p++)
        if ((ptr_state[p] == PTR_ENGINE && !held[p]) || ptr_state[p] == PTR_CONSUMER) begin
          stray++;
          if (stray <= 4)
            miss($sformatf("pointer %0d is unaccounted for at the end of the run (state %0d, last slot %0d)",
                           p, ptr_state[p], ptr_slot[p]));
        end
      $display("summary: pointers free %0d, with the writer %0d, held in entries %0d, lost %0d, unaccounted %0d",
               pointers_in(PTR_FREE), pointers_in(PTR_POOL), pointers_in(PTR_ENGINE) - stray + pointers_in(PTR_CONSUMER),
               pointers_in(PTR_LOST), stray);
    endfunction

    function void granted(int p);
      if (ptr_state[p] != PTR_FREE) begin
        string where;
        where = "";
        if (ptr_state[p] == PTR_ENGINE && ptr_slot[p] >= 0)
          where = $sformatf(", held for slot %0d", ptr_slot[p]);
        miss($sformatf("pointer %0d granted while out (state %0d%s)", p, ptr_state[p], where));
      end
      ptr_state[p] = PTR_POOL;
      ptr_owner[p] = -1;
    endfunction

    function void returned(int p);
      ptr_state[p] = PTR_FREE;
      ptr_owner[p] = -1;
    endfunction
  endclass

endpackage
