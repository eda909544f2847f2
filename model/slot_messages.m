-- Slot list messages

const
  SEQ_SPACE: 16;
  HALF: 8;
  MAX_COUNT: 5;
  MAX_PARTS: 3;
  ENTRIES: 5;
  CELLS: 3;
  STREAM_DEPTH: 8;

  -- Segments start at most BEHIND bytes before expected and end at most
  -- AHEAD bytes after it, so that every compare stays inside the half window.
  BEHIND: 2;
  AHEAD: 6;

  -- Slot rules, 1 for the rule in force and 0 for the earlier wording that
  -- the findings target puts back
  KEEP_HIGHEST_HELD: 1;
  HOLD_BEFORE_RELEASE: 1;
  HALF_IS_BEFORE: 1;

  -- ENTRY_LIMIT is checked before a segment starts, so the segment's own
  -- parts can take the slot this far above it
  LIMIT_OVERSHOOT: MAX_PARTS - 1;

type
  Seq: 0..SEQ_SPACE-1;
  Count: 1..MAX_COUNT;
  Cell: scalarset(CELLS);
  Entry: scalarset(ENTRIES);
  Tokens: 0..2;

  Reason: enum { IN_ORDER, TIMEOUT, CLOSE, CLOSED_SLOT, NO_ENTRY, SLOT_LIMIT, LATE };
  Kind: enum { SEGMENT, OPEN, CLOSE_SLOT };
  EntryOwner: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_HELD, ENTRY_OTHER };

  Part: record
    seq: Seq;
    count: Count;
    cell: Cell;
    keep: boolean;
  end;

  -- The release stream keeps only what the consumer acts on. Order and
  -- byte checks are made as each release is created.
  Release: record
    cell: Cell;
    keep: boolean;
  end;

  Descriptor: record
    kind: Kind;
    cell: Cell;
  end;

var
  entry_limit: 1..ENTRIES;
  slot_open: boolean;
  flushed: boolean;
  expected: Seq;
  frontier: Seq;

  length: 0..ENTRIES;
  list: array [0..ENTRIES-1] of Entry;
  owner: array [Entry] of EntryOwner;
  entry: array [Entry] of Part;

  input_valid: boolean;
  input: Descriptor;

  stream_length: 0..STREAM_DEPTH;
  stream: array [0..STREAM_DEPTH-1] of Release;

  free_cell: array [Cell] of Tokens;
  consumer_cell: array [Cell] of Tokens;
  returned_cell: array [Cell] of Tokens;

-- Sequence arithmetic

function Distance(a: Seq; b: Seq): Seq;
begin
  return (b + SEQ_SPACE - a) % SEQ_SPACE;
end;

function Before(a: Seq; b: Seq): boolean;
begin
  return Distance(a, b) >= 1 & Distance(a, b) <= HALF - 1;
end;

function EndOf(seq: Seq; count: Count): Seq;
begin
  return (seq + count) % SEQ_SPACE;
end;

-- A byte half the sequence space away from expected counts as released
function Released(byte: Seq): boolean;
begin
  if HALF_IS_BEFORE = 1 then
    return Distance(expected, byte) >= HALF;
  else
    return Before(byte, expected);
  endif;
end;

function Inside(byte: Seq; seq: Seq; count: Count): boolean;
begin
  return byte = seq | (Before(seq, byte) & Before(byte, EndOf(seq, count)));
end;

-- Entry pool

-- Every loop has constant bounds and a guard, because the checker runs a
-- loop whose upper bound is below its lower bound downwards instead of not
-- at all.

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if owner[e] = ENTRY_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function HeldByte(byte: Seq): boolean;
begin
  for i := 0 to ENTRIES - 1 do
    if i < length & Inside(byte, entry[list[i]].seq, entry[list[i]].count) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Pick any free entry. Every free entry is alike, so taking the first one
-- found keeps symmetry reduction sound.
procedure Take(use: EntryOwner; var taken: Entry);
begin
  for e: Entry do
    if owner[e] = ENTRY_FREE then
      owner[e] := use;
      taken := e;
      return;
    endif;
  endfor;
  error "no free entry to take";
end;

procedure Give(e: Entry);
begin
  owner[e] := ENTRY_FREE;
  undefine entry[e];
end;

-- Release stream

procedure Emit(seq: Seq; count: Count; cell: Cell; keep: boolean; reason: Reason);
begin
  assert stream_length < STREAM_DEPTH "release stream overflow";

  -- check sequence order of reassembled bytes
  if reason = IN_ORDER | reason = TIMEOUT | reason = CLOSE then
    assert !isundefined(frontier) "sequenced release without a flow";
    if reason = IN_ORDER then
      assert seq = frontier "in-order release away from the released frontier";
    else
      assert !Before(seq, frontier) "flushed bytes already released";
    endif;
    frontier := EndOf(seq, count);
  endif;

  stream[stream_length].cell := cell;
  stream[stream_length].keep := keep;
  stream_length := stream_length + 1;
