-- Lookup and update ordering, message model

const
  -- plan faults, each caught by the checks when set
  ACK_AT_PLACEMENT: false;
  NO_DRAIN_AT_ACK: false;
  MOVE_WITHOUT_FENCE: false;
  NO_DRAIN_ON_MOVE: false;
  UNCONDITIONAL_AGE_DELETE: false;
  WORD0_FIRST_ON_FILL: false;
  REUSE_SLOT_ON_PORT_RESET: false;
  PORT_RESET_KEEPS_DRAIN: false;
  SCANNER_INVALIDATES: false;
  NO_CROSS_BANK_FENCE: false;

  HOST_OPERATIONS: 2;
  EXPIRIES: 1;
  SRAM_RESETS: 1;
  PORT_RESETS: 1;
  DEPTH: 8;
  SATURATED: 3;

type
  Key: 1..2;
  KeyOrNone: 0..2;
  Bank: 0..1;
  Port: 0..1;
  Slot: 0..1;
  Count: 0..SATURATED;
  Filter: array[Key] of Count;

  -- word 0 is {valid, tag0}, word 1 is {tag1, expiry}
  Entry: record
    valid: boolean;
    tag0: KeyOrNone;
    tag1: KeyOrNone;
    live: boolean;
  end;

  Kind: enum {WR_FILTER, WR_WORD0, WR_WORD1, FENCE};
  Source: enum {FROM_UPDATE, FROM_SCANNER};
  Command: record
    kind: Kind;
    source: Source;
    filter: Filter;
    mine: array[Key] of boolean;
    valid: boolean;
    tag0: KeyOrNone;
    tag1: KeyOrNone;
    live: boolean;
  end;
  Fifo: record
    count: 0..DEPTH;
    queue: array[0..DEPTH-1] of Command;
  end;

  LookupState: enum {L_FREE, L_PHASE1, L_PHASE2, L_GONE};
  Lookup: record
    state: LookupState;
    port: Port;
    key: Key;
    epoch: boolean;
    placed: array[Bank] of boolean;
    hit: boolean;
    stale: boolean;
  end;

  PortState: enum {P_IDLE, P_WAIT, P_RESET};
  PortRecord: record
    state: PortState;
    epoch: boolean;
    notice: boolean;
  end;

  Op: enum {OP_INSERT, OP_DELETE, OP_AGE, OP_REBUILD};
  Status: enum {INSERTED, REFRESHED, DELETED, ABSENT, TABLE_FULL, REBUILT};
  HostState: enum {H_IDLE, H_PENDING, H_RUNNING, H_ACKING};
  Host: record
    state: HostState;
    op: Op;
    key: Key;
    status: Status;
  end;

  Phase: enum {
    E_IDLE, E_PLAN,
    E_MOVE_WAIT, E_DECREMENT_WAIT, E_FILL_WAIT, E_REBUILD,
    E_FINISH
  };
  Engine: record
    phase: Phase;
    op: Op;
    key: Key;
    host: boolean;
    status: Status;
    entry: array[Bank] of Entry;
    filter: array[Bank] of Filter;
    fence: array[Bank] of boolean;
    mine: array[Key] of boolean;
    drain: array[Slot] of boolean;
    lost: boolean;
    fill: Bank;
    occupant: Key;
    after: Phase;
  end;

var
  filter: array[Bank] of Filter;
  entry: array[Bank] of Entry;
  fifo: array[Bank] of Fifo;
  lookup: array[Slot] of Lookup;
  port: array[Port] of PortRecord;
  host: Host;
  engine: Engine;
  aging: KeyOrNone;
  enforcing: boolean;
  rebuild_needed: boolean;
  operations_left: 0..HOST_OPERATIONS;
  expiries_left: 0..EXPIRIES;
  sram_resets_left: 0..SRAM_RESETS;
  port_resets_left: 0..PORT_RESETS;
  must_drop: array[Key] of boolean;
  must_pass: array[Key] of boolean;

-- Entry functions

function copy_of(e: Entry; k: Key): boolean;
begin
  return e.valid & e.tag0 = k & e.tag1 = k;
