const
  SEQ_MOD: 4;
  HALF: 2;
  WINDOW: 2;
  STORE: 2;
  CHAN: 2;
  TAG_MOD: 8;
  TAG_HALF: 4;
  MAX_RESETS: 1;

  -- control data flows near to far (upstream) or far to near (downstream)
  DATA_UP: true;
  DATA_DOWN: false;

  -- after a core reset the near end ignores the link until every container
  -- sent before the reset has left the channels; false gives the counterexample
  QUIET_WAIT: true;

type
  seq_t: 0..SEQ_MOD - 1;
  tag_t: 0..TAG_MOD - 1;
  count_t: 0..SEQ_MOD - 1;
  side_t: enum { NEAR, FAR };
  ack_t: enum { NO_ACK, ACK, NAK };

  message_t: record
    data: boolean;
    seq: seq_t;
    tag: tag_t;
    ack: ack_t;
    ack_seq: seq_t;
    stale: boolean;
  end;

  channel_t: record
    count: 0..CHAN;
    slot: array [0..CHAN - 1] of message_t;
  end;

  sender_t: record
    known: boolean;
    base: seq_t;
    next: seq_t;
    resend: seq_t;
    store: array [0..STORE - 1] of tag_t;
  end;

  receiver_t: record
    known: boolean;
    expect: seq_t;
    ack_owed: boolean;
    nak_owed: boolean;
    nak_done: boolean;
  end;

var
  -- channel[s] carries what side s sends
  tx: array [side_t] of sender_t;
  rx: array [side_t] of receiver_t;
  channel: array [side_t] of channel_t;
  quiet: boolean;
  resets: 0..MAX_RESETS;

  -- checker state, indexed by the sending side
  source: array [side_t] of tag_t;
  deliver: array [side_t] of tag_t;
  gap_allowed: boolean;
  first_new: tag_t;
  resync: boolean;
  progress: array [side_t] of boolean;

function peer(s: side_t): side_t;
begin
  if s = NEAR then
    return FAR;
  else
    return NEAR;
  endif;
end;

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

function tag_before(t: tag_t; limit: tag_t): boolean;
begin
  return (limit + TAG_MOD - t) % TAG_MOD >= 1 & (limit + TAG_MOD - t) % TAG_MOD <= TAG_HALF;
end;

function inc_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAG_MOD;
end;

function channel_has_stale(s: side_t): boolean;
begin
  return exists i: 0..CHAN - 1 do
    i < channel[s].count & channel[s].slot[i].stale
  end;
end;

procedure new_step();
begin
  progress[NEAR] := false;
  progress[FAR] := false;
end;