end;

procedure ReleaseHead(reason: Reason);
var e: Entry;
begin
  e := list[0];
  Emit(entry[e].seq, entry[e].count, entry[e].cell, entry[e].keep, reason);
  expected := EndOf(entry[e].seq, entry[e].count);
  for i := 0 to ENTRIES - 2 do
    if i + 1 < length then list[i] := list[i + 1]; endif;
  endfor;
  length := length - 1;
  undefine list[length];
  Give(e);
end;

procedure Flush(reason: Reason);
begin
  while length > 0 do
    ReleaseHead(reason);
  endwhile;
end;

procedure ReleaseContiguous();
begin
  while length > 0 & entry[list[0]].seq = expected do
    ReleaseHead(IN_ORDER);
  endwhile;
end;

-- Insert an entry in sequence order
procedure Hold(e: Entry; part: Part);
var place: 0..ENTRIES;
begin
  entry[e] := part;
  place := length;
  for i := 0 to ENTRIES - 1 do
    if i < length & place = length & Before(part.seq, entry[list[i]].seq) then
      place := i;
    endif;
  endfor;
  for i := ENTRIES - 1 to 1 by -1 do
    if i <= length & i > place then list[i] := list[i - 1]; endif;
  endfor;
  list[place] := e;
  length := length + 1;
end;

procedure PassThrough(seq: Seq; count: Count; cell: Cell; reason: Reason);
begin
  Emit(seq, count, cell, false, reason);
end;

-- Segment for an open slot

procedure Segment(seq: Seq; count: Count; cell: Cell);
var
  needs_list: boolean;
  parts: array [0..MAX_PARTS-1] of Part;
  part_count: 0..MAX_PARTS;
  in_order: boolean;
  to_hold: 0..MAX_PARTS;
  reserved: array [0..1] of Entry;
  reserved_count: 0..2;
  byte: Seq;
  fresh: boolean;
  last_fresh: boolean;
  e: Entry;
  starved: boolean;
  available: 0..ENTRIES;
  held_count: 0..MAX_PARTS;
  highest_held: 0..MAX_PARTS;
  held: 0..MAX_PARTS;
  late_count: 0..MAX_COUNT;
begin
  needs_list := length > 0 | Before(expected, seq);

  -- check limit and reserve two entries
  if needs_list then
    if length >= entry_limit then
      PassThrough(seq, count, cell, SLOT_LIMIT);
      return;
    endif;
    if FreeEntries() < 2 then
      PassThrough(seq, count, cell, NO_ENTRY);
      return;
    endif;
    for i := 0 to 1 do
      Take(ENTRY_RESERVED, e);
      reserved[i] := e;
    endfor;
    reserved_count := 2;
  else
    reserved_count := 0;
  endif;

  -- Take the bytes before expected of a flushed slot as one late part. It
  -- needs no room beyond MAX_PARTS on the stream, because the four bytes
  -- or fewer left after a late byte hold at most two new parts.
  late_count := 0;
  if flushed then
    for i := 0 to MAX_COUNT - 1 do
      if i < count & i = late_count & Released((seq + i) % SEQ_SPACE) then
        late_count := late_count + 1;
      endif;
    endfor;
  endif;

  -- cut the new bytes into parts
  part_count := 0;
  last_fresh := false;
  for i := 0 to MAX_COUNT - 1 do
    if i < count then
      byte := (seq + i) % SEQ_SPACE;
      fresh := !Released(byte) & !HeldByte(byte);
      if fresh & !last_fresh then
        parts[part_count].seq := byte;
        parts[part_count].count := 1;
        parts[part_count].cell := cell;
        part_count := part_count + 1;
      elsif fresh then
        parts[part_count - 1].count := parts[part_count - 1].count + 1;
      endif;
      last_fresh := fresh;
    endif;
  endfor;

  in_order := part_count > 0 & parts[0].seq = expected;
  to_hold := part_count;
  if in_order then to_hold := to_hold - 1; endif;

  -- count the parts that will get an entry
  available := reserved_count + FreeEntries();
  held_count := to_hold;
  if held_count > available then held_count := available; endif;
  highest_held := held_count;
  if in_order then highest_held := held_count + 1; endif;

  -- clear keep_cell on the highest held part, or else on the highest part
  for i := 0 to MAX_PARTS - 1 do
    if i < part_count then
      if KEEP_HIGHEST_HELD = 1 & held_count > 0 then
        parts[i].keep := i + 1 != highest_held;
      else
        parts[i].keep := i < part_count - 1;
      endif;
    endif;
  endfor;

  -- release the late part first; it keeps the cell only when a later part
  -- of the segment exists
  if late_count > 0 then
    assert !Before(expected, EndOf(seq, late_count)) "late part reaches past expected";
    Emit(seq, late_count, cell, part_count > 0, LATE);
  endif;

  -- drop, or hold and release
  if part_count = 0 then
    if late_count = 0 then
      returned_cell[cell] := returned_cell[cell] + 1;
    endif;
  else
    if in_order & HOLD_BEFORE_RELEASE = 0 then
      Emit(parts[0].seq, parts[0].count, cell, parts[0].keep, IN_ORDER);
      expected := EndOf(parts[0].seq, parts[0].count);
      ReleaseContiguous();
    endif;

    -- hold every other part, then release what has become contiguous
    starved := false;
    held := 0;
    for i := 0 to MAX_PARTS - 1 do
      if i < part_count & (i > 0 | !in_order) then
        if !starved & reserved_count = 0 & FreeEntries() = 0 then
          starved := true;
        endif;
        if starved then
          Emit(parts[i].seq, parts[i].count, cell, parts[i].keep, NO_ENTRY);
        elsif reserved_count > 0 then
          reserved_count := reserved_count - 1;
          e := reserved[reserved_count];
          owner[e] := ENTRY_HELD;
          Hold(e, parts[i]);
          held := held + 1;
        else
          Take(ENTRY_HELD, e);
          Hold(e, parts[i]);
          held := held + 1;
        endif;
      endif;
    endfor;
    assert held = held_count "held parts differ from those counted for keep_cell";

    if in_order & HOLD_BEFORE_RELEASE = 1 then
      Emit(parts[0].seq, parts[0].count, cell, parts[0].keep, IN_ORDER);
      expected := EndOf(parts[0].seq, parts[0].count);
      ReleaseContiguous();
    endif;
  endif;

  -- give back unused reservations
  while reserved_count > 0 do
    reserved_count := reserved_count - 1;
    Give(reserved[reserved_count]);
  endwhile;