end;

function torn(e: Entry): boolean;
begin
  return e.valid & e.tag0 != e.tag1;
end;

-- Apply queued writes to find what the banks will hold once both FIFOs drain
function eventual_filter(b: Bank): Filter;
var f: Filter;
begin
  f := filter[b];
  for i := 0 to DEPTH - 1 do
    if i < fifo[b].count & fifo[b].queue[i].kind = WR_FILTER then
      f := fifo[b].queue[i].filter;
    endif;
  endfor;
  return f;
end;

function eventual_count(b: Bank; k: Key): Count;
var f: Filter;
begin
  f := eventual_filter(b);
  return f[k];
end;

function eventual_entry(b: Bank): Entry;
var e: Entry;
begin
  e := entry[b];
  for i := 0 to DEPTH - 1 do
    if i >= fifo[b].count then
      -- past the tail
    elsif fifo[b].queue[i].kind = WR_WORD0 then
      e.valid := fifo[b].queue[i].valid;
      e.tag0 := fifo[b].queue[i].tag0;
      if !e.valid then e.tag1 := 0; e.live := false; endif;
    elsif fifo[b].queue[i].kind = WR_WORD1 then
      e.tag1 := fifo[b].queue[i].tag1;
      e.live := fifo[b].queue[i].live;
    endif;
  endfor;
  return e;
end;

function eventual_present(k: Key): boolean;
var e: Entry;
begin
  for b: Bank do
    e := eventual_entry(b);
    if copy_of(e, k) then return true; endif;
  endfor;
  return false;
end;

function writes_queued(): boolean;
begin
  return exists b: Bank do exists i: 0..DEPTH-1 do
    i < fifo[b].count & fifo[b].queue[i].kind != FENCE
  endexists endexists;
end;

function drained(): boolean;
begin
  return !engine.lost & forall s: Slot do !engine.drain[s] endforall;
end;

function busy(s: Slot): boolean;
begin
  return lookup[s].state = L_PHASE1 | lookup[s].state = L_PHASE2;
end;

-- Counters against the keys that use them, in the view that every placed write is done.
-- Only a placement or a reset changes that view, so it is checked at each placement. A replay
-- after a reset can leave a counter too high until the rebuild, never too low.
procedure check_counters(exact: boolean);
var f: Filter; used: boolean;
begin
  for k: Key do
    used := eventual_present(k);
    for b: Bank do
      f := eventual_filter(b);
      if used & f[k] = 0 then error "counter below the keys that use it"; endif;
      if exact & !rebuild_needed & f[k] != (used ? 1 : 0) then
        error "counter differs from the keys that use it";
      endif;
    endfor;
  endfor;
end;

-- Placement into a command FIFO

procedure push(b: Bank; c: Command);
begin
  assert fifo[b].count < DEPTH "command FIFO overflow";
  fifo[b].queue[fifo[b].count] := c;
  fifo[b].count := fifo[b].count + 1;
end;

-- Record every undecided lookup against the drain barrier, then place the write
procedure place_write(b: Bank; c: Command);
begin
  for s: Slot do
    if busy(s) then engine.drain[s] := true; endif;
  endfor;
  push(b, c);
  check_counters(false);
end;

procedure place_word0(b: Bank; valid: boolean; tag: KeyOrNone);
var c: Command;
begin
  undefine c;
  c.kind := WR_WORD0;
  c.source := FROM_UPDATE;
  c.valid := valid;
  c.tag0 := tag;
  place_write(b, c);
end;

procedure place_word1(b: Bank; tag: KeyOrNone; live: boolean);
var c: Command;
begin
  undefine c;
  c.kind := WR_WORD1;
  c.source := FROM_UPDATE;
  c.tag1 := tag;
  c.live := live;
  place_write(b, c);
end;

procedure place_fence(b: Bank);
var c: Command;
begin
  undefine c;
  c.kind := FENCE;
  c.source := FROM_UPDATE;
  push(b, c);
  engine.fence[b] := true;
end;

-- Lookup bookkeeping

