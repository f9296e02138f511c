const
  WINDOW: 4;
  SEQ: 16;
  -- flit number: sequence number and a lap bit, so stale data show up
  NUM: 32;
  LINK_DEPTH: 2;
  BACK_DEPTH: 2;
  MAX_FAIL: 2;
  MAX_DROP: 1;
  MAX_RESET: 1;
  -- failed flits, lost messages and resets together
  MAX_FAULT: 3;
  -- 1: a flit forwarded before a reset may be forwarded again after it
  REDELIVER_AFTER_RESET: 1;
  -- 1: a failed flit is not taken as new while the window is full
  FULL_WINDOW_FIX: 1;
  -- 1: after a reset the port waits out one round trip before its first
  -- sync request and takes no flit until then
  RESET_QUIET_FIX: 1;
  -- 1: a flit's ACK waits until its last beat has left the cluster, else it
  -- is sent as the last beat leaves for the egress queue
  ACK_AFTER_DEPARTURE: 1;
  -- 1: a failed flit NAKed as new leaves replay taken set
  FAILED_KEEPS_TAKEN: 1;
  -- 1: a flit at next_new clears replay taken only if the retry timer has
  -- not NAKed next_new
  RETRIED_KEEPS_TAKEN: 1;

type
  seq_t: 0..SEQ-1;
  num_t: 0..NUM-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  flit_kind_t: enum { DATA, SYNC };
  flit_t: record
    kind: flit_kind_t;
    num: num_t;
  end;
  message_kind_t: enum { ACK, NAK, SYNC_REQUEST };
  message_t: record
    kind: message_kind_t;
    seq: seq_t;
  end;

var
  -- forward link and return path, both in order
  link_count: 0..LINK_DEPTH;
  link: array[0..LINK_DEPTH-1] of flit_t;
  back_count: 0..BACK_DEPTH;
  back: array[0..BACK_DEPTH-1] of message_t;

  -- transmitter
  tx_next: num_t;
  tx_unacked: count_t;
  tx_nak: array[slot_t] of boolean;
  tx_sync: boolean;
  tx_resend: num_t;

  -- receiver
  rx_synced: boolean;
  rx_next_fwd: seq_t;
  rx_next_new: seq_t;
  rx_claimed: array[slot_t] of boolean;
  rx_slot: array[slot_t] of num_t;
  rx_replay_taken: boolean;
  rx_new_retried: boolean;
  rx_next_ack: seq_t;
  -- flit whose last beat is in the egress queue or the landing buffer
  rx_egress: num_t;
  rx_busy: boolean;
  rx_engine: num_t;
  rx_from_slot: boolean;
  rx_hole_next: seq_t;
  rx_hole_end: seq_t;
  rx_quiet: boolean;

  -- output checker and fault budget
  out_next: num_t;
  out_redelivered: boolean;
  fails: 0..MAX_FAIL;
  drops: 0..MAX_DROP;
  resets: 0..MAX_RESET;

function ahead(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ) % SEQ;
end;

function tx_oldest(): num_t;
begin
  return (tx_next - tx_unacked + NUM) % NUM;
end;

function faults(): 0..MAX_FAIL + MAX_DROP + MAX_RESET;
begin
  return fails + drops + resets;
end;

-- the number below which the transmitter may have released its flits
function ack_base(): seq_t;
begin
  if ACK_AFTER_DEPARTURE = 1 then
    return rx_next_ack;
  end;
  return rx_next_fwd;
end;

function is_hole(s: seq_t): boolean;
begin
  if !rx_synced then
    return false;
  end;
  if ahead(s, rx_next_fwd) >= ahead(rx_next_new, rx_next_fwd) then
    return false;
  end;
  if rx_claimed[s % WINDOW] then
    return false;
  end;
  return !(rx_busy & s = rx_next_fwd);
end;

function hole_outstanding(): boolean;
begin
  return exists i: slot_t do is_hole((rx_next_fwd + i) % SEQ) end;
end;

function oldest_hole(): seq_t;
begin
  for i: slot_t do
    if is_hole((rx_next_fwd + i) % SEQ) then
      return (rx_next_fwd + i) % SEQ;
    end;
  end;
  error "no hole outstanding";
