-- Fetch against rewrite pipeline

const
  -- Scoreboard per line.
  -- 0: tag of the last row that covers the line (the design)
  -- 1: one busy bit, cleared by any write of the line
  SCOREBOARD : 0;

  -- Merge reads.
  -- false: merge read and write of the write-buffer head only (the design)
  -- true: merge read of any partial line once it is emitted, ahead of writes
  EARLY_MERGE : false;

  LINES : 3;
  POSITIONS : 2;
  SLOTS : 6;
  ROWS : 3;
  MAX_LENGTH : 3;
  MAX_BEATS : 2;
  WB_DEPTH : 2;

  -- Issue edge to write buffer, and merge read to write, in edges of clk
  LINE_DELAY : 1;
  MERGE_TO_WRITE : 2;

type
  line_t : 0..LINES-1;
  pos_t : 0..POSITIONS-1;
  slot_t : 0..SLOTS-1;
  row_t : 1..ROWS;
  content_t : 0..ROWS;
  length_t : 1..MAX_LENGTH;
  beats_t : 1..MAX_BEATS;
  depth_t : 0..WB_DEPTH;
  index_t : 0..WB_DEPTH-1;

  descriptor_t : record
    base : slot_t;
    length : length_t;
    beats : beats_t;
  end;

  beat_t : record
    valid : boolean;
    row : row_t;
    first : boolean;
    last : boolean;
  end;

  -- A line on its way from the assembler to the bank
  entry_t : record
    line : line_t;
    mask : array [pos_t] of boolean;
    row : row_t;
    delay : 0..LINE_DELAY;
    merged : boolean;
    wait : 0..MERGE_TO_WRITE;
    old : array [pos_t] of content_t;
  end;

var
  -- ingress source
  started : 0..ROWS;
  beats_taken : 0..MAX_BEATS;
  descriptor : array [row_t] of descriptor_t;

  -- ingress stages
  i1 : beat_t;
  i2 : beat_t;
  i2_marked : boolean;

  -- issue state of the current row and the top's copy of the assembler
  issue_row : row_t;
  cursor : slot_t;
  remaining : 0..MAX_LENGTH;
  held_start : pos_t;
  tail : boolean;

  -- scoreboard
  busy : array [line_t] of boolean;
  tag : array [line_t] of row_t;

  -- slice pipeline and write buffer, oldest first
  queue : array [index_t] of entry_t;
  count : depth_t;
  bank : array [slot_t] of content_t;

  -- fetch request register
  fetch_valid : boolean;
  fetch_line : line_t;
  fetch_expect : array [pos_t] of content_t;

  -- every row applied whole, in the order its first beat was taken
  reference : array [slot_t] of content_t;

function covers(r : row_t; s : slot_t) : boolean;
var offset : 0..SLOTS-1;
begin
  if r > started then
    return false;
  end;
  offset := (s + SLOTS - descriptor[r].base) % SLOTS;
  return offset < descriptor[r].length;
end;

-- Lines of a row are marked from its first line to its last
function row_line(r : row_t; l : line_t) : boolean;
var covered : boolean;
begin
  covered := false;
  for p : pos_t do
    if covers(r, l * POSITIONS + p) then
      covered := true;
    end;
  end;
  return covered;
end;

-- Unmarked row starts stall every fetch, since their lines are not known yet
function fetch_clear() : boolean;
begin
  if i1.valid & i1.first then
    return false;
  end;
  if i2.valid & i2.first & !i2_marked then
    return false;
  end;
  return !busy[fetch_line];
end;

procedure check_response(l : line_t);
var shown : content_t;
begin
  for p : pos_t do
    if bank[l * POSITIONS + p] < fetch_expect[p] then
      error "fetch misses a row taken before it";
    end;
  end;
  for p : pos_t do
    shown := bank[l * POSITIONS + p];
    if shown != 0 then
      for q : pos_t do
        if covers(shown, l * POSITIONS + q) & bank[l * POSITIONS + q] < shown then
          error "fetch shows part of a row";
        end;
      end;
    end;
  end;
end;

procedure clear_entry(i : index_t);
begin
  undefine queue[i];
end;

procedure pop_head();
begin
  for i : index_t do
    if i < WB_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  clear_entry(WB_DEPTH - 1);
  count := count - 1;
end;

function partial(e : entry_t) : boolean;
var full : boolean;
begin
  full := true;
  for p : pos_t do
    if !e.mask[p] then
      full := false;
    end;
  end;
  return !full;
end;