end;

-- Upstream writer

ruleset c: Cell do
  rule "upstream sends segment"
    !input_valid & free_cell[c] > 0
  ==>
  begin
    free_cell[c] := free_cell[c] - 1;
    input_valid := true;
    input.kind := SEGMENT;
    input.cell := c;
  endrule;
endruleset;

rule "upstream sends open"
  !input_valid
==>
begin
  input_valid := true;
  input.kind := OPEN;
endrule;

rule "upstream sends close"
  !input_valid
==>
begin
  input_valid := true;
  input.kind := CLOSE_SLOT;
endrule;

-- Lane

-- The segment's sequence number is chosen when the lane takes it, relative
-- to expected at that moment. The upstream may send any number, and only its
-- distance from expected decides what the lane does.
ruleset start: 0..BEHIND+AHEAD-1; count: Count do
  rule "lane takes segment"
    input_valid & input.kind = SEGMENT & slot_open
    & start + count <= BEHIND + AHEAD
    & stream_length + length + MAX_PARTS <= STREAM_DEPTH
  ==>
  begin
    Segment((expected + SEQ_SPACE + start - BEHIND) % SEQ_SPACE, count, input.cell);
    input_valid := false;
    undefine input;
  endrule;
endruleset;

rule "lane passes segment for closed slot"
  input_valid & input.kind = SEGMENT & !slot_open
  & stream_length < STREAM_DEPTH
==>
begin
  PassThrough(0, 1, input.cell, CLOSED_SLOT);
  input_valid := false;
  undefine input;
endrule;

ruleset seq: Seq do
  rule "lane takes open"
    input_valid & input.kind = OPEN
    & stream_length + length <= STREAM_DEPTH
  ==>
  begin
    if slot_open then
      Flush(CLOSE);
    endif;
    slot_open := true;
    flushed := false;
    expected := seq;
    frontier := seq;
    input_valid := false;
    undefine input;
  endrule;
endruleset;

rule "lane takes close"
  input_valid & input.kind = CLOSE_SLOT
  & stream_length + length <= STREAM_DEPTH
==>
begin
  if slot_open then
    Flush(CLOSE);
    slot_open := false;
    undefine flushed;
    undefine expected;
    undefine frontier;
  endif;
  input_valid := false;
  undefine input;
endrule;

rule "timeout scan flushes slot"
  slot_open & length > 0
  & stream_length + length <= STREAM_DEPTH
==>
begin
  Flush(TIMEOUT);
  flushed := true;
endrule;

-- Other slots of the lane

ruleset e: Entry do
  rule "other slot takes entry"
    owner[e] = ENTRY_FREE
  ==>
  begin
    owner[e] := ENTRY_OTHER;
  endrule;

  rule "other slot gives entry"
    owner[e] = ENTRY_OTHER
  ==>
  begin
    owner[e] := ENTRY_FREE;
  endrule;
