const
  SEQ_MOD: 4;
  HALF: 2;
  WINDOW: 2;
  STORE: 2;
  CHAN: 2;
  HOLD: 2;
  TAG_MOD: 16;
  TAG_HALF: 8;
  MAX_RESETS: 2;

  -- control data flows near to far (upstream) or far to near (downstream)
  DATA_UP: true;
  DATA_DOWN: false;

  -- which ends can be reset
  NEAR_RESETS: true;
  FAR_RESETS: true;

  -- after a core reset an end ignores the link until every container sent
  -- before the reset has left the channels; false gives counterexample M4
  QUIET_WAIT: true;

  -- an end that is waiting for its answer and receives a request keeps its
  -- reset numbers and stops waiting; false lets it adopt a later answer
  REQUEST_COMMITS: true;

  -- the request timer outlasts a round trip, so a request is repeated only
  -- once the one before and its answer have left the link; false lets
  -- requests overlap
  REQUEST_SPACED: true;

  -- the near end acknowledges a control container once it has left on ctl_dn,
  -- and holds an owed NAK or answer while accepted containers wait; false
  -- acknowledges at acceptance and gives RV-01
  ACK_DELIVERED: true;

type
  seq_t: 0..SEQ_MOD - 1;
  tag_t: 0..TAG_MOD - 1;
  count_t: 0..SEQ_MOD - 1;
  side_t: enum { NEAR, FAR };
  ack_t: enum { NO_ACK, ACK, NAK };
  kind_t: enum { DATA, ACK_ONLY, REQUEST, ANSWER };
  phase_t: enum { QUIET, WAITING, KNOWN };

  -- an answer carries its sender's base in seq and expected number in ack_seq
  message_t: record
    kind: kind_t;
    seq: seq_t;
    tag: tag_t;
    ack: ack_t;
    ack_seq: seq_t;
    stale: array [side_t] of boolean;
  end;

  channel_t: record
    count: 0..CHAN;
    slot: array [0..CHAN - 1] of message_t;
  end;

  sender_t: record
    base: seq_t;
    next: seq_t;
    resend: seq_t;
    store: array [0..STORE - 1] of tag_t;
  end;

  -- held counts the containers accepted into the near end's control buffer and
  -- not yet delivered, oldest first in buffer; the far end delivers at once
  receiver_t: record
    expect: seq_t;
    held: 0..HOLD;
    buffer: array [0..HOLD - 1] of tag_t;
    ack_owed: boolean;
    nak_owed: boolean;
    nak_done: boolean;
  end;

var
  -- channel[s] carries what side s sends
  phase: array [side_t] of phase_t;
  tx: array [side_t] of sender_t;
  rx: array [side_t] of receiver_t;
  answer_owed: array [side_t] of boolean;
  channel: array [side_t] of channel_t;
  resets: 0..MAX_RESETS;

  -- checker state, indexed by the sending side
  source: array [side_t] of tag_t;
  deliver: array [side_t] of tag_t;
  gap_allowed: array [side_t] of boolean;
  first_new: array [side_t] of tag_t;
  redeliver: array [side_t] of boolean;
  progress: array [side_t] of boolean;

function peer(s: side_t): side_t;
begin
  if s = NEAR then
    return FAR;
  else
    return NEAR;
  endif;
end;

function sends_data(s: side_t): boolean;
begin
  return (s = NEAR & DATA_UP) | (s = FAR & DATA_DOWN);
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

function tag_dist(a: tag_t; b: tag_t): tag_t;
begin
  return (a + TAG_MOD - b) % TAG_MOD;
end;

function tag_before(t: tag_t; limit: tag_t): boolean;
begin
  return tag_dist(limit, t) >= 1 & tag_dist(limit, t) <= TAG_HALF;
end;

function inc_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAG_MOD;
end;

function channel_has_stale(s: side_t; t: side_t): boolean;
begin
  return exists i: 0..CHAN - 1 do
    i < channel[s].count & channel[s].slot[i].stale[t]
  end;
end;