-- Emit a line into the slice pipeline
procedure emit(l : line_t; first : pos_t; last : pos_t);
begin
  if count = WB_DEPTH then
    error "write buffer overflows";
  end;
  queue[count].line := l;
  for p : pos_t do
    queue[count].mask[p] := p >= first & p <= last;
  end;
  queue[count].row := issue_row;
  queue[count].delay := LINE_DELAY - 1;
  queue[count].merged := false;
  undefine queue[count].wait;
  undefine queue[count].old;
  count := count + 1;
end;

-- Entries of the next data or pad command
function entries() : 0..POSITIONS;
begin
  if remaining > POSITIONS then
    return POSITIONS;
  end;
  return remaining;
end;

-- Lines that a command at the cursor emits (0 or 1)
function emits(n : 0..POSITIONS; flush : boolean) : boolean;
begin
  if flush then
    return !isundefined(held_start);
  end;
  return n > 0 & cursor % POSITIONS + n >= POSITIONS;
end;

-- Issue a data or pad command of n entries, or a flush
procedure issue(n : 0..POSITIONS; flush : boolean);
var
  pos : pos_t;
  l : line_t;
  start : pos_t;
begin
  pos := cursor % POSITIONS;
  l := cursor / POSITIONS;
  if flush then
    emit(l, held_start, pos - 1);
    undefine held_start;
  elsif n > 0 then
    if isundefined(held_start) then
      start := pos;
    else
      start := held_start;
    end;
    if pos + n >= POSITIONS then
      emit(l, start, POSITIONS - 1);
      if pos + n > POSITIONS then
        held_start := 0;
      else
        undefine held_start;
      end;
    else
      held_start := start;
    end;
    cursor := (cursor + n) % SLOTS;
    remaining := remaining - n;
  end;
end;

procedure end_row_if_done();
begin
  if tail & remaining = 0 & isundefined(held_start) then
    tail := false;
    undefine issue_row;
    undefine cursor;
    undefine remaining;
  end;
end;

startstate "reset"
begin
  started := 0;
  beats_taken := 0;
  undefine descriptor;
  i1.valid := false;
  undefine i1.row;
  undefine i1.first;
  undefine i1.last;
  i2.valid := false;
  undefine i2.row;
  undefine i2.first;
  undefine i2.last;
  undefine i2_marked;
  undefine issue_row;
  undefine cursor;
  undefine remaining;
  undefine held_start;
  tail := false;
  for l : line_t do
    busy[l] := false;
    undefine tag[l];
  end;
  undefine queue;
  count := 0;
  for s : slot_t do
    bank[s] := 0;
    reference[s] := 0;
  end;
  fetch_valid := false;
  undefine fetch_line;
  undefine fetch_expect;
end;

-- Clock edge, with the beat and the fetch offered at it.
-- A new row is offered with its descriptor (base, length, beats).
ruleset
  offer : 0..2;  -- none, next beat of the row, first beat of a new row
  base : slot_t;
  length : length_t;
  beats : beats_t;
  fetch_offer : boolean;
  line : line_t
do
rule "clk edge"
  (offer != 2 -> base = 0 & length = 1 & beats = 1)
  & (offer = 1 -> beats_taken != 0)
  & (offer = 2 -> beats_taken = 0 & started < ROWS)
  & (started = 0 & offer = 2 -> base < POSITIONS)
  & (!fetch_offer -> line = 0)
==>
var
  fetch_go : boolean;
  do_merge : boolean;
  merge_index : index_t;
  do_write : boolean;
  head : entry_t;
  command : 0..3;  -- none, data beat, pad, flush
  n : 0..POSITIONS;
  i1_moves : boolean;
  r : row_t;
  s : slot_t;
