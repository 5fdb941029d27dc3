const
  SEQ_MOD: 16;
  HALF: 8;
  WINDOW: 8;
  -- entries, and the copy limit: one beyond the window while that slot is free
  COPY_LIMIT: 8;
  MACROS: 4;
  SLOTS: 8;
  WORDS: 2;

  -- a copy waits while its slot is still being read for a transmission;
  -- false gives the counterexample for windows above half the store
  SLOT_GUARD: true;

type
  seq_t: 0..SEQ_MOD - 1;
  count_t: 0..SEQ_MOD - 1;
  entry_t: 0..COPY_LIMIT - 1;
  macro_t: 0..MACROS - 1;
  slot_t: 0..SLOTS - 1;
  word_t: 0..WORDS - 1;
  choice_t: 0..WINDOW + 4;
  tx_state_t: enum { TX_IDLE, TX_WORDS, TX_CRC };

  -- one word moving through a pipeline stage
  stage_t: record
    valid: boolean;
    seq: seq_t;
    word: word_t;
  end;

var
  -- window
  base: seq_t;
  next: seq_t;
  fill: seq_t;
  send: seq_t;
  entry_valid: array [entry_t] of boolean;
  entry_seq: array [entry_t] of seq_t;

  -- copy from the control ingress buffer: the container being read and its
  -- next word; fill is the next container to complete
  copy_seq: seq_t;
  copy_word: word_t;
  copy_read: stage_t;
  copy_data: stage_t;
  store_write: stage_t;

  -- transmission, as issued by the upstream builder
  tx_state: tx_state_t;
  tx_seq: seq_t;
  tx_word: word_t;
  tx_active: boolean;
  request: stage_t;
  delay_1: stage_t;
  delay_2: stage_t;
  store_read: stage_t;

  -- slot n mod SLOTS is row (n mod SLOTS) / MACROS of macro n mod MACROS
  store: array [slot_t] of array [word_t] of seq_t;

  -- far end, as seen by the checker
  far_expect: seq_t;
  progress: boolean;