function channel_has_kind(s: side_t; k: kind_t): boolean;
begin
  return exists i: 0..CHAN - 1 do
    i < channel[s].count & channel[s].slot[i].kind = k
  end;
end;

procedure new_step();
begin
  progress[NEAR] := false;
  progress[FAR] := false;
end;

-- a message sent while the other end is quiet and its stale containers are
-- still on the way may answer one of them, so it is stale as well
procedure push(s: side_t; var m: message_t);
var
  t: side_t;
begin
  t := peer(s);
  m.stale[s] := false;
  m.stale[t] := QUIET_WAIT & phase[t] = QUIET & channel_has_stale(t, t);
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

-- a NAK or an answer would also report the containers still held as received
function none_held(s: side_t): boolean;
begin
  return rx[s].held = 0 | !ACK_DELIVERED;
end;

-- the acknowledge of side s, carried by every data and acknowledge header
procedure attach_ack(s: side_t; var m: message_t);
begin
  if rx[s].nak_owed & none_held(s) then
    m.ack := NAK;
    m.ack_seq := rx[s].expect;
    rx[s].nak_owed := false;
  else
    m.ack := ACK;
    if ACK_DELIVERED then
      m.ack_seq := (rx[s].expect + SEQ_MOD - 1 - rx[s].held) % SEQ_MOD;
    else
      m.ack_seq := dec(rx[s].expect);
    endif;
  endif;
  rx[s].ack_owed := false;
end;

-- a NAK becomes owed at most once for each expected number
procedure owe_nak(r: side_t);
begin
  if !rx[r].nak_done then
    rx[r].nak_owed := true;
    rx[r].nak_done := true;
  endif;
end;

-- only differences of tags matter, so the tags of side s are renumbered to
-- keep the next one to be delivered at 0
procedure renumber(s: side_t);
var
  shift: tag_t;
begin
  shift := deliver[s];
  for i: 0..STORE - 1 do
    if !isundefined(tx[s].store[i]) then
      tx[s].store[i] := tag_dist(tx[s].store[i], shift);
    endif;
  end;
  for i: 0..CHAN - 1 do
    if i < channel[s].count & channel[s].slot[i].kind = DATA then
      channel[s].slot[i].tag := tag_dist(channel[s].slot[i].tag, shift);
    endif;
  end;
  for i: 0..HOLD - 1 do
    if i < rx[peer(s)].held then
      rx[peer(s)].buffer[i] := tag_dist(rx[peer(s)].buffer[i], shift);
    endif;
  end;
  source[s] := tag_dist(source[s], shift);
  if gap_allowed[s] then
    first_new[s] := tag_dist(first_new[s], shift);
  endif;
  deliver[s] := 0;
end;

-- the peer of s delivers tag t of the messages sent by s. after a reset of
-- the sender, messages that it held may be missing up to the first one taken
-- after the reset. after a reset of the receiver, messages in the sender's
-- window may be delivered again
procedure check_delivery(s: side_t; t: tag_t);
var
  skipped: boolean;
  repeated: boolean;
begin
  skipped := gap_allowed[s] & tag_before(deliver[s], inc_tag(t)) & tag_before(t, inc_tag(first_new[s]));
  repeated := redeliver[s] & tag_before(t, deliver[s]) & tag_dist(deliver[s], t) <= WINDOW;
  if t != deliver[s] & !skipped & !repeated then
    error "message delivered out of order or lost";
  endif;
  if gap_allowed[s] & t = first_new[s] then
    gap_allowed[s] := false;
    undefine first_new[s];
  endif;
  redeliver[s] := false;
  deliver[s] := inc_tag(t);
  progress[s] := true;
  renumber(s);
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
  if m.kind != DATA then
    return;
  endif;

  -- the expected number advancing drops an owed NAK. the near end puts the
  -- container into its buffer, and a full buffer drops it
  behind := dist(rx[r].expect, m.seq);
  if drop | (r = NEAR & behind = 0 & rx[r].held = HOLD) then
    owe_nak(r);
  elsif behind = 0 then
    rx[r].expect := inc(m.seq);
    rx[r].nak_owed := false;
    rx[r].nak_done := false;
    if r = NEAR then
      rx[r].buffer[rx[r].held] := m.tag;
      rx[r].held := rx[r].held + 1;
      if !ACK_DELIVERED then
        rx[r].ack_owed := true;
      endif;
    else
      rx[r].ack_owed := true;
      check_delivery(peer(r), m.tag);
    endif;
  elsif behind <= HALF then
    rx[r].ack_owed := true;
  else
    owe_nak(r);
  endif;
