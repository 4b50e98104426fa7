-- ----------------------------------------------------------------------------
-- slot_protocol.m  Slot, drain and resolve message protocol
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and switches
-- ============================================================================
const
  SLOTS          : 2;
  TILES          : 2;
  QUEUE_DEPTH    : 2;
  PIPE_DEPTH     : 2;
  FIFO_DEPTH     : 2;
  MAX_WRITES     : 2;

  -- BIST sets every slot IDLE, so it also ends any wait for a slot state.
  -- Liveness is checked once more with it switched off.
  BIST_ENABLED    : true;

  -- True holds a BEGIN for an OPEN slot, which deadlocks the link
  HOLD_BEGIN_OPEN : false;

  -- True lets the tracker offer a slot that the resolve still holds
  OFFER_HELD_SLOTS : false;

type
  slot_t    : 0..SLOTS-1;
  tile_t    : 0..TILES-1;
  queue_n_t : 0..QUEUE_DEPTH;
  pipe_n_t  : 0..PIPE_DEPTH;
  fifo_n_t  : 0..FIFO_DEPTH;
  writes_t  : 0..MAX_WRITES;
  block_t   : 0..TILES-1;

  kind_t    : enum { NONE, PRIM, BEGIN_CLEAR, BEGIN_INHERIT, END_SLOT, RESERVED };
  state_t   : enum { IDLE, OPEN, CLOSING, RESOLVING, RESOLVED };
  bist_t    : enum { BIST_IDLE, BIST_WAIT, BIST_RUN };

  packet_t : record
    kind : kind_t;
    slot : slot_t;
  end;

  tile_state_t : record
    queue   : array [0..QUEUE_DEPTH-1] of packet_t;
    queue_n : queue_n_t;
    pipe    : array [0..PIPE_DEPTH-1] of slot_t;
    pipe_n  : pipe_n_t;
    drain   : array [slot_t] of boolean;
  end;

  beat_t : record
    slot  : slot_t;
    block : block_t;
  end;

  -- The block of a beat is kept for the order checks only. The RTL numbers
  -- the beats with the output counter, which is next_block here.
  resolve_t : record
    active     : boolean;
    slot       : slot_t;
    issued     : block_t;
    draining   : boolean;
    drain_slot : slot_t;
    read       : boolean;
    read_beat  : beat_t;
    fifo       : array [0..FIFO_DEPTH-1] of beat_t;
    fifo_n     : fifo_n_t;
    next_block : block_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  decode   : packet_t;
  bcast    : packet_t;
  credit   : array [tile_t] of queue_n_t;
  tile     : array [tile_t] of tile_state_t;
  slot     : array [slot_t] of state_t;
  drained  : array [slot_t] of array [tile_t] of boolean;
  plane    : array [tile_t] of array [slot_t] of writes_t;
  expected : array [slot_t] of writes_t;
  resolve  : resolve_t;
  bist     : bist_t;