procedure free_slot(s: Slot; stale: boolean);
begin
  undefine lookup[s];
  lookup[s].state := L_FREE;
  lookup[s].stale := stale;
end;

procedure decide(s: Slot; drop: boolean);
var p: Port;
begin
  p := lookup[s].port;
  if drop & must_pass[lookup[s].key] then
    error "lookup dropped a key after its delete was acknowledged or its TTL expired";
  endif;
  if !drop & must_drop[lookup[s].key] then
    error "lookup passed a key after its insert was acknowledged";
  endif;
  engine.drain[s] := false;

  -- Drop a decision whose FIFO is in reset or whose epoch is stale
  if port[p].state != P_RESET & lookup[s].epoch = port[p].epoch then
    if port[p].state != P_WAIT then error "decision arrived at a port that is not waiting for one"; endif;
    port[p].state := P_IDLE;
  endif;
  free_slot(s, lookup[s].stale);
end;

-- Reads of a discarded lookup are still in flight and come back to its slot
procedure discard(s: Slot);
begin
  -- A discarded lookup that is not counted as decided holds the barrier for good
  if PORT_RESET_KEEPS_DRAIN & engine.drain[s] then engine.lost := true; endif;
  engine.drain[s] := false;
  if REUSE_SLOT_ON_PORT_RESET then
    free_slot(s, true);
  else
    undefine lookup[s];
    lookup[s].state := L_GONE;
    lookup[s].stale := true;
  endif;
end;

-- Engine bookkeeping

-- Keep only what the completion needs once every write of the operation is placed
procedure to_fence();
begin
  undefine engine.entry;
  undefine engine.filter;
  undefine engine.fill;
  undefine engine.occupant;
  undefine engine.after;
  if !ACK_AT_PLACEMENT then
    place_fence(0);
    place_fence(1);
  endif;
  engine.phase := E_FINISH;
end;

procedure engine_idle();
var lost: boolean;
begin
  lost := engine.lost;
  undefine engine;
  engine.phase := E_IDLE;
  for s: Slot do engine.drain[s] := false; endfor;
  engine.lost := lost;
  for b: Bank do engine.fence[b] := false; endfor;
  for k: Key do engine.mine[k] := false; endfor;
end;

-- Step a counter of key k in the engine's copy of both filter words
procedure count(k: Key; up: boolean);
var n: Count;
begin
  for b: Bank do
    n := engine.filter[b][k];
    if n < SATURATED then
      if up then
        engine.filter[b][k] := n + 1;
      elsif n = 0 then
        error "counter decremented below zero";
      else
        engine.filter[b][k] := n - 1;
      endif;
    endif;
  endfor;
  engine.mine[k] := true;
end;

-- Write both filter words back if a counter step is pending
procedure write_filter();
var c: Command;
begin
  if exists k: Key do engine.mine[k] endexists then
    for b: Bank do
      undefine c;
      c.kind := WR_FILTER;
      c.source := FROM_UPDATE;
      c.filter := engine.filter[b];
      c.mine := engine.mine;
      place_write(b, c);
    endfor;
    for k: Key do engine.mine[k] := false; endfor;
  endif;
end;

-- Invalidate the copies of k that the rule selects. If no copy is left, the decrement waits
-- for a fence of every bank that took an invalidation, then continues at the given phase.
procedure remove_copies(k: Key; expired_only: boolean; after: Phase);
var removed: array[Bank] of boolean; left: boolean;
begin
  left := false;
  for b: Bank do
    removed[b] := false;
    if copy_of(engine.entry[b], k) then
      if !expired_only | !engine.entry[b].live then
        place_word0(b, false, 0);
        engine.entry[b].valid := false;
        engine.entry[b].tag0 := 0;
        removed[b] := true;
      else
        left := true;
      endif;
    endif;
  endfor;
  if (removed[0] | removed[1]) & !left then
    count(k, false);
    if !NO_CROSS_BANK_FENCE then
      for b: Bank do
        if removed[b] then place_fence(b); endif;
      endfor;
    endif;
  endif;
  engine.after := after;
  engine.phase := E_DECREMENT_WAIT;