end;

procedure send_flit(kind: flit_kind_t; num: num_t);
begin
  assert link_count < LINK_DEPTH;
  link[link_count].kind := kind;
  link[link_count].num := num;
  link_count := link_count + 1;
end;

procedure pop_flit();
begin
  for i := 0 to LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

procedure send_message(kind: message_kind_t; seq: seq_t);
begin
  assert back_count < BACK_DEPTH;
  back[back_count].kind := kind;
  back[back_count].seq := seq;
  back_count := back_count + 1;
end;

procedure send_sync_request();
begin
  assert back_count < BACK_DEPTH;
  back[back_count].kind := SYNC_REQUEST;
  back_count := back_count + 1;
end;

procedure pop_message();
begin
  for i := 0 to BACK_DEPTH - 2 do
    back[i] := back[i + 1];
  end;
  undefine back[BACK_DEPTH - 1];
  back_count := back_count - 1;
end;

procedure clear_receiver();
begin
  rx_synced := false;
  undefine rx_next_fwd;
  undefine rx_next_new;
  undefine rx_next_ack;
  undefine rx_egress;
  for i: slot_t do
    rx_claimed[i] := false;
  end;
  undefine rx_slot;
  rx_replay_taken := false;
  rx_new_retried := false;
  rx_busy := false;
  undefine rx_engine;
  undefine rx_from_slot;
  undefine rx_hole_next;
  undefine rx_hole_end;
  rx_quiet := false;
end;

-- a good flit at or beyond next_new skips the numbers before it
procedure take_new(s: seq_t);
begin
  if ahead(s, rx_next_fwd) >= ahead(rx_next_new, rx_next_fwd) then
    if s != rx_next_new then
      if isundefined(rx_hole_end) then
        rx_hole_next := rx_next_new;
      end;
      rx_hole_end := s;
    end;
    if RETRIED_KEEPS_TAKEN = 0 | s != rx_next_new | !rx_new_retried then
      rx_replay_taken := false;
    else
      cover "replay taken kept for a flit at a retried next_new" rx_replay_taken;
    end;
    rx_next_new := (s + 1) % SEQ;
    rx_new_retried := false;
  end;
end;

procedure deliver(num: num_t);
var
  behind: num_t;
begin
  behind := (out_next - num + NUM) % NUM;
  if behind = 0 then
    out_next := (num + 1) % NUM;
  elsif behind <= 2 * WINDOW & resets > 0 & REDELIVER_AFTER_RESET = 1 then
    out_redelivered := true;
  else
    error "flit delivered out of order, lost, duplicated or stale";
  end;
end;

-- every comparison is modular, so all numbers are kept relative to the
-- transmitter's oldest flit to fold rotated states into one
procedure normalize();
var
  shift: num_t;
  nak: array[slot_t] of boolean;
  claimed: array[slot_t] of boolean;
  slot: array[slot_t] of num_t;
begin
  shift := tx_oldest();
  tx_next := (tx_next - shift + NUM) % NUM;
  if !isundefined(tx_resend) then
    tx_resend := (tx_resend - shift + NUM) % NUM;
  end;
  out_next := (out_next - shift + NUM) % NUM;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_count then
      link[i].num := (link[i].num - shift + NUM) % NUM;
    end;
  end;
  for i := 0 to BACK_DEPTH - 1 do
    if i < back_count then
      if back[i].kind != SYNC_REQUEST then
        back[i].seq := (back[i].seq - shift % SEQ + SEQ) % SEQ;
      end;
    end;
  end;
  if rx_synced then
    rx_next_fwd := (rx_next_fwd - shift % SEQ + SEQ) % SEQ;
    rx_next_new := (rx_next_new - shift % SEQ + SEQ) % SEQ;
    rx_next_ack := (rx_next_ack - shift % SEQ + SEQ) % SEQ;
  end;
  if !isundefined(rx_egress) then
    rx_egress := (rx_egress - shift + NUM) % NUM;
  end;
  if !isundefined(rx_hole_end) then
    rx_hole_next := (rx_hole_next - shift % SEQ + SEQ) % SEQ;
    rx_hole_end := (rx_hole_end - shift % SEQ + SEQ) % SEQ;
  end;
  if rx_busy then
    rx_engine := (rx_engine - shift + NUM) % NUM;
  end;
  undefine slot;
  for i: slot_t do
    nak[i] := tx_nak[(i + shift) % WINDOW];
    claimed[i] := rx_claimed[(i + shift) % WINDOW];
    if claimed[i] then
      slot[i] := (rx_slot[(i + shift) % WINDOW] - shift + NUM) % NUM;
    end;
  end;
  tx_nak := nak;
  rx_claimed := claimed;
  rx_slot := slot;
