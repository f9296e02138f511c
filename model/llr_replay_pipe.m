const
  BEATS: 2;
  RATE: 4;
  VERDICT: 2;
  SLOTS: 4;
  MACROS: 2;
  SEQ: 8;
  EGRESS: 2;
  QUEUE: 8;
  -- one flit waiting for its verdict plus the arrivals in VERDICT cycles
  -- and an overtake of 2 * BEATS - 1 cycles at 3 beats in 4
  RING: 6;
  -- a flit is held only while the ring holds at most HOLD_LIMIT beats
  HOLD_LIMIT: 4;
  -- a flit waiting for its verdict plus the arrivals in VERDICT cycles; an
  -- overtake adds at most 2 beats to it
  OVERTAKE_LIMIT: 4;
  -- while a replay is awaited a read takes the writer's macro only while twice
  -- its lead over the oldest hole plus the writer's beats left reach TAKE_COVER,
  -- and keeps its own only with a lead of KEEP_LEAD
  TAKE_COVER: 7;
  KEEP_LEAD: 2;
  -- in an overtake begun with no hole outstanding, and in the flit after it
  KEEP_FREE_LEAD: 3;
  FLITS: 8;
  MAX_LOST: 1;
  MAX_REFUSE: 4;

type
  seq_t: 0..SEQ-1;
  beat_t: 0..BEATS;
  slot_t: 0..SLOTS-1;
  macro_t: 0..MACROS-1;
  kind_t: enum { NEW, REPLAY, LOST, DUPLICATE };
  action_t: enum { WAITING, DROP, CUT, HOLD, STORE };
  engine_t: enum { IDLE, FROM_RING, FROM_SLOT };
  entry_t: record
    received: beat_t;
    left: beat_t;
    wait: 0..VERDICT;
    known: boolean;
    good: boolean;
    seq: seq_t;
    action: action_t;
  end;

var
  -- RX ring, oldest flit first
  ring_count: 0..QUEUE;
  ring: array[0..QUEUE-1] of entry_t;
  history: array[0..RATE-2] of boolean;

  -- sequence state
  next_fwd: seq_t;
  tx_next: seq_t;
  sent: 0..FLITS;
  claimed: array[slot_t] of boolean;
  slot_seq: array[slot_t] of seq_t;
  written: array[slot_t] of beat_t;
  read: array[slot_t] of beat_t;

  -- forwarding engine and egress
  engine: engine_t;
  engine_beat: beat_t;
  last_read: macro_t;
  finished: boolean;
  streaming: boolean;
  free_overtake: boolean;
  free_overtake_before: boolean;
  landing: boolean;
  landing_seq: seq_t;
  landing_beat: 0..BEATS-1;
  egress: 0..EGRESS;
  out_seq: seq_t;
  out_beat: 0..BEATS-1;

  lost: 0..MAX_LOST;
  refusals: 0..MAX_REFUSE;

function ahead(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ) % SEQ;
end;

function occupancy(): 0..QUEUE * BEATS;
var
  total: 0..QUEUE * BEATS;
begin
  total := 0;
  for i := 0 to QUEUE - 1 do
    if i < ring_count then
      total := total + ring[i].received - ring[i].left;
    end;
  end;
  return total;
end;

function in_ring(s: seq_t): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < ring_count then
      if ring[i].known & ring[i].good & ring[i].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function is_hole(s: seq_t): boolean;
begin
  return ahead(s, next_fwd) < ahead(tx_next, next_fwd)
       & !claimed[s % SLOTS]
       & !(engine != IDLE & s = next_fwd)
       & !in_ring(s);
end;

function hole_exists(): boolean;
begin
  return exists i: slot_t do is_hole((next_fwd + i) % SEQ) end;
end;

function hole_lead(): 0..SLOTS;
begin
  for i: slot_t do
    if is_hole((next_fwd + i) % SEQ) then
      return i;
    end;
  end;
  return SLOTS;
end;

function oldest_hole(): seq_t;
begin
  for i: slot_t do
    if is_hole((next_fwd + i) % SEQ) then
      return (next_fwd + i) % SEQ;
    end;
  end;
  error "no hole";