end;

procedure kill_live();
begin
  for b: Bank do
    entry[b].live := false;
    for i := 0 to DEPTH - 1 do
      if i < fifo[b].count & fifo[b].queue[i].kind = WR_WORD1 then
        fifo[b].queue[i].live := false;
      endif;
    endfor;
    if !isundefined(engine.entry[b].live) then engine.entry[b].live := false; endif;
  endfor;
  for s: Slot do
    if lookup[s].state = L_PHASE2 then lookup[s].hit := false; endif;
  endfor;
end;

function any_live(): boolean;
begin
  return (exists b: Bank do entry[b].live endexists)
       | (exists b: Bank do exists i: 0..DEPTH-1 do
            i < fifo[b].count & fifo[b].queue[i].kind = WR_WORD1 & fifo[b].queue[i].live
          endexists endexists)
       | (exists s: Slot do lookup[s].state = L_PHASE2 & lookup[s].hit endexists);
end;

startstate "power-up"
begin
  for b: Bank do
    for k: Key do filter[b][k] := 0; endfor;
    entry[b].valid := false;
    entry[b].tag0 := 0;
    entry[b].tag1 := 0;
    entry[b].live := false;
    undefine fifo[b];
    fifo[b].count := 0;
  endfor;
  for s: Slot do free_slot(s, false); endfor;
  for p: Port do
    undefine port[p];
    port[p].state := P_IDLE;
    port[p].epoch := false;
    port[p].notice := false;
  endfor;
  undefine host;
  host.state := H_IDLE;
  engine.lost := false;
  engine_idle();
  aging := 0;
  enforcing := true;
  rebuild_needed := false;
  operations_left := HOST_OPERATIONS;
  expiries_left := EXPIRIES;
  sram_resets_left := SRAM_RESETS;
  port_resets_left := PORT_RESETS;
  for k: Key do must_drop[k] := false; must_pass[k] := true; endfor;
end;

-- Host

ruleset k: Key; op: Op do
  rule "host issues an operation"
    host.state = H_IDLE & (op = OP_INSERT | op = OP_DELETE) & operations_left > 0
  ==>
  begin
    operations_left := operations_left - 1;
    host.state := H_PENDING;
    host.op := op;
    host.key := k;
    if op = OP_INSERT then must_pass[k] := false; else must_drop[k] := false; endif;
  end;
end;

rule "host issues the rebuild"
  host.state = H_IDLE & rebuild_needed
==>
begin
  host.state := H_PENDING;
  host.op := OP_REBUILD;
  host.key := 1;
end;

rule "host takes the completion"
  host.state = H_ACKING
==>
begin
  switch host.op
  case OP_INSERT:
    if host.status = INSERTED | host.status = REFRESHED then must_drop[host.key] := true; endif;
  case OP_DELETE:
    must_pass[host.key] := true;
  case OP_REBUILD:
    rebuild_needed := false;
    if engine.phase = E_IDLE then check_counters(true); endif;
  else
    error "completion of an operation the host did not send";
  endswitch;
  undefine host;
  host.state := H_IDLE;
end;

rule "host enables enforcement"
  !enforcing & !rebuild_needed
==>
begin
  enforcing := true;
end;

-- Time passes beyond every stored expiry; a TTL outlasts any operation in flight
rule "TTL expires"
  !(host.state != H_IDLE & host.op = OP_INSERT) & any_live() & expiries_left > 0
==>
begin
  expiries_left := expiries_left - 1;
  kill_live();
  for k: Key do must_drop[k] := false; must_pass[k] := true; endfor;
end;

-- Aging scanner

ruleset b: Bank do
  rule "scanner finds an expired entry"
    aging = 0 & entry[b].valid & !torn(entry[b]) & !entry[b].live
  ==>
  var c: Command;
  begin
    aging := entry[b].tag0;
    if SCANNER_INVALIDATES then
      undefine c;
      c.kind := WR_WORD0;
      c.source := FROM_SCANNER;
      c.valid := false;
      c.tag0 := 0;
      push(b, c);
    endif;
  end;