end;

startstate "idle link"
begin
  link_count := 0;
  undefine link;
  back_count := 0;
  undefine back;
  tx_next := 0;
  tx_unacked := 0;
  for i: slot_t do
    tx_nak[i] := false;
  end;
  tx_sync := false;
  undefine tx_resend;
  clear_receiver();
  out_next := 0;
  out_redelivered := false;
  fails := 0;
  drops := 0;
  resets := 0;
end;

-- transmitter

rule "transmitter sends a new flit"
  !tx_sync & isundefined(tx_resend) & tx_unacked < WINDOW & link_count < LINK_DEPTH
  & !(exists i: slot_t do tx_nak[i] end)
==>
begin
  send_flit(DATA, tx_next);
  tx_next := (tx_next + 1) % NUM;
  tx_unacked := tx_unacked + 1;
  normalize();
end;

ruleset i: slot_t do
  rule "transmitter resends a NAKed flit"
    tx_nak[i] & link_count < LINK_DEPTH
  ==>
  begin
    send_flit(DATA, (tx_oldest() + (i - tx_oldest() % WINDOW + WINDOW) % WINDOW) % NUM);
    tx_nak[i] := false;
    normalize();
  end;
end;

rule "transmitter sends a sync flit"
  tx_sync & link_count < LINK_DEPTH
==>
begin
  send_flit(SYNC, tx_oldest());
  tx_sync := false;
  if tx_unacked > 0 then
    tx_resend := tx_oldest();
  else
    undefine tx_resend;
  end;
  normalize();
end;

rule "transmitter resends after a sync flit"
  !isundefined(tx_resend) & link_count < LINK_DEPTH
==>
begin
  send_flit(DATA, tx_resend);
  tx_resend := (tx_resend + 1) % NUM;
  if tx_resend = tx_next then
    undefine tx_resend;
  end;
  normalize();
end;

rule "transmitter takes a message"
  back_count > 0
==>
var
  message: message_t;
  distance: seq_t;
  released: num_t;
begin
  message := back[0];
  pop_message();
  switch message.kind
  case ACK:
    distance := ahead(message.seq, tx_oldest() % SEQ);
    assert "ACK of a released flit" distance < SEQ - WINDOW;
    assert "ACK of a flit never sent" distance < tx_unacked;
    for k := 0 to WINDOW - 1 do
      if k <= distance then
        released := tx_oldest();
        tx_nak[released % WINDOW] := false;
        tx_unacked := tx_unacked - 1;
      end;
    end;
    if !isundefined(tx_resend) then
      if (tx_resend - tx_oldest() + NUM) % NUM >= tx_unacked then
        if tx_unacked = 0 then
          undefine tx_resend;
        else
          tx_resend := tx_oldest();
        end;
      end;
    end;
  case NAK:
    distance := ahead(message.seq, tx_oldest() % SEQ);
    assert "NAK of a released flit" distance < SEQ - WINDOW;
    if distance < tx_unacked then
      tx_nak[message.seq % WINDOW] := true;
    end;
  case SYNC_REQUEST:
    tx_sync := true;
  end;
  normalize();
end;

-- links