function dist(a: seq_t; b: seq_t): count_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function inc(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function dec(a: seq_t): seq_t;
begin
  return (a + SEQ_MOD - 1) % SEQ_MOD;
end;

function macro_of(n: seq_t): macro_t;
begin
  return n % MACROS;
end;

function slot_of(n: seq_t): slot_t;
begin
  return n % SLOTS;
end;

-- serial-number compare of the entry against the acknowledge: at or before
function at_or_before(n: seq_t; a: seq_t): boolean;
begin
  return dist(a, n) < HALF;
end;

function ack_in_range(a: seq_t): boolean;
begin
  return dist(inc(a), base) <= dist(next, base);
end;

function nak_in_range(n: seq_t): boolean;
begin
  return dist(n, base) <= dist(next, base);
end;

-- acknowledge field of this cycle: none, an ACK of base - 2 + choice (the
-- last value out of range), a NAK of the far end's expected number, or a NAK
-- out of range; the far end acknowledges only what it received
function ack_allowed(c: choice_t): boolean;
begin
  if c >= 1 & c <= WINDOW + 1 then
    return c - 1 <= dist(far_expect, base);
  endif;
  return true;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.seq;
  undefine s.word;
end;

procedure shift_stage(var s: stage_t; d: seq_t);
begin
  if s.valid then
    s.seq := (s.seq + SEQ_MOD - d) % SEQ_MOD;
  endif;
end;

-- every rule is unchanged by adding one constant to all sequence numbers
-- (macros, slots and entries renumbered alike), so states are kept with base
-- at zero
procedure renumber();
var
  d: seq_t;
  old_store: array [slot_t] of array [word_t] of seq_t;
  old_valid: array [entry_t] of boolean;
  old_seq: array [entry_t] of seq_t;
begin
  d := base;
  if d = 0 then
    return;
  endif;
  old_store := store;
  old_valid := entry_valid;
  old_seq := entry_seq;
  for i: slot_t do
    for w: word_t do
      if isundefined(old_store[(i + d) % SLOTS][w]) then
        undefine store[i][w];
      else
        store[i][w] := (old_store[(i + d) % SLOTS][w] + SEQ_MOD - d) % SEQ_MOD;
      endif;
    end;
  end;
  for i: entry_t do
    entry_valid[i] := old_valid[(i + d) % COPY_LIMIT];
    if entry_valid[i] then
      entry_seq[i] := (old_seq[(i + d) % COPY_LIMIT] + SEQ_MOD - d) % SEQ_MOD;
    else
      undefine entry_seq[i];
    endif;
  end;
  base := 0;
  next := (next + SEQ_MOD - d) % SEQ_MOD;
  fill := (fill + SEQ_MOD - d) % SEQ_MOD;
  send := (send + SEQ_MOD - d) % SEQ_MOD;
  far_expect := (far_expect + SEQ_MOD - d) % SEQ_MOD;
  copy_seq := (copy_seq + SEQ_MOD - d) % SEQ_MOD;
  if !isundefined(tx_seq) then
    tx_seq := (tx_seq + SEQ_MOD - d) % SEQ_MOD;
  endif;
  shift_stage(copy_read, d);
  shift_stage(copy_data, d);
  shift_stage(store_write, d);
  shift_stage(request, d);
  shift_stage(delay_1, d);
  shift_stage(delay_2, d);
  shift_stage(store_read, d);
end;

startstate "after sequence numbers are known"
begin
  base := 0;
  next := 0;
  fill := 0;
  send := 0;
  for i: entry_t do
    entry_valid[i] := false;
  end;
  undefine entry_seq;
  copy_seq := 0;
  copy_word := 0;
  clear_stage(copy_read);
  clear_stage(copy_data);
  clear_stage(store_write);
  tx_state := TX_IDLE;
  undefine tx_seq;
  undefine tx_word;
  tx_active := false;
  clear_stage(request);
  clear_stage(delay_1);
  clear_stage(delay_2);
  clear_stage(store_read);
  undefine store;
  far_expect := 0;
  progress := false;
end;

ruleset c: choice_t; timeout: boolean; go: boolean do
  rule "clock"
    ack_allowed(c) & (timeout -> base != next) &
    (go -> tx_state != TX_CRC) & (go & tx_state = TX_IDLE -> send != fill & dist(send, base) < WINDOW)
  ==>
  var
    is_ack: boolean;
    is_nak: boolean;
    v: seq_t;
    value: seq_t;
    start: boolean;
    completed: boolean;
    copy_issue: boolean;
    new_copy_read: stage_t;
    new_request: stage_t;
    new_send: seq_t;
    new_base: seq_t;
    moved: boolean;
    retransmit: boolean;
    was_active: boolean;
    active_seq: seq_t;
  begin
    progress := false;
    is_ack := c >= 1 & c <= WINDOW + 2;
    is_nak := c >= WINDOW + 3;
    if is_ack then
      v := (base + SEQ_MOD + c - 2) % SEQ_MOD;
    elsif c = WINDOW + 3 then
      v := far_expect;
    elsif c = WINDOW + 4 then
      v := (base + HALF + 1) % SEQ_MOD;
    else
      v := 0;
    endif;
    was_active := tx_active;
    if tx_active then
      active_seq := tx_seq;
    endif;

    -- macro operations of this cycle
    assert !(store_read.valid & store_write.valid &
             macro_of(store_read.seq) = macro_of(store_write.seq)) "two operations on one macro";
    if store_read.valid then
      value := store[slot_of(store_read.seq)][store_read.word];
      assert !isundefined(value) "transmission read a word never copied";
      assert value = store_read.seq "transmission read the wrong container";
      if store_read.word = WORDS - 1 & store_read.seq = far_expect then
        far_expect := inc(far_expect);
        progress := true;
      endif;
    endif;
    completed := false;
    if store_write.valid then
      store[slot_of(store_write.seq)][store_write.word] := store_write.seq;
      if store_write.word = WORDS - 1 then
        assert store_write.seq = fill "copy completes out of order";
        completed := true;
      endif;
    endif;

    -- upstream builder: header, payload reads, CRC
    start := false;
    clear_stage(new_request);
    -- the offer is the container at send, taken from this cycle's registers
    if go & tx_state = TX_IDLE then
      assert entry_valid[send % COPY_LIMIT] & entry_seq[send % COPY_LIMIT] = send
        "transmission of a container before its copy completed";
      start := true;
      tx_seq := send;
      tx_word := 0;
      tx_state := TX_WORDS;
    elsif go & tx_state = TX_WORDS then
      new_request.valid := true;
      new_request.seq := tx_seq;
      new_request.word := tx_word;
      if tx_word = WORDS - 1 then
        tx_state := TX_CRC;
        undefine tx_word;
      else
        tx_word := tx_word + 1;
      endif;
    elsif tx_state = TX_CRC then
      tx_state := TX_IDLE;
    endif;

    -- copy: one word a cycle while the container is within the copy limit; a
    -- transmission read on the same macro wins and the copy waits. The next
    -- container's copy follows at once, while the last words are still on
    -- their way to the macro
    clear_stage(new_copy_read);
    copy_issue := dist(copy_seq, base) < COPY_LIMIT &
                  !(request.valid & macro_of(request.seq) = macro_of(copy_seq));
    if SLOT_GUARD & was_active & active_seq % SLOTS = copy_seq % SLOTS then
      copy_issue := false;
    endif;
    if copy_issue then
      new_copy_read.valid := true;
      new_copy_read.seq := copy_seq;
      new_copy_read.word := copy_word;
      if copy_word = WORDS - 1 then
        copy_seq := inc(copy_seq);
        copy_word := 0;
      else
        copy_word := copy_word + 1;
      endif;
    endif;

    -- transmission in progress until its last read leaves the request register
    if start then
      tx_active := true;
    elsif request.valid & request.word = WORDS - 1 then
      tx_active := false;
    endif;
    if !tx_active & tx_state != TX_WORDS & tx_state != TX_CRC then
      undefine tx_seq;
    endif;

    -- window: start, acknowledge compare, NAK, timeout, all in this cycle
    new_send := send;
    if start then
      if send = next then
        next := inc(next);
      endif;
      new_send := inc(send);
    endif;
    new_base := base;
    moved := false;
    retransmit := false;
    if is_ack & ack_in_range(v) then
      for i: entry_t do
        if entry_valid[i] & at_or_before(entry_seq[i], v) then
          entry_valid[i] := false;
          undefine entry_seq[i];
        endif;
      end;
      new_base := inc(v);
      moved := new_base != base;
      if dist(new_send, base) < dist(new_base, base) then
        new_send := new_base;
      endif;
    elsif is_nak & nak_in_range(v) then
      for i: entry_t do
        if entry_valid[i] & at_or_before(entry_seq[i], dec(v)) then
          entry_valid[i] := false;
          undefine entry_seq[i];
        endif;
      end;
      new_base := v;
      moved := new_base != base;
      retransmit := v != next;
      new_send := v;
    endif;
    if timeout & !moved & !retransmit then
      new_send := new_base;
    endif;
    if completed then
      assert !entry_valid[fill % COPY_LIMIT] "entry reused before release";
      entry_valid[fill % COPY_LIMIT] := true;
      entry_seq[fill % COPY_LIMIT] := fill;
      fill := inc(fill);
    endif;

    base := new_base;
    send := new_send;

    -- pipeline registers
    store_read := delay_2;
    delay_2 := delay_1;
    delay_1 := request;
    request := new_request;
    assert !(store_read.valid & copy_data.valid &
             macro_of(store_read.seq) = macro_of(copy_data.seq)) "read and copy scheduled on one macro";
    store_write := copy_data;
    copy_data := copy_read;
    copy_read := new_copy_read;

    renumber();
  end;
end;

invariant "entries hold exactly the copied, unreleased containers"
  forall i: entry_t do
    entry_valid[i] = ((i + COPY_LIMIT - base % COPY_LIMIT) % COPY_LIMIT < dist(fill, base)) &
    (entry_valid[i] -> entry_seq[i] = (base + (i + COPY_LIMIT - base % COPY_LIMIT) % COPY_LIMIT) % SEQ_MOD)
  end;

invariant "pointers in order"
  dist(send, base) <= dist(next, base) &
  dist(next, base) <= dist(fill, base) &
  dist(fill, base) <= dist(copy_seq, base) &
  dist(copy_seq, base) <= COPY_LIMIT &
  dist(next, base) <= WINDOW &
  dist(far_expect, base) <= dist(next, base);

liveness "containers keep reaching the far end" progress;