-- ============================================================================
-- Functions
-- ============================================================================
function tile_holds_prim(t: tile_t; s: slot_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < tile[t].queue_n & tile[t].queue[i].kind = PRIM & tile[t].queue[i].slot = s then
      return true;
    endif;
  endfor;
  for i: 0..PIPE_DEPTH-1 do
    if i < tile[t].pipe_n & tile[t].pipe[i] = s then
      return true;
    endif;
  endfor;
  return false;
end;

function tile_idle(t: tile_t): boolean;
begin
  return tile[t].queue_n = 0
       & tile[t].pipe_n = 0
       & forall s: slot_t do !tile[t].drain[s] endforall;
end;

function credits_ready(): boolean;
begin
  return forall t: tile_t do credit[t] > 0 endforall;
end;

procedure clear_packet(var p: packet_t);
begin
  p.kind := NONE;
  undefine p.slot;
end;

-- Active slot and draining slot, as reported to the tracker
function resolve_holds(s: slot_t): boolean;
begin
  return (resolve.active & resolve.slot = s)
       | (resolve.draining & resolve.drain_slot = s);
end;

function beats_pending(s: slot_t): boolean;
begin
  if resolve.read & resolve.read_beat.slot = s then
    return true;
  endif;
  for i: 0..FIFO_DEPTH-1 do
    if i < resolve.fifo_n & resolve.fifo[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function slot_waiting(s: slot_t): boolean;
begin
  return slot[s] = RESOLVING & (OFFER_HELD_SLOTS | !resolve_holds(s));
end;

function lowest_waiting(s: slot_t): boolean;
begin
  return slot_waiting(s) & !exists r: slot_t do r < s & slot_waiting(r) endexists;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate
begin
  clear_packet(decode);
  clear_packet(bcast);
  for t: tile_t do
    credit[t] := QUEUE_DEPTH;
    for i: 0..QUEUE_DEPTH-1 do
      clear_packet(tile[t].queue[i]);
    endfor;
    tile[t].queue_n := 0;
    undefine tile[t].pipe;
    tile[t].pipe_n := 0;
    for s: slot_t do
      tile[t].drain[s] := false;
      plane[t][s] := 0;
    endfor;
  endfor;
  for s: slot_t do
    slot[s] := IDLE;
    expected[s] := 0;
    for t: tile_t do
      drained[s][t] := false;
    endfor;
  endfor;
  resolve.active := false;
  undefine resolve.slot;
  undefine resolve.issued;
  resolve.draining := false;
  undefine resolve.drain_slot;
  resolve.read := false;
  undefine resolve.read_beat;
  undefine resolve.fifo;
  resolve.fifo_n := 0;
  resolve.next_block := 0;
  bist := BIST_IDLE;
end;

-- ============================================================================
-- Setup unit
-- ============================================================================
-- Any packet may be offered, legal or not. PRIMs stop once a subpass holds
-- MAX_WRITES of them, which bounds the plane counters.
ruleset k: kind_t; s: slot_t do
  rule "setup sends packet"
    decode.kind = NONE
    & k != NONE
    & (k != PRIM | expected[s] < MAX_WRITES)
  ==>
  begin
    decode.kind := k;
    decode.slot := s;
  end;
end;

rule "tap requests bist"
  BIST_ENABLED & bist = BIST_IDLE
==>
begin
  bist := BIST_WAIT;
end;

-- ============================================================================
-- Decoder
-- ============================================================================
function decode_drops(): boolean;
var
  state : state_t;
begin
  if decode.kind = NONE | bist != BIST_IDLE then
    return false;
  endif;
  if decode.kind = RESERVED then
    return true;
  endif;
  state := slot[decode.slot];
  switch decode.kind
    case PRIM, END_SLOT:
      return state != OPEN;
    case BEGIN_CLEAR:
      return state = OPEN & !HOLD_BEGIN_OPEN;
    case BEGIN_INHERIT:
      return state = IDLE | (state = OPEN & !HOLD_BEGIN_OPEN);
  endswitch;
  return false;
end;

function decode_launches(): boolean;
var
  state : state_t;
begin
  if decode.kind = NONE | decode.kind = RESERVED | bist != BIST_IDLE then
    return false;
  endif;
  state := slot[decode.slot];
  switch decode.kind
    case PRIM, END_SLOT:
      return state = OPEN;
    case BEGIN_CLEAR:
      return state = IDLE | state = RESOLVED;
    case BEGIN_INHERIT:
      return state = RESOLVED;
  endswitch;
  return false;
end;

rule "decoder drops packet"
  decode_drops()
==>
begin
  clear_packet(decode);
end;

rule "decoder launches packet"
  decode_launches() & bcast.kind = NONE & credits_ready()
==>
var
  s : slot_t;
begin
  s := decode.slot;
  switch decode.kind
    case PRIM:
      expected[s] := expected[s] + 1;
    case END_SLOT:
      slot[s] := CLOSING;
    case BEGIN_CLEAR:
      slot[s] := OPEN;
      expected[s] := 0;
    case BEGIN_INHERIT:
      slot[s] := OPEN;
  endswitch;
  for t: tile_t do
    credit[t] := credit[t] - 1;
  endfor;
  bcast := decode;
  clear_packet(decode);
end;

-- ============================================================================
-- Broadcast to tiles and banks
-- ============================================================================
-- Every tile and its bank take the packet at the same edge. A cleared BEGIN
-- clears the bank's block map then, which is modelled as one step because the
-- next access of the slot samples the map at least three edges later.
rule "broadcast delivers"
  bcast.kind != NONE
==>
begin
  for t: tile_t do
    assert tile[t].queue_n < QUEUE_DEPTH "queue overflow";
    tile[t].queue[tile[t].queue_n] := bcast;
    tile[t].queue_n := tile[t].queue_n + 1;
    if bcast.kind = BEGIN_CLEAR then
      assert !tile_holds_prim(t, bcast.slot) "block map cleared under a pending write";
      assert !resolve_holds(bcast.slot) & !beats_pending(bcast.slot) "block map cleared during resolve";
      plane[t][bcast.slot] := 0;
    endif;
  endfor;
  clear_packet(bcast);
end;

-- ============================================================================
-- Tile queue, walker and pipeline
-- ============================================================================
ruleset t: tile_t do
  rule "tile pops packet"
    tile[t].queue_n > 0
    & (tile[t].queue[0].kind != PRIM | tile[t].pipe_n < PIPE_DEPTH)
  ==>
  var
    head : packet_t;
  begin
    head := tile[t].queue[0];
    for i: 0..QUEUE_DEPTH-2 do
      tile[t].queue[i] := tile[t].queue[i+1];
    endfor;
    clear_packet(tile[t].queue[QUEUE_DEPTH-1]);
    tile[t].queue_n := tile[t].queue_n - 1;
    credit[t] := credit[t] + 1;

    switch head.kind
      case PRIM:
        tile[t].pipe[tile[t].pipe_n] := head.slot;
        tile[t].pipe_n := tile[t].pipe_n + 1;
      case END_SLOT:
        assert !tile[t].drain[head.slot] "second END before drain";
        tile[t].drain[head.slot] := true;
      case BEGIN_CLEAR, BEGIN_INHERIT:
        assert !tile[t].drain[head.slot] "BEGIN before drain";
    else
      error "unexpected packet at tile";
    endswitch;
  end;

  rule "tile write lands"
    tile[t].pipe_n > 0
  ==>
  var
    s : slot_t;
  begin
    s := tile[t].pipe[0];
    assert slot[s] = OPEN | slot[s] = CLOSING "tile writes a slot it does not own";
    assert !resolve_holds(s) & !beats_pending(s) "tile writes a slot that the resolve holds";
    assert plane[t][s] < MAX_WRITES "write count overflow";
    plane[t][s] := plane[t][s] + 1;
    for i: 0..PIPE_DEPTH-2 do
      if i + 1 < tile[t].pipe_n then
        tile[t].pipe[i] := tile[t].pipe[i+1];
      else
        undefine tile[t].pipe[i];
      endif;
    endfor;
    undefine tile[t].pipe[PIPE_DEPTH-1];
    tile[t].pipe_n := tile[t].pipe_n - 1;
  end;

  ruleset s: slot_t do
    rule "tile reports drained"
      tile[t].drain[s]
      & !exists i: 0..PIPE_DEPTH-1 do i < tile[t].pipe_n & tile[t].pipe[i] = s endexists
    ==>
    begin
      assert !tile_holds_prim(t, s) "drain with a PRIM still queued";
      assert slot[s] = CLOSING "ev_drained for a slot that is not CLOSING";
      assert !drained[s][t] "second ev_drained from one tile";
      tile[t].drain[s] := false;
      drained[s][t] := true;
    end;
  end;
end;

-- ============================================================================
-- Tracker
-- ============================================================================
ruleset s: slot_t do
  rule "tracker starts resolving"
    slot[s] = CLOSING & forall t: tile_t do drained[s][t] endforall
  ==>
  begin
    slot[s] := RESOLVING;
    for t: tile_t do
      drained[s][t] := false;
    endfor;
  end;
end;

-- ============================================================================
-- Resolve
-- ============================================================================
procedure take_slot(s: slot_t);
begin
  assert !resolve_holds(s) "resolve takes a slot that it holds";
  assert !beats_pending(s) "resolve takes a slot with beats in flight";
  resolve.active := true;
  resolve.slot := s;
  resolve.issued := 0;
end;

-- Lowest waiting slot first
ruleset s: slot_t do
  rule "resolve takes slot"
    !resolve.active & lowest_waiting(s)
  ==>
  begin
    take_slot(s);
  end;
end;

-- The last read of a slot takes the next waiting slot at the same edge and
-- leaves the slot draining until its last beat is accepted.
rule "resolve issues read"
  resolve.active
  & !resolve.read
  & resolve.fifo_n < FIFO_DEPTH
==>
var
  b         : block_t;
  s         : slot_t;
  found     : boolean;
  next_slot : slot_t;
begin
  b := resolve.issued;
  s := resolve.slot;
  assert slot[s] = RESOLVING "resolve reads a slot that is not RESOLVING";
  assert !tile_holds_prim(b, s) "resolve reads a slot that a tile may still write";
  assert plane[b][s] = expected[s] "resolve misses a write of its subpass";
  resolve.read := true;
  resolve.read_beat.slot := s;
  resolve.read_beat.block := b;

  if b < TILES-1 then
    resolve.issued := b + 1;
  else
    -- The resolve keeps one drain slot. The FIFO must hold the next slot's
    -- last read back until the draining slot's last beat has left.
    assert !resolve.draining "last read issued while another slot drains";

    -- Next slot
    found := false;
    for r: slot_t do
      if !found & slot_waiting(r) then
        found := true;
        next_slot := r;
      endif;
    endfor;
    if found then
      take_slot(next_slot);
    else
      resolve.active := false;
      undefine resolve.slot;
      undefine resolve.issued;
    endif;

    resolve.draining := true;
    resolve.drain_slot := s;
  endif;
end;

rule "resolve read returns"
  resolve.read
==>
begin
  assert resolve.fifo_n < FIFO_DEPTH "output fifo overflow";
  resolve.fifo[resolve.fifo_n] := resolve.read_beat;
  resolve.fifo_n := resolve.fifo_n + 1;
  resolve.read := false;
  undefine resolve.read_beat;
end;

-- The draining slot's beats lead the FIFO, then the active slot's
rule "dispatcher accepts beat"
  resolve.fifo_n > 0
==>
var
  head : beat_t;
  s    : slot_t;
begin
  head := resolve.fifo[0];
  assert head.block = resolve.next_block "beat out of order";
  assert (resolve.draining ? head.slot = resolve.drain_slot
                           : resolve.active & head.slot = resolve.slot)
    "beats of two slots interleave";

  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < resolve.fifo_n then
      resolve.fifo[i] := resolve.fifo[i+1];
    else
      undefine resolve.fifo[i];
    endif;
  endfor;
  undefine resolve.fifo[FIFO_DEPTH-1];
  resolve.fifo_n := resolve.fifo_n - 1;

  -- Last beat
  if resolve.next_block = TILES-1 then
    assert resolve.draining "last beat before the last read";
    s := resolve.drain_slot;
    assert slot[s] = RESOLVING "last beat for a slot that is not RESOLVING";
    assert !beats_pending(s) "beat after the last block";
    slot[s] := RESOLVED;
    resolve.draining := false;
    undefine resolve.drain_slot;
    resolve.next_block := 0;
  else
    resolve.next_block := resolve.next_block + 1;
  endif;
end;

-- ============================================================================
-- Memory BIST
-- ============================================================================
rule "bist takes macros"
  bist = BIST_WAIT
  & !exists s: slot_t do slot[s] = CLOSING | slot[s] = RESOLVING endexists
  & bcast.kind = NONE
  & forall t: tile_t do tile_idle(t) endforall
  & !resolve.active
  & !resolve.draining
==>
begin
  bist := BIST_RUN;
end;

rule "bist completes"
  bist = BIST_RUN
==>
begin
  assert bcast.kind = NONE & forall t: tile_t do tile_idle(t) endforall "traffic during bist";
  assert !resolve.active & !resolve.draining & !resolve.read & resolve.fifo_n = 0 "resolve busy during bist";
  for s: slot_t do
    slot[s] := IDLE;
    expected[s] := 0;
    for t: tile_t do
      plane[t][s] := 0;
    endfor;
  endfor;
  bist := BIST_IDLE;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "credits match free queue entries"
  forall t: tile_t do
    credit[t] + tile[t].queue_n + (bcast.kind != NONE ? 1 : 0) = QUEUE_DEPTH
  endforall;

invariant "resolve holds only RESOLVING slots"
  (resolve.active -> slot[resolve.slot] = RESOLVING)
  & (resolve.draining -> slot[resolve.drain_slot] = RESOLVING);

invariant "beats only of held slots"
  forall s: slot_t do beats_pending(s) -> resolve_holds(s) endforall;

invariant "drain bits only while CLOSING"
  forall s: slot_t do
    slot[s] != CLOSING -> forall t: tile_t do !drained[s][t] endforall
  endforall;

liveness "link accepts the held packet"
  decode.kind = NONE;

liveness "BEGIN to a closing slot proceeds"
  !(decode.kind = BEGIN_CLEAR | decode.kind = BEGIN_INHERIT)
  | (slot[decode.slot] != CLOSING & slot[decode.slot] != RESOLVING);