ruleset failed: boolean do
  rule "receiver takes a flit"
    link_count > 0 & back_count < BACK_DEPTH & (!failed | (fails < MAX_FAIL & faults() < MAX_FAULT))
  ==>
  var
    flit: flit_t;
    s: seq_t;
    d: seq_t;
  begin
    flit := link[0];
    pop_flit();

    if failed then
      fails := fails + 1;
      if rx_synced then
        if hole_outstanding() then
          send_message(NAK, oldest_hole());
          rx_replay_taken := true;
        elsif FULL_WINDOW_FIX = 1 & ahead(rx_next_new, ack_base()) = WINDOW then
          cover "failed flit dropped with the window full" true;
        else
          send_message(NAK, rx_next_new);
          rx_next_new := (rx_next_new + 1) % SEQ;
          rx_new_retried := false;
          if FAILED_KEEPS_TAKEN = 0 then
            rx_replay_taken := false;
          end;
        end;
      end;

    elsif !rx_synced then
      if flit.kind = SYNC & !rx_quiet then
        rx_synced := true;
        rx_next_fwd := flit.num % SEQ;
        rx_next_new := flit.num % SEQ;
        rx_next_ack := flit.num % SEQ;
      end;

    elsif flit.kind = SYNC then
      cover "sync flit dropped while synchronized" true;

    else
      s := flit.num % SEQ;
      d := ahead(s, rx_next_fwd);
      if d = 0 & !rx_claimed[s % WINDOW] & !rx_busy then
        rx_busy := true;
        rx_engine := flit.num;
        rx_from_slot := false;
        take_new(s);
      elsif d > 0 & d < WINDOW & !rx_claimed[s % WINDOW] then
        rx_claimed[s % WINDOW] := true;
        rx_slot[s % WINDOW] := flit.num;
        take_new(s);
      elsif d >= SEQ - WINDOW | d < WINDOW then
        cover "duplicate dropped" true;
      else
        error "flit beyond the window";
      end;
    end;
    normalize();
  end;
end;

rule "return path loses a message"
  back_count > 0 & drops < MAX_DROP & faults() < MAX_FAULT
==>
begin
  pop_message();
  drops := drops + 1;
  normalize();
end;

-- receiver

rule "engine starts a stored flit"
  rx_synced & !rx_busy & rx_claimed[rx_next_fwd % WINDOW]
==>
begin
  assert "slot holds another number" rx_slot[rx_next_fwd % WINDOW] % SEQ = rx_next_fwd;
  rx_busy := true;
  rx_engine := rx_slot[rx_next_fwd % WINDOW];
  rx_from_slot := true;
  normalize();
end;

-- the egress path holds fewer beats than a flit, so a flit's last beat has
-- left the cluster before the next flit's last beat leaves the engine
rule "last beat leaves for the egress"
  rx_busy & isundefined(rx_egress) & (ACK_AFTER_DEPARTURE = 1 | back_count < BACK_DEPTH)
==>
begin
  rx_egress := rx_engine;
  if rx_from_slot then
    rx_claimed[rx_next_fwd % WINDOW] := false;
    undefine rx_slot[rx_next_fwd % WINDOW];
  end;
  if ACK_AFTER_DEPARTURE = 0 then
    send_message(ACK, rx_next_fwd);
  end;
  rx_next_fwd := (rx_next_fwd + 1) % SEQ;
  rx_busy := false;
  undefine rx_engine;
  undefine rx_from_slot;
  normalize();
end;

rule "last beat leaves the cluster"
  !isundefined(rx_egress) & (ACK_AFTER_DEPARTURE = 0 | back_count < BACK_DEPTH)
==>
begin
  deliver(rx_egress);
  undefine rx_egress;
  if ACK_AFTER_DEPARTURE = 1 then
    send_message(ACK, rx_next_ack);
    rx_next_ack := (rx_next_ack + 1) % SEQ;
  end;
  normalize();
end;

rule "hole walk NAKs the next number"
  !isundefined(rx_hole_end) & back_count < BACK_DEPTH
==>
begin
  if is_hole(rx_hole_next) then
    send_message(NAK, rx_hole_next);
    cover "hole NAKed by the walk" true;
  end;
  rx_hole_next := (rx_hole_next + 1) % SEQ;
  if rx_hole_next = rx_hole_end then
    undefine rx_hole_next;
    undefine rx_hole_end;
  end;
  normalize();