end;

-- Ports

ruleset p: Port do
  rule "port reset"
    p = 0 & port[p].state != P_RESET & !port[p].notice & port_resets_left > 0
  ==>
  begin
    port_resets_left := port_resets_left - 1;
    port[p].state := P_RESET;
    port[p].epoch := !port[p].epoch;
    port[p].notice := true;
  end;

  rule "port reset ends"
    port[p].state = P_RESET
  ==>
  begin
    port[p].state := P_IDLE;
  end;

  rule "lookup engine sees the port reset"
    port[p].notice
  ==>
  begin
    for s: Slot do
      if busy(s) & lookup[s].port = p & lookup[s].epoch != port[p].epoch then
        discard(s);
      endif;
    endfor;
    port[p].notice := false;
  end;
end;

-- Lookup engine

-- Reads see the bank as it will be once every write placed ahead of them is done, because
-- the command FIFO is in order and the update engine is the only writer; so a lookup
-- captures its data when it places a read, and decides at any later step.

-- A request takes the lowest free slot, as the slots are interchangeable. Only key 1 is
-- looked up, and the keys are symmetric, so no trace is lost up to renaming.
ruleset p: Port; s: Slot do
  rule "lookup issues its filter reads"
    enforcing & port[p].state = P_IDLE & lookup[s].state = L_FREE
    & forall t: Slot do t < s -> lookup[t].state != L_FREE endforall
  ==>
  begin
    lookup[s].state := L_PHASE1;
    lookup[s].port := p;
    lookup[s].key := 1;
    lookup[s].epoch := port[p].epoch;
    lookup[s].hit := eventual_count(0, 1) > 0 & eventual_count(1, 1) > 0;
    port[p].state := P_WAIT;
  end;
end;

ruleset s: Slot do
  rule "lookup ends its filter phase"
    lookup[s].state = L_PHASE1
  ==>
  begin
    if lookup[s].hit then
      lookup[s].state := L_PHASE2;
      lookup[s].placed[0] := false;
      lookup[s].placed[1] := false;
      lookup[s].hit := false;
    else
      decide(s, false);
    endif;
  end;

  rule "lookup decides"
    lookup[s].state = L_PHASE2 & lookup[s].placed[0] & lookup[s].placed[1]
  ==>
  begin
    decide(s, lookup[s].hit);
  end;

  rule "reads of a discarded lookup return"
    lookup[s].stale
  ==>
  begin
    if busy(s) then error "read data of a discarded lookup reached a reused slot"; endif;
    if lookup[s].state = L_GONE then free_slot(s, false); else lookup[s].stale := false; endif;
  end;
end;

-- The two bank reads of the bucket phase are placed independently
ruleset s: Slot; b: Bank do
  rule "lookup places a bucket read"
    lookup[s].state = L_PHASE2 & !lookup[s].placed[b]
  ==>
  var e: Entry;
  begin
    e := eventual_entry(b);
    if torn(e) then error "lookup saw a torn entry"; endif;
    lookup[s].hit := lookup[s].hit | (copy_of(e, lookup[s].key) & e.live);
    lookup[s].placed[b] := true;
  end;
end;

-- SRAM side: execute the head command of a bank

ruleset b: Bank do
  rule "SRAM executes a command"
    fifo[b].count > 0
  ==>
  var c: Command;
  begin
    c := fifo[b].queue[0];
    for i := 0 to DEPTH - 2 do fifo[b].queue[i] := fifo[b].queue[i + 1]; endfor;
    undefine fifo[b].queue[DEPTH - 1];
    fifo[b].count := fifo[b].count - 1;

    switch c.kind
    case WR_FILTER:
      if c.source != FROM_UPDATE then error "filter write from outside the update engine"; endif;
      for k: Key do
        if !c.mine[k] & c.filter[k] != filter[b][k] then
          error "operation changed another key's counter";
        endif;
      endfor;
      filter[b] := c.filter;

    case WR_WORD0:
      if c.source != FROM_UPDATE then error "entry write from outside the update engine"; endif;
      entry[b].valid := c.valid;
      entry[b].tag0 := c.tag0;
      if !c.valid then entry[b].tag1 := 0; entry[b].live := false; endif;

    case WR_WORD1:
      if c.source != FROM_UPDATE then error "entry write from outside the update engine"; endif;
      entry[b].tag1 := c.tag1;
      entry[b].live := c.live;

    case FENCE:
      if !engine.fence[b] then error "fence returned to an engine that did not send it"; endif;
      engine.fence[b] := false;
    endswitch;
  end;