end;

function undecided(): 0..QUEUE;
var
  count: 0..QUEUE;
begin
  count := 0;
  for i := 0 to QUEUE - 1 do
    if i < ring_count then
      if !ring[i].known then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function verdict_due(): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < ring_count & ring[i].received = BEATS & !ring[i].known & ring[i].wait = 1
  end;
end;

procedure pop_ring();
begin
  for i := 0 to QUEUE - 2 do
    ring[i] := ring[i + 1];
  end;
  undefine ring[QUEUE - 1];
  ring_count := ring_count - 1;
end;

procedure to_egress(s: seq_t; b: beat_t);
begin
  assert "beat out of order" s = out_seq & b = out_beat;
  assert egress < EGRESS;
  egress := egress + 1;
  if out_beat = BEATS - 1 then
    out_beat := 0;
    out_seq := (out_seq + 1) % SEQ;
  else
    out_beat := out_beat + 1;
  end;
end;

procedure claim(s: seq_t; first: beat_t);
begin
  assert "slot reused with unread beats" !claimed[s % SLOTS];
  claimed[s % SLOTS] := true;
  slot_seq[s % SLOTS] := s;
  written[s % SLOTS] := first;
  read[s % SLOTS] := first;
end;

procedure release(s: seq_t);
begin
  claimed[s % SLOTS] := false;
  undefine slot_seq[s % SLOTS];
  undefine written[s % SLOTS];
  undefine read[s % SLOTS];
end;

startstate "reset"
begin
  ring_count := 0;
  undefine ring;
  for i := 0 to RATE - 2 do
    history[i] := false;
  end;
  next_fwd := 0;
  tx_next := 0;
  sent := 0;
  for i: slot_t do
    claimed[i] := false;
  end;
  undefine slot_seq;
  undefine written;
  undefine read;
  engine := IDLE;
  undefine engine_beat;
  undefine last_read;
  finished := false;
  streaming := false;
  free_overtake := false;
  free_overtake_before := false;
  landing := false;
  undefine landing_seq;
  undefine landing_beat;
  egress := 0;
  out_seq := 0;
  out_beat := 0;
  lost := 0;
  refusals := 0;
end;