end;

-- a round trip after reset no sync flit or request sent before it is left
rule "quiet time after reset ends"
  rx_quiet & !tx_sync
  & !(exists i: 0..LINK_DEPTH-1 do i < link_count & link[i].kind = SYNC end)
  & !(exists i: 0..BACK_DEPTH-1 do i < back_count & back[i].kind = SYNC_REQUEST end)
==>
begin
  rx_quiet := false;
  normalize();
end;

rule "retry timer NAKs the oldest hole"
  rx_synced & back_count < BACK_DEPTH & hole_outstanding()
==>
begin
  send_message(NAK, oldest_hole());
  normalize();
end;

rule "retry timer NAKs next_new"
  rx_synced & back_count < BACK_DEPTH & !hole_outstanding() & rx_replay_taken
==>
begin
  send_message(NAK, rx_next_new);
  rx_new_retried := true;
  normalize();
end;

rule "retry timer requests a sync flit"
  !rx_synced & !rx_quiet & back_count < BACK_DEPTH
==>
begin
  send_sync_request();
  normalize();
end;

rule "receiver reset"
  resets < MAX_RESET & faults() < MAX_FAULT
==>
begin
  cover "reset with flits unacknowledged" tx_unacked > 0;
  cover "reset with a flit in the egress" !isundefined(rx_egress);
  clear_receiver();
  rx_quiet := RESET_QUIET_FIX = 1;
  resets := resets + 1;
  normalize();
end;

-- properties

invariant "next_new stays within the window"
  rx_synced -> ahead(rx_next_new, rx_next_fwd) <= WINDOW;

invariant "a claimed slot holds its own number within the window"
  forall i: slot_t do
    rx_claimed[i] ->
      (rx_slot[i] % WINDOW = i & ahead(rx_slot[i] % SEQ, rx_next_fwd) < WINDOW)
  end;

invariant "next_new at most one ahead of the transmitter"
  rx_synced -> ahead(rx_next_new, tx_oldest() % SEQ) <= tx_unacked + 1;

cover "next_new ahead of the transmitter"
  rx_synced & ahead(rx_next_new, tx_oldest() % SEQ) = tx_unacked + 1;

invariant "transmitter window"
  tx_unacked <= WINDOW;

invariant "next_ack trails next_fwd only by the flit in the egress"
  ACK_AFTER_DEPARTURE = 1 & rx_synced ->
    ahead(rx_next_fwd, rx_next_ack) <= (isundefined(rx_egress) ? 0 : 1);

-- A flit that the transmitter holds and that the port has neither taken nor
-- placed below next_new is found only through replay taken, once no later
-- flit comes to skip it.
invariant "a lost flit beyond next_new leaves replay taken set"
  rx_synced & !tx_sync & !rx_replay_taken ->
    forall i: slot_t do
      i < tx_unacked ->
        (ahead((tx_oldest() + i) % SEQ, rx_next_fwd) < ahead(rx_next_new, rx_next_fwd)
         | ahead((tx_oldest() + i) % SEQ, rx_next_fwd) >= SEQ - 2 * WINDOW
         | tx_nak[(tx_oldest() + i) % WINDOW]
         | (!isundefined(tx_resend) & (tx_oldest() + i - tx_resend + NUM) % NUM < (tx_next - tx_resend + NUM) % NUM)
         | (exists j: 0..LINK_DEPTH-1 do j < link_count & link[j].kind = DATA & link[j].num = (tx_oldest() + i) % NUM end)
         | (exists j: 0..BACK_DEPTH-1 do j < back_count & back[j].kind = NAK & back[j].seq = (tx_oldest() + i) % SEQ end))
    end;

liveness "every flit sent can be acknowledged"
  tx_unacked = 0 & link_count = 0 & back_count = 0 & rx_synced & !rx_busy & !tx_sync;

cover "replay taken" rx_replay_taken;
cover "window full with a hole" rx_synced & tx_unacked = WINDOW & hole_outstanding();