end;

procedure clear_end(s: side_t);
begin
  tx[s].base := 0;
  tx[s].next := 0;
  tx[s].resend := 0;
  undefine tx[s].store;
  rx[s].expect := 0;
  rx[s].held := 0;
  undefine rx[s].buffer;
  rx[s].ack_owed := false;
  rx[s].nak_owed := false;
  rx[s].nak_done := false;
  answer_owed[s] := false;
end;

procedure clear_checker();
begin
  for s: side_t do
    channel[s].count := 0;
    undefine channel[s].slot;
    source[s] := 0;
    deliver[s] := 0;
    gap_allowed[s] := false;
    undefine first_new[s];
    redeliver[s] := false;
    progress[s] := false;
  end;
  resets := 0;
end;

startstate "link up"
begin
  for s: side_t do
    clear_end(s);
    phase[s] := KNOWN;
  end;
  clear_checker();
end;

-- both ends out of reset, nothing on the link and no number known
startstate "cold start"
begin
  for s: side_t do
    clear_end(s);
    phase[s] := WAITING;
  end;
  clear_checker();
end;

ruleset s: side_t do

  rule "send control container"
    sends_data(s) & phase[s] = KNOWN & channel[s].count < CHAN &
    (tx[s].resend != tx[s].next | dist(tx[s].next, tx[s].base) < WINDOW)
  ==>
  var
    m: message_t;
  begin
    new_step();
    m.kind := DATA;
    if tx[s].resend != tx[s].next then
      m.seq := tx[s].resend;
      m.tag := tx[s].store[tx[s].resend % STORE];
    else
      -- copy into the store before the first transmission
      assert isundefined(tx[s].store[tx[s].next % STORE]) "store slot still owned";
      tx[s].store[tx[s].next % STORE] := source[s];
      source[s] := inc_tag(source[s]);
      m.seq := tx[s].next;
      m.tag := tx[s].store[tx[s].next % STORE];
      tx[s].next := inc(tx[s].next);
    endif;
    tx[s].resend := inc(m.seq);
    attach_ack(s, m);
    push(s, m);
  end;

  -- every downstream container carries the far end's acknowledge, whatever its
  -- stream, so the far end can send one at any time once its numbers are known
  rule "send acknowledge only"
    phase[s] = KNOWN & (s = FAR | rx[s].ack_owed | (rx[s].nak_owed & none_held(s))) &
    channel[s].count < CHAN
  ==>
  var
    m: message_t;
  begin
    new_step();
    m.kind := ACK_ONLY;
    undefine m.seq;
    undefine m.tag;
    attach_ack(s, m);
    push(s, m);
  end;

  rule "send request"
    phase[s] = WAITING & channel[s].count < CHAN &
    (REQUEST_SPACED -> (!answer_owed[peer(s)] & !channel_has_kind(s, REQUEST) &
                        !channel_has_kind(peer(s), ANSWER)))
  ==>
  var
    m: message_t;
  begin
    new_step();
    m.kind := REQUEST;
    undefine m.seq;
    undefine m.tag;
    m.ack := NO_ACK;
    undefine m.ack_seq;
    push(s, m);
  end;

  rule "send answer"
    answer_owed[s] & none_held(s) & channel[s].count < CHAN
  ==>
  var
    m: message_t;
  begin
    new_step();
    m.kind := ANSWER;
    m.seq := tx[s].base;
    undefine m.tag;
    m.ack := NO_ACK;
    m.ack_seq := rx[s].expect;
    answer_owed[s] := false;
    push(s, m);
  end;

  rule "replay timeout"
    phase[s] = KNOWN & tx[s].base != tx[s].next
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
      channel[s].count > 0 & (nak -> phase[peer(s)] = KNOWN)
    ==>
    begin
      new_step();
      pop(s);
      if nak then
        owe_nak(peer(s));
      endif;
    end;
  end;

  ruleset drop: boolean do
    rule "container arrives"
      channel[s].count > 0 &
      (drop -> (peer(s) = NEAR & channel[s].slot[0].kind = DATA & phase[NEAR] = KNOWN))
    ==>
    var
      m: message_t;
      r: side_t;
    begin
      new_step();
      m := channel[s].slot[0];
      r := peer(s);
      pop(s);
      if phase[r] = QUIET then
        -- ignored
      elsif m.kind = REQUEST then
        answer_owed[r] := true;
        if phase[r] = WAITING & REQUEST_COMMITS then
          phase[r] := KNOWN;
        endif;
      elsif m.kind = ANSWER then
        if phase[r] = WAITING then
          tx[r].base := m.ack_seq;
          tx[r].next := m.ack_seq;
          tx[r].resend := m.ack_seq;
          rx[r].expect := m.seq;
          phase[r] := KNOWN;
        endif;
      elsif phase[r] = KNOWN then
        take_ack(r, m);
        take_data(r, m, drop);
      endif;
    end;
  end;

  rule "core reset"
    resets < MAX_RESETS & (s = NEAR -> NEAR_RESETS) & (s = FAR -> FAR_RESETS)
  ==>
  begin
    new_step();
    resets := resets + 1;
    clear_end(s);
    if QUIET_WAIT then
      phase[s] := QUIET;
    else
      phase[s] := WAITING;
    endif;
    for c: side_t do
      for i: 0..CHAN - 1 do
        if i < channel[c].count then
          channel[c].slot[i].stale[s] := QUIET_WAIT;
        endif;
      end;
    end;
    -- what s held is lost, and what it delivered may come again
    if sends_data(s) then
      gap_allowed[s] := true;
      first_new[s] := source[s];
    else
      redeliver[peer(s)] := true;
    endif;
  end;

  rule "quiet time over"
    phase[s] = QUIET & !channel_has_stale(NEAR, s) & !channel_has_stale(FAR, s)
  ==>
  begin
    new_step();
    phase[s] := WAITING;
  end;