ruleset arrive: boolean; refuse: boolean; kind: kind_t do
  rule "clock"
    (kind = NEW | verdict_due())
    & (!refuse | (egress > 0 & refusals < MAX_REFUSE))
  ==>
  var
    head: entry_t;
    d: seq_t;
    stalled: boolean;
    read_slot: slot_t;
    read_wanted: boolean;
    write_wanted: boolean;
    write_slot: slot_t;
    read_won: boolean;
    write_won: boolean;
    keeps_macro: boolean;
    took: boolean;
    next_streaming: boolean;
    done: boolean;
    pushed: boolean;
    beats: 0..RATE;
    tail: 0..QUEUE;
  begin
    -- egress queue
    if egress > 0 then
      if refuse then
        refusals := refusals + 1;
      else
        egress := egress - 1;
      end;
    end;

    -- read data captured from a macro
    pushed := false;
    done := false;
    if landing then
      to_egress(landing_seq, landing_beat);
      pushed := true;
      landing := false;
      undefine landing_seq;
      undefine landing_beat;
    end;

    -- verdicts
    for i := 0 to QUEUE - 1 do
      if i < ring_count then
        if ring[i].received = BEATS & !ring[i].known then
          ring[i].wait := ring[i].wait - 1;
          if ring[i].wait = 0 then
            switch kind
            case NEW:
              assume sent < FLITS & ahead(tx_next, next_fwd) < SLOTS;
              ring[i].good := true;
              ring[i].seq := tx_next;
              tx_next := (tx_next + 1) % SEQ;
              sent := sent + 1;
            case LOST:
              assume sent < FLITS & ahead(tx_next, next_fwd) < SLOTS & lost < MAX_LOST;
              ring[i].good := false;
              tx_next := (tx_next + 1) % SEQ;
              sent := sent + 1;
              lost := lost + 1;
            case REPLAY:
              assume hole_exists();
              ring[i].good := true;
              ring[i].seq := oldest_hole();
            case DUPLICATE:
              ring[i].good := true;
              ring[i].seq := (next_fwd + SEQ - 1) % SEQ;
            end;
            ring[i].known := true;
          end;
        end;
      end;
    end;

    -- the engine has a beat to send and no room for it
    stalled := false;
    if engine = FROM_RING then
      stalled := egress = EGRESS;
    elsif engine = FROM_SLOT then
      if written[next_fwd % SLOTS] = BEATS & read[next_fwd % SLOTS] < BEATS then
        stalled := egress = EGRESS;
      end;
    end;

    -- a held flit goes to its slot when the engine stalls
    if ring_count > 0 then
      if ring[0].action = HOLD & stalled then
        cover "held flit written to its slot on a stall" true;
        ring[0].action := STORE;
      elsif ring[0].action = HOLD & occupancy() > HOLD_LIMIT then
        cover "held flit written to its slot as the ring fills" true;
        ring[0].action := STORE;
      end;
    end;

    -- wait-buffer requests
    read_wanted := false;
    if engine = FROM_SLOT then
      read_slot := next_fwd % SLOTS;
      read_wanted := written[read_slot] = BEATS & read[read_slot] < BEATS & egress < EGRESS;
    end;
    write_wanted := false;
    if ring_count > 0 then
      if ring[0].action = STORE then
        write_slot := ring[0].seq % SLOTS;
        write_wanted := true;
      end;
    end;

    -- the engine streams from a request for a flit's first beat made in the
    -- cycle after it finished the flit before, while it requests every cycle
    next_streaming := false;
    if read_wanted then
      if streaming then
        next_streaming := true;
      elsif read[read_slot] = 0 & finished then
        next_streaming := true;
      end;
    end;

    -- per-macro arbitration: a streaming read keeps its macro, and takes the
    -- writer's at a flit boundary only while the ring is low; while a replay
    -- is awaited both need enough flits left ahead of the hole
    read_won := read_wanted;
    write_won := write_wanted;
    took := false;
    if read_wanted & write_wanted then
      if read_slot % MACROS = write_slot % MACROS then
        keeps_macro := false;
        if !isundefined(last_read) then
          keeps_macro := last_read = read_slot % MACROS;
        end;
        read_won := streaming
                    & ((keeps_macro
                        & (hole_lead() >= KEEP_FREE_LEAD
                           | (hole_lead() >= KEEP_LEAD & !free_overtake & !free_overtake_before)))
                       | (occupancy() <= OVERTAKE_LIMIT
                          & 2 * hole_lead() + BEATS - ring[0].left >= TAKE_COVER));
        write_won := !read_won;
        took := read_won & !keeps_macro;
        if read_won & !keeps_macro then
          cover "read takes the writer's macro at a flit boundary" true;
        end;
        if read_won & !keeps_macro & hole_exists() then
          cover "read takes the writer's macro while a replay is awaited" true;
        end;
        if streaming & keeps_macro & !read_won & hole_exists() then
          cover "write wins a kept macro near an awaited hole" true;
        end;
      end;
    end;

    -- ring head
    if ring_count > 0 then
      switch ring[0].action
      case DROP:
        pop_ring();
      case CUT:
        if egress < EGRESS & !pushed then
          -- one beat a cycle enters the egress queue
          to_egress(ring[0].seq, ring[0].left);
          ring[0].left := ring[0].left + 1;
          engine_beat := engine_beat + 1;
          if ring[0].left = BEATS then
            pop_ring();
            next_fwd := (next_fwd + 1) % SEQ;
            engine := IDLE;
            undefine engine_beat;
            done := true;
          end;
        elsif egress = EGRESS then
          -- egress full: the rest of the flit goes to its slot
          cover "cut-through spills into its slot" true;
          claim(ring[0].seq, ring[0].left);
          ring[0].action := STORE;
          engine := FROM_SLOT;
          undefine engine_beat;
        end;
      case STORE:
        if write_won then
          assert "write into a slot of another flit" claimed[write_slot] & slot_seq[write_slot] = ring[0].seq;
          assert written[write_slot] = ring[0].left;
          written[write_slot] := written[write_slot] + 1;
          ring[0].left := ring[0].left + 1;
          if ring[0].left = BEATS then
            pop_ring();
          end;
        end;
      else
      end;
    end;

    -- engine read
    if read_won then
      assert slot_seq[read_slot] = next_fwd;
      landing := true;
      landing_seq := next_fwd;
      landing_beat := read[read_slot];
      if read[read_slot] = 0 then
        free_overtake_before := free_overtake;
        free_overtake := took & !hole_exists();
      end;
      read[read_slot] := read[read_slot] + 1;
      last_read := read_slot % MACROS;
      if read[read_slot] = BEATS then
        release(next_fwd);
        next_fwd := (next_fwd + 1) % SEQ;
        engine := IDLE;
        done := true;
      end;
    else
      undefine last_read;
    end;
    streaming := next_streaming;
    finished := done;
    if read_wanted & !read_won then
      cover "read loses its macro to the ring" true;
    end;
    if read_won & write_wanted & !write_won then
      cover "write loses its macro to a streaming read" true;
    end;

    -- engine start for the next cycle
    if engine = IDLE then
      if claimed[next_fwd % SLOTS] & written[next_fwd % SLOTS] = BEATS then
        engine := FROM_SLOT;
      elsif ring_count > 0 then
        if ring[0].action = HOLD then
          assert ring[0].seq = next_fwd;
          cover "held flit cut through" true;
          release(next_fwd);
          ring[0].action := CUT;
          engine := FROM_RING;
          engine_beat := 0;
        end;
      end;
    end;

    -- decision at the ring head for the next cycle
    if ring_count > 0 then
      if ring[0].known & ring[0].action = WAITING & !ring[0].good then
        ring[0].action := DROP;
      elsif ring[0].known & ring[0].action = WAITING then
        d := ahead(ring[0].seq, next_fwd);
        if d = 0 & engine = IDLE & !claimed[ring[0].seq % SLOTS] then
          ring[0].action := CUT;
          engine := FROM_RING;
          engine_beat := 0;
        elsif d = 1 & engine = FROM_SLOT & !stalled & occupancy() <= HOLD_LIMIT
              & !claimed[ring[0].seq % SLOTS] then
          ring[0].action := HOLD;
          claim(ring[0].seq, 0);
        elsif d > 0 & d < SLOTS & !claimed[ring[0].seq % SLOTS] then
          ring[0].action := STORE;
          claim(ring[0].seq, 0);
        else
          ring[0].action := DROP;
        end;
      end;
    end;

    -- arrival, at most RATE - 1 beats in any RATE cycles
    beats := 0;
    for i := 0 to RATE - 2 do
      if history[i] then
        beats := beats + 1;
      end;
    end;
    if arrive then
      assume beats < RATE - 1;
      if ring_count = 0 then
        tail := 0;
      elsif ring[ring_count - 1].received = BEATS then
        tail := ring_count;
      else
        tail := ring_count - 1;
      end;
      if tail = ring_count then
        assume sent + undecided() < FLITS | hole_exists();
        assert "ring entries exhausted" ring_count < QUEUE;
        ring[tail].received := 0;
        ring[tail].left := 0;
        ring[tail].known := false;
        ring[tail].action := WAITING;
        ring_count := ring_count + 1;
      end;
      ring[tail].received := ring[tail].received + 1;
      if ring[tail].received = BEATS then
        ring[tail].wait := VERDICT;
      end;
    end;
    for i := RATE - 2 to 1 by -1 do
      history[i] := history[i - 1];
    end;
    history[0] := arrive;
  end;
end;

invariant "ring within its capacity"
  occupancy() <= RING;

invariant "a claimed slot holds a number within the window"
  forall i: slot_t do
    claimed[i] -> (slot_seq[i] % SLOTS = i & ahead(slot_seq[i], next_fwd) < SLOTS)
  end;

liveness "every accepted flit can leave"
  ring_count = 0 & engine = IDLE & egress = 0 & !landing
  & forall i: slot_t do !claimed[i] end;

cover "flit held behind a drain" ring_count > 0 & ring[0].action = HOLD;
cover "ring at its capacity" occupancy() = RING;