procedure push(s: side_t; m: message_t);
begin
  channel[s].slot[channel[s].count] := m;
  channel[s].count := channel[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..CHAN - 2 do
    channel[s].slot[i] := channel[s].slot[i + 1];
  end;
  undefine channel[s].slot[CHAN - 1];
  channel[s].count := channel[s].count - 1;
end;

-- the acknowledge of side s, carried by every header it sends
procedure attach_ack(s: side_t; var m: message_t);
begin
  if rx[s].nak_owed then
    m.ack := NAK;
    m.ack_seq := rx[s].expect;
  elsif rx[s].known then
    m.ack := ACK;
    m.ack_seq := dec(rx[s].expect);
  else
    m.ack := NO_ACK;
    undefine m.ack_seq;
  endif;
  rx[s].nak_owed := false;
  rx[s].ack_owed := false;
  m.stale := QUIET_WAIT & s = FAR & channel_has_stale(NEAR);
end;

-- a NAK becomes owed at most once for each expected number
procedure owe_nak(r: side_t);
begin
  if !rx[r].nak_done then
    rx[r].nak_owed := true;
    rx[r].nak_done := true;
  endif;
end;

-- receiving side of messages sent by s delivers tag t
procedure check_delivery(s: side_t; t: tag_t);
begin
  if s = NEAR then
    -- messages held by the near end at a reset may be lost, but those taken
    -- after the last reset must follow without a gap
    if t != deliver[NEAR] &
       !(gap_allowed & tag_before(deliver[NEAR], inc_tag(t)) & tag_before(t, inc_tag(first_new))) then
      error "far end delivered a message out of order";
    endif;
    if gap_allowed & t = first_new then
      gap_allowed := false;
    endif;
  else
    if resync then
      resync := false;
    elsif t != deliver[FAR] then
      error "near end delivered a message out of order";
    endif;
  endif;
  deliver[s] := (t + 1) % TAG_MOD;
  progress[s] := true;
end;

-- sender s releases entries from base up to, not including, limit
procedure release(s: side_t; limit: seq_t);
var
  n: seq_t;
begin
  n := tx[s].base;
  while n != limit do
    assert tag_before(tx[s].store[n % STORE], deliver[s]) "container released before delivery";
    undefine tx[s].store[n % STORE];
    n := inc(n);
  end;
end;

-- the acknowledge field of a good container, used by side r
procedure take_ack(r: side_t; m: message_t);
var
  outstanding: count_t;
begin
  if m.ack = NO_ACK then
    return;
  endif;

  if !tx[r].known then
    if m.ack = ACK then
      tx[r].base := inc(m.ack_seq);
    else
      tx[r].base := m.ack_seq;
    endif;
    tx[r].next := tx[r].base;
    tx[r].resend := tx[r].base;
    tx[r].known := true;
    return;
  endif;

  outstanding := dist(tx[r].next, tx[r].base);
  if m.ack = ACK then
    if dist(inc(m.ack_seq), tx[r].base) > outstanding then
      error "acknowledge outside the outstanding range";
    endif;
    if dist(tx[r].resend, tx[r].base) < dist(inc(m.ack_seq), tx[r].base) then
      tx[r].resend := inc(m.ack_seq);
    endif;
    release(r, inc(m.ack_seq));
    tx[r].base := inc(m.ack_seq);
  else
    if dist(m.ack_seq, tx[r].base) > outstanding then
      error "negative acknowledge outside the outstanding range";
    endif;
    release(r, m.ack_seq);
    tx[r].base := m.ack_seq;
    tx[r].resend := m.ack_seq;
  endif;
end;

-- the payload part of a good container, used by side r; drop models a full buffer
procedure take_data(r: side_t; m: message_t; drop: boolean);
var
  behind: count_t;
begin
  if !m.data then
    return;
  endif;

  if !rx[r].known then
    rx[r].expect := inc(m.seq);
    rx[r].known := true;
    rx[r].ack_owed := true;
    rx[r].nak_done := false;
    check_delivery(peer(r), m.tag);
    return;
  endif;

  -- the expected number advancing drops an owed NAK
  behind := dist(rx[r].expect, m.seq);
  if drop then
    owe_nak(r);
  elsif behind = 0 then
    rx[r].expect := inc(m.seq);
    rx[r].ack_owed := true;
    rx[r].nak_owed := false;
    rx[r].nak_done := false;
    check_delivery(peer(r), m.tag);
  elsif behind <= HALF then
    rx[r].ack_owed := true;
  else
    owe_nak(r);
  endif;
end;

startstate "link up"
begin
  for s: side_t do
    tx[s].known := true;
    tx[s].base := 0;
    tx[s].next := 0;
    tx[s].resend := 0;
    undefine tx[s].store;
    rx[s].known := true;
    rx[s].expect := 0;
    rx[s].ack_owed := false;
    rx[s].nak_owed := false;
    rx[s].nak_done := false;
    channel[s].count := 0;
    undefine channel[s].slot;
    source[s] := 0;
    deliver[s] := 0;
    progress[s] := false;
  end;
  quiet := false;
  resets := 0;
  gap_allowed := false;
  undefine first_new;
  resync := false;
end;

ruleset s: side_t do

  rule "send control container"
    (s = NEAR -> DATA_UP) & (s = FAR -> DATA_DOWN) & tx[s].known & !(s = NEAR & quiet) & channel[s].count < CHAN &
    (tx[s].resend != tx[s].next | dist(tx[s].next, tx[s].base) < WINDOW)
  ==>
  var
    m: message_t;
  begin
    new_step();
    m.data := true;
    if tx[s].resend != tx[s].next then
      m.seq := tx[s].resend;
      m.tag := tx[s].store[tx[s].resend % STORE];
    else
      -- copy into the store before the first transmission
      assert isundefined(tx[s].store[tx[s].next % STORE]) "store slot still owned";
      tx[s].store[tx[s].next % STORE] := source[s];
      source[s] := (source[s] + 1) % TAG_MOD;
      m.seq := tx[s].next;
      m.tag := tx[s].store[tx[s].next % STORE];
      tx[s].next := inc(tx[s].next);
    endif;
    tx[s].resend := inc(m.seq);
    attach_ack(s, m);
    push(s, m);
  end;

  -- every downstream container carries the far end's acknowledge, whatever its
  -- stream, so the far end can send one at any time
  rule "send acknowledge only"
    (s = FAR | rx[s].ack_owed | rx[s].nak_owed) & !(s = NEAR & quiet) & channel[s].count < CHAN
  ==>
  var
    m: message_t;
  begin
    new_step();
    m.data := false;
    undefine m.seq;
    undefine m.tag;
    attach_ack(s, m);
    push(s, m);
  end;

  rule "replay timeout"
    tx[s].known & !(s = NEAR & quiet) & tx[s].base != tx[s].next
  ==>
  begin
    new_step();
    tx[s].resend := tx[s].base;
  end;

  rule "container lost"
    channel[s].count > 0
  ==>
  begin
    new_step();
    pop(s);
  end;

  ruleset nak: boolean do
    rule "container arrives with a CRC error"
      channel[s].count > 0
    ==>
    var
      r: side_t;
    begin
      new_step();
      r := peer(s);
      pop(s);
      if nak & rx[r].known & !(r = NEAR & quiet) then
        owe_nak(r);
      endif;
    end;
  end;

  ruleset drop: boolean do
    rule "container arrives"
      channel[s].count > 0 & (drop -> (peer(s) = NEAR & channel[s].slot[0].data & rx[NEAR].known))
    ==>
    var
      m: message_t;
      r: side_t;
    begin
      new_step();
      m := channel[s].slot[0];
      r := peer(s);
      pop(s);
      if !(r = NEAR & quiet) then
        take_ack(r, m);
        take_data(r, m, drop);
      endif;
    end;
  end;

end;

rule "near core reset"
  resets < MAX_RESETS
==>
begin
  new_step();
  resets := resets + 1;
  tx[NEAR].known := false;
  undefine tx[NEAR].base;
  undefine tx[NEAR].next;
  undefine tx[NEAR].resend;
  undefine tx[NEAR].store;
  rx[NEAR].known := false;
  undefine rx[NEAR].expect;
  rx[NEAR].ack_owed := false;
  rx[NEAR].nak_owed := false;
  rx[NEAR].nak_done := false;
  quiet := QUIET_WAIT;
  for s: side_t do
    for i: 0..CHAN - 1 do
      if i < channel[s].count then
        channel[s].slot[i].stale := QUIET_WAIT;
      endif;
    end;
  end;
  gap_allowed := true;
  first_new := source[NEAR];
  resync := true;
end;

rule "near quiet time over"
  quiet & !channel_has_stale(NEAR) & !channel_has_stale(FAR)
==>
begin
  new_step();
  quiet := false;
end;

invariant "acknowledge owed only while known"
  forall s: side_t do
    (rx[s].ack_owed | rx[s].nak_owed) -> rx[s].known
  end;

invariant "a NAK owed only once for each expected number"
  forall s: side_t do
    rx[s].nak_owed -> rx[s].nak_done
  end;

invariant "window within its size"
  forall s: side_t do
    tx[s].known -> (dist(tx[s].next, tx[s].base) <= WINDOW &
                    dist(tx[s].resend, tx[s].base) <= dist(tx[s].next, tx[s].base))
  end;

liveness "near to far delivery" progress[NEAR] | !DATA_UP;

liveness "far to near delivery" progress[FAR] | !DATA_DOWN;