end;

-- the near end delivers its oldest buffered container on ctl_dn
rule "deliver on ctl_dn"
  rx[NEAR].held > 0
==>
begin
  new_step();
  check_delivery(FAR, rx[NEAR].buffer[0]);
  for i: 0..HOLD - 2 do
    if i + 1 < rx[NEAR].held then
      rx[NEAR].buffer[i] := rx[NEAR].buffer[i + 1];
    endif;
  end;
  rx[NEAR].held := rx[NEAR].held - 1;
  undefine rx[NEAR].buffer[rx[NEAR].held];
  if ACK_DELIVERED then
    rx[NEAR].ack_owed := true;
  endif;
end;

invariant "acknowledge owed only while known"
  forall s: side_t do
    (rx[s].ack_owed | rx[s].nak_owed) -> phase[s] = KNOWN
  end;

invariant "a NAK owed only once for each expected number"
  forall s: side_t do
    rx[s].nak_owed -> rx[s].nak_done
  end;

invariant "window within its size"
  forall s: side_t do
    phase[s] = KNOWN -> (dist(tx[s].next, tx[s].base) <= WINDOW &
                         dist(tx[s].resend, tx[s].base) <= dist(tx[s].next, tx[s].base))
  end;

-- once both ends know their numbers and nothing is on the link, each end
-- expects what the other sends next or has outstanding
invariant "both ends agree"
  (phase[NEAR] = KNOWN & phase[FAR] = KNOWN & channel[NEAR].count = 0 & channel[FAR].count = 0 &
   !answer_owed[NEAR] & !answer_owed[FAR]) ->
  forall s: side_t do
    dist(rx[peer(s)].expect, tx[s].base) <= dist(tx[s].next, tx[s].base)
  end;

liveness "near to far delivery" progress[NEAR] | !DATA_UP;

liveness "far to near delivery" progress[FAR] | !DATA_DOWN;