begin
  -- Decide the bank cycle: fetch read, merge read, write
  fetch_go := fetch_valid & fetch_clear();
  do_merge := false;
  do_write := false;
  if !fetch_go & count > 0 then
    for i : index_t do
      if !do_merge & i < count & partial(queue[i]) & !queue[i].merged
         & (EARLY_MERGE | (i = 0 & queue[i].delay = 0)) then
        do_merge := true;
        merge_index := i;
      end;
    end;
    if !do_merge & queue[0].delay = 0
       & (!partial(queue[0]) | (queue[0].merged & queue[0].wait = 0)) then
      do_write := true;
    end;
  end;

  -- Decide the issue slot: the row's pad and flush commands, then the next beat
  command := 0;
  n := 0;
  if tail then
    if remaining > 0 then
      command := 2;
      n := entries();
    else
      command := 3;
    end;
  elsif i2.valid then
    command := 1;
  end;
  if command = 1 & i2.first then
    r := i2.row;
  end;

  -- Read the bank for a fetch and check the response
  if fetch_go then
    check_response(fetch_line);
    fetch_valid := false;
    undefine fetch_line;
    undefine fetch_expect;
  end;

  -- Count down the slice pipeline and merge waits
  for i : index_t do
    if i < count then
      if queue[i].delay > 0 then
        queue[i].delay := queue[i].delay - 1;
      end;
      if queue[i].merged & queue[i].wait > 0 then
        queue[i].wait := queue[i].wait - 1;
      end;
    end;
  end;

  -- Merge read, keeping the bank content of the unmasked positions
  if do_merge then
    queue[merge_index].merged := true;
    queue[merge_index].wait := MERGE_TO_WRITE - 1;
    for p : pos_t do
      if queue[merge_index].mask[p] then
        undefine queue[merge_index].old[p];
      else
        queue[merge_index].old[p] := bank[queue[merge_index].line * POSITIONS + p];
      end;
    end;
  end;

  -- Write the head and clear its scoreboard line
  if do_write then
    head := queue[0];
    for p : pos_t do
      s := head.line * POSITIONS + p;
      if head.mask[p] then
        bank[s] := head.row;
      else
        bank[s] := head.old[p];
      end;
    end;
    if SCOREBOARD = 0 then
      if busy[head.line] & tag[head.line] = head.row then
        busy[head.line] := false;
        undefine tag[head.line];
      end;
    else
      busy[head.line] := false;
    end;
    pop_head();
  end;

  -- Mark the lines of a row whose descriptor was read
  if i2.valid & i2.first & !i2_marked then
    for l : line_t do
      if row_line(i2.row, l) then
        busy[l] := true;
        if SCOREBOARD = 0 then
          tag[l] := i2.row;
        end;
      end;
    end;
    i2_marked := true;
  end;

  -- Issue a command when the write buffer has room for its line
  if command = 1 then
    if i2.first then
      issue_row := r;
      cursor := descriptor[r].base;
      remaining := descriptor[r].length;
      undefine held_start;
    end;
    n := entries();
  end;
  if command != 0 & emits(n, command = 3) & count = WB_DEPTH then
    -- hold the command, undoing the row start
    if command = 1 & i2.first then
      undefine issue_row;
      undefine cursor;
      undefine remaining;
    end;
    command := 0;
  end;
  if command != 0 then
    issue(n, command = 3);
    if command = 1 then
      if i2.last then
        tail := true;
      end;
      i2.valid := false;
      undefine i2.row;
      undefine i2.first;
      undefine i2.last;
      undefine i2_marked;
    end;
    end_row_if_done();
  end;

  -- Move the ingress stages
  i1_moves := i1.valid & !i2.valid;
  if i1_moves then
    i2 := i1;
    i2_marked := false;
    i1.valid := false;
    undefine i1.row;
    undefine i1.first;
    undefine i1.last;
  end;

  -- Take the offered beat; a first beat applies its row to the reference
  if offer != 0 & !i1.valid then
    if offer = 2 then
      started := started + 1;
      r := started;
      descriptor[r].base := base;
      descriptor[r].length := length;
      descriptor[r].beats := beats;
      for k : 0..MAX_LENGTH-1 do
        if k < length then
          reference[(base + k) % SLOTS] := r;
        end;
      end;
      beats_taken := 0;
    end;
    r := started;
    beats_taken := beats_taken + 1;
    i1.valid := true;
    i1.row := r;
    i1.first := offer = 2;
    i1.last := beats_taken = descriptor[r].beats;
    if i1.last then
      beats_taken := 0;
    end;
  end;

  -- Take the offered fetch and note the rows taken up to this edge
  if fetch_offer & !fetch_valid then
    fetch_valid := true;
    fetch_line := line;
    for p : pos_t do
      fetch_expect[p] := reference[line * POSITIONS + p];
    end;
  end;
end;
end;

-- Properties

function drained() : boolean;
begin
  return started = ROWS & beats_taken = 0 & !i1.valid & !i2.valid
         & isundefined(issue_row) & count = 0;
end;

invariant "drained bank matches the rows applied in order"
  drained() -> forall s : slot_t do bank[s] = reference[s] end;

invariant "drained scoreboard is clear"
  drained() -> forall l : line_t do !busy[l] end;

liveness "no deadlock"
  drained() & !fetch_valid;

cover "two rows share a line"
  exists l : line_t do
    exists a : row_t do exists b : row_t do
      a < b & b <= started & row_line(a, l) & row_line(b, l)
    end end
  end;

cover "pad line"
  tail & remaining > 0;

cover "write buffer full"
  count = WB_DEPTH & queue[0].delay = 0 & queue[WB_DEPTH - 1].delay = 0;

cover "fetch waits on a busy line"
  fetch_valid & busy[fetch_line];

cover "merge read pending write"
  count > 0 & queue[0].merged & queue[0].wait > 0;