end;

-- SRAM-side reset; it asserts the lookup-side reset, and a lookup-side reset alone has the same
-- effect here because it resets the command and read-data FIFOs with it
rule "SRAM-side reset"
  sram_resets_left > 0
==>
begin
  sram_resets_left := sram_resets_left - 1;
  for b: Bank do
    undefine fifo[b];
    fifo[b].count := 0;
  endfor;
  for s: Slot do free_slot(s, false); endfor;
  for p: Port do
    if port[p].state != P_RESET then port[p].state := P_IDLE; endif;
    port[p].notice := false;
  endfor;
  engine.lost := false;
  engine_idle();
  if host.state = H_RUNNING | host.state = H_ACKING then
    host.state := H_PENDING;
    undefine host.status;
  endif;
  aging := 0;
  enforcing := false;
  rebuild_needed := true;
end;

-- Update engine

-- Read both buckets and both filter words, then choose the steps of the operation. The reads
-- return only after every earlier write is complete, so the engine starts only then.
procedure start(op: Op; k: Key);
begin
  engine.op := op;
  engine.key := k;
  for b: Bank do
    engine.entry[b] := eventual_entry(b);
    engine.filter[b] := eventual_filter(b);
  endfor;
  switch op
  case OP_INSERT:
    if copy_of(engine.entry[0], k) | copy_of(engine.entry[1], k) then
      engine.status := REFRESHED;
      for b: Bank do
        if copy_of(engine.entry[b], k) then place_word1(b, k, true); endif;
      endfor;
      to_fence();
    else
      engine.phase := E_PLAN;
    endif;
  case OP_DELETE:
    if copy_of(engine.entry[0], k) | copy_of(engine.entry[1], k) then
      engine.status := DELETED;
    else
      engine.status := ABSENT;
    endif;
    remove_copies(k, false, E_FINISH);
  case OP_AGE:
    remove_copies(k, !UNCONDITIONAL_AGE_DELETE, E_IDLE);
  case OP_REBUILD:
    engine.status := REBUILT;
    engine.phase := E_REBUILD;
  endswitch;
end;

rule "engine starts the host operation"
  engine.phase = E_IDLE & host.state = H_PENDING & !writes_queued()
==>
begin
  engine.host := true;
  host.state := H_RUNNING;
  start(host.op, host.key);
end;

rule "engine starts an aging delete"
  engine.phase = E_IDLE & aging != 0 & !writes_queued()
==>
begin
  engine.host := false;
  start(OP_AGE, aging);
  aging := 0;
end;

-- Count the new key, and fill its slot once the other bank's counter write is complete
procedure increment();
begin
  count(engine.key, true);
  write_filter();
  if !NO_CROSS_BANK_FENCE then place_fence(1 - engine.fill); endif;
  engine.phase := E_FILL_WAIT;
end;

procedure fill();
var b: Bank;
begin
  b := engine.fill;
  if WORD0_FIRST_ON_FILL then
    place_word0(b, true, engine.key);
    place_word1(b, engine.key, true);
  else
    place_word1(b, engine.key, true);
    place_word0(b, true, engine.key);
  endif;
  to_fence();
end;

-- The insert takes the first free slot. With two keys a move is never forced, so a move of
-- the other bucket's occupant into the free slot stands for the move that a full table needs.
function free_bank(b: Bank): boolean;
begin
  return !engine.entry[b].valid & (b = 0 | engine.entry[0].valid);
end;

function expired(b: Bank): boolean;
begin
  return engine.entry[b].valid & !torn(engine.entry[b]) & !engine.entry[b].live;