endruleset;

-- Consumer and cell manager

rule "consumer takes release"
  stream_length > 0
==>
var head: Release;
begin
  head := stream[0];
  if !head.keep then
    for e: Entry do
      assert !(owner[e] = ENTRY_HELD & entry[e].cell = head.cell)
        "cell given to the consumer while a part of it is held";
    endfor;
    for i := 1 to STREAM_DEPTH - 1 do
      assert i >= stream_length | stream[i].cell != head.cell
        "cell given to the consumer before its last part";
    endfor;
    consumer_cell[head.cell] := consumer_cell[head.cell] + 1;
  endif;
  for i := 0 to STREAM_DEPTH - 2 do
    if i + 1 < stream_length then stream[i] := stream[i + 1]; endif;
  endfor;
  stream_length := stream_length - 1;
  undefine stream[stream_length];
endrule;

ruleset c: Cell do
  rule "consumer returns cell"
    consumer_cell[c] > 0
  ==>
  begin
    consumer_cell[c] := consumer_cell[c] - 1;
    free_cell[c] := free_cell[c] + 1;
  endrule;

  rule "manager takes lane return"
    returned_cell[c] > 0
  ==>
  begin
    returned_cell[c] := returned_cell[c] - 1;
    free_cell[c] := free_cell[c] + 1;
  endrule;
endruleset;

-- An ENTRY_LIMIT of 2, 3 or ENTRIES is chosen at reset. The limit one below
-- ENTRIES is left out to keep the run within its time limit.
ruleset choice: 0..2 do
startstate "reset"
begin
  if choice = 0 then
    entry_limit := 2;
  elsif choice = 1 then
    entry_limit := 3;
  else
    entry_limit := ENTRIES;
  endif;
  slot_open := false;
  undefine flushed;
  undefine expected;
  undefine frontier;
  length := 0;
  undefine list;
  for e: Entry do
    owner[e] := ENTRY_FREE;
  endfor;
  undefine entry;
  input_valid := false;
  undefine input;
  stream_length := 0;
  undefine stream;
  for c: Cell do
    free_cell[c] := 1;
    consumer_cell[c] := 0;
    returned_cell[c] := 0;
  endfor;
endstartstate;
endruleset;

-- Owners of a cell: the free list, the upstream, the part of its segment
-- with keep_cell clear (held or on the release stream), the consumer or a
-- return queue
function CellTokens(c: Cell): 0..15;
var n: 0..15;
begin
  n := free_cell[c] + consumer_cell[c] + returned_cell[c];
  if input_valid & input.kind = SEGMENT & input.cell = c then n := n + 1; endif;
  for e: Entry do
    if owner[e] = ENTRY_HELD & entry[e].cell = c & !entry[e].keep then n := n + 1; endif;
  endfor;
  for i := 0 to STREAM_DEPTH - 1 do
    if i < stream_length & stream[i].cell = c & !stream[i].keep then n := n + 1; endif;
  endfor;
  return n;
end;

-- Entries

invariant "every entry owned once"
  forall e: Entry do
    owner[e] != ENTRY_RESERVED
    & (owner[e] = ENTRY_HELD
       -> exists i: 0..ENTRIES-1 do i < length & list[i] = e endexists)
  endforall
  & forall i: 0..ENTRIES-1 do
      i < length -> (owner[list[i]] = ENTRY_HELD
                     & forall j: 0..ENTRIES-1 do
                         (j < length & j != i) -> list[j] != list[i]
                       endforall)
    endforall;

invariant "held entries only in an open slot"
  !slot_open -> length = 0;

invariant "held entries sorted and apart"
  forall i: 0..ENTRIES-2 do
    i + 1 < length
    -> (entry[list[i + 1]].seq = EndOf(entry[list[i]].seq, entry[list[i]].count)
        | Before(EndOf(entry[list[i]].seq, entry[list[i]].count), entry[list[i + 1]].seq))
  endforall;

invariant "held entries after expected"
  length > 0 -> Before(expected, entry[list[0]].seq);

invariant "slot within one segment of its entry limit"
  length <= entry_limit + LIMIT_OVERSHOOT;

-- Cells

invariant "every cell owned once"
  forall c: Cell do CellTokens(c) = 1 endforall;

invariant "no part outlives its cell"
  forall e: Entry do
    (owner[e] = ENTRY_HELD & entry[e].keep)
    -> exists f: Entry do
         owner[f] = ENTRY_HELD & entry[f].cell = entry[e].cell & !entry[f].keep
       endexists
  endforall;

-- Deadlock and leaks

liveness "every cell and entry can come home"
  forall c: Cell do free_cell[c] = 1 endforall
  & forall e: Entry do owner[e] = ENTRY_FREE endforall;