end;

function expired_bank(b: Bank): boolean;
begin
  return engine.entry[0].valid & engine.entry[1].valid & expired(b) & (b = 0 | !expired(0));
end;

ruleset b: Bank do
  rule "insert takes a free slot"
    engine.phase = E_PLAN & free_bank(b)
  ==>
  begin
    engine.fill := b;
    engine.status := INSERTED;
    increment();
  end;

  rule "insert moves the occupant to the free slot"
    engine.phase = E_PLAN & free_bank(b) & !torn(engine.entry[1 - b]) & engine.entry[1 - b].valid
  ==>
  begin
    engine.fill := 1 - b;
    engine.occupant := engine.entry[1 - b].tag0;
    engine.status := INSERTED;
    place_word1(b, engine.entry[1 - b].tag1, engine.entry[1 - b].live);
    place_word0(b, true, engine.occupant);
    if !MOVE_WITHOUT_FENCE then place_fence(b); endif;
    engine.phase := E_MOVE_WAIT;
  end;

  rule "insert retires an expired occupant"
    engine.phase = E_PLAN & expired_bank(b)
  ==>
  begin
    engine.fill := b;
    engine.occupant := engine.entry[b].tag0;
    engine.status := INSERTED;
    remove_copies(engine.occupant, true, E_FILL_WAIT);
  end;
end;

rule "insert finds the table full"
  engine.phase = E_PLAN
  & forall b: Bank do engine.entry[b].valid & (torn(engine.entry[b]) | engine.entry[b].live) endforall
==>
begin
  engine.status := TABLE_FULL;
  to_fence();
end;

rule "move erases the original once the copy is done"
  engine.phase = E_MOVE_WAIT
  & !engine.fence[1 - engine.fill]
  & (NO_DRAIN_ON_MOVE | drained())
==>
begin
  place_word0(engine.fill, false, 0);
  increment();
end;

-- Write the decrement once the invalidations are complete
rule "engine decrements after the invalidations"
  engine.phase = E_DECREMENT_WAIT & !engine.fence[0] & !engine.fence[1]
==>
begin
  if engine.after = E_FILL_WAIT then
    increment();
  else
    write_filter();
    if engine.after = E_FINISH then
      to_fence();
    else
      check_counters(true);
      engine_idle();
    endif;
  endif;
end;

rule "insert fills the slot after its counters"
  engine.phase = E_FILL_WAIT & !engine.fence[0] & !engine.fence[1]
==>
begin
  fill();
end;

-- A torn entry has one parity bit, so rebuild can find its parity good and keep it
ruleset keep: boolean do
  rule "rebuild recounts the filter"
    engine.phase = E_REBUILD
    & (!keep | exists b: Bank do torn(engine.entry[b]) endexists)
  ==>
  var c: Command;
  begin
    for b: Bank do
      if torn(engine.entry[b]) & !keep then place_word0(b, false, 0); endif;
    endfor;
    for b: Bank do
      undefine c;
      c.kind := WR_FILTER;
      c.source := FROM_UPDATE;
      for k: Key do
        c.mine[k] := true;
        c.filter[k] := (copy_of(engine.entry[0], k) | copy_of(engine.entry[1], k)) ? 1 : 0;
      endfor;
      place_write(b, c);
    endfor;
    to_fence();
  end;
end;

rule "engine completes the operation"
  engine.phase = E_FINISH
  & !engine.fence[0] & !engine.fence[1]
  & (NO_DRAIN_AT_ACK | drained())
==>
begin
  if !engine.host | host.state != H_RUNNING then error "completion without a host operation"; endif;
  host.state := H_ACKING;
  host.status := engine.status;
  check_counters(true);
  engine_idle();
end;

-- Properties

invariant "one operation at a time"
  (host.state = H_RUNNING) -> (engine.phase != E_IDLE & engine.host);

liveness "every operation completes"
  host.state = H_IDLE;

liveness "every lookup decides"
  forall s: Slot do lookup[s].state = L_FREE | lookup[s].state = L_GONE endforall;
