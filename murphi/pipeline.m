-- Lookup and update ordering, cycle model of the lookup domain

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

  HOST_OPERATIONS: 1;
  EXPIRIES: 1;
  SRAM_RESETS: 1;
  PORT_RESETS: 1;
  DEPTH: 4;
  PROGRAM: 8;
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

  Kind: enum {RD_FILTER, RD_ENTRY, RD_ALL, WR_FILTER, WR_WORD0, WR_WORD1, FENCE};
  Source: enum {FROM_LOOKUP, FROM_UPDATE, FROM_AGING};
  Command: record
    kind: Kind;
    source: Source;
    slot: Slot;
    stale: boolean;
    lock: boolean;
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
  Step: record
    bank: Bank;
    command: Command;
  end;

  Scheduler: enum {FREE_RUN, HELD_BY_UPDATE};

  LookupState: enum {L_FREE, L_PHASE1, L_PHASE2, L_GONE};
  Lookup: record
    state: LookupState;
    port: Port;
    epoch: boolean;
    want: array[Bank] of boolean;
    out: array[Bank] of boolean;
    hit: boolean;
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

  Phase: enum {E_IDLE, E_READ, E_PLAN, E_WAIT};
  Next: enum {N_DECREMENT, N_INCREMENT, N_FILL, N_ERASE, N_COMPLETE, N_IDLE};
  Engine: record
    phase: Phase;
    op: Op;
    key: Key;
    host: boolean;
    status: Status;
    entry: array[Bank] of Entry;
    filter: array[Bank] of Filter;
    back: array[Bank] of boolean;
    fence: array[Bank] of boolean;
    mine: array[Key] of boolean;
    drain: array[Slot] of boolean;
    lost: boolean;
    fill: Bank;
    occupant: Key;
    next: Next;
    wait_drain: boolean;
    count: 0..PROGRAM;
    program: array[0..PROGRAM-1] of Step;
  end;

var
  filter: array[Bank] of Filter;
  entry: array[Bank] of Entry;
  fifo: array[Bank] of Fifo;
  scheduler: array[Bank] of Scheduler;
  lookup: array[Slot] of Lookup;
  port: array[Port] of PortRecord;
  host: Host;
  engine: Engine;
  aging: KeyOrNone;
  aging_write: array[Bank] of boolean;
  enforcing: boolean;
  rebuild_needed: boolean;
  operations_left: 0..HOST_OPERATIONS;
  expiries_left: 0..EXPIRIES;
  sram_resets_left: 0..SRAM_RESETS;
  port_resets_left: 0..PORT_RESETS;
  must_drop: array[Key] of boolean;
  must_pass: array[Key] of boolean;
  write_placed: boolean;

-- Entry and queue functions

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

function busy(s: Slot): boolean;
begin
  return lookup[s].state = L_PHASE1 | lookup[s].state = L_PHASE2;
end;

-- A lookup is issued once its first read is in a command FIFO
function issued(s: Slot): boolean;
begin
  return busy(s) & !(lookup[s].state = L_PHASE1 & lookup[s].want[0] & lookup[s].want[1]);
end;

function drained(): boolean;
begin
  return !engine.lost & forall s: Slot do !engine.drain[s] endforall;
end;

-- The same view with the writes that the engine has planned but not yet placed
function planned_filter(b: Bank): Filter;
var f: Filter;
begin
  f := eventual_filter(b);
  for i := 0 to PROGRAM - 1 do
    if i < engine.count & engine.program[i].bank = b & engine.program[i].command.kind = WR_FILTER then
      f := engine.program[i].command.filter;
    endif;
  endfor;
  return f;
end;

function planned_present(k: Key): boolean;
var e: array[Bank] of Entry; b: Bank;
begin
  for x: Bank do e[x] := eventual_entry(x); endfor;
  for i := 0 to PROGRAM - 1 do
    if i < engine.count then
      b := engine.program[i].bank;
      if engine.program[i].command.kind = WR_WORD0 then
        e[b].valid := engine.program[i].command.valid;
        e[b].tag0 := engine.program[i].command.tag0;
      elsif engine.program[i].command.kind = WR_WORD1 then
        e[b].tag1 := engine.program[i].command.tag1;
        e[b].live := engine.program[i].command.live;
      endif;
    endif;
  endfor;
  return copy_of(e[0], k) | copy_of(e[1], k);
end;

-- Counters against the keys that use them, in the view that every placed write is done.
-- Only a placement or a reset changes that view, so it is checked at each placement. A replay
-- after a reset can leave a counter too high until the rebuild, never too low. The exact
-- count is checked between operations.
procedure check_counters(exact: boolean);
var f: Filter; used: boolean;
begin
  for k: Key do
    if exact then used := planned_present(k); else used := eventual_present(k); endif;
    for b: Bank do
      if exact then f := planned_filter(b); else f := eventual_filter(b); endif;
      if used & f[k] = 0 then error "counter below the keys that use it"; endif;
      if exact & !rebuild_needed & f[k] != (used ? 1 : 0) then
        error "counter differs from the keys that use it";
      endif;
    endfor;
  endfor;
end;

procedure push(b: Bank; c: Command);
begin
  assert fifo[b].count < DEPTH "command FIFO overflow";
  fifo[b].queue[fifo[b].count] := c;
  fifo[b].count := fifo[b].count + 1;
end;

-- Update engine program

procedure program(b: Bank; c: Command);
begin
  assert engine.count < PROGRAM "update program overflow";
  engine.program[engine.count].bank := b;
  engine.program[engine.count].command := c;
  engine.count := engine.count + 1;
end;

procedure program_word0(b: Bank; valid: boolean; tag: KeyOrNone; lock: boolean);
var c: Command;
begin
  undefine c;
  c.kind := WR_WORD0;
  c.source := FROM_UPDATE;
  c.lock := lock;
  c.valid := valid;
  c.tag0 := tag;
  program(b, c);
end;

procedure program_word1(b: Bank; tag: KeyOrNone; live: boolean; lock: boolean);
var c: Command;
begin
  undefine c;
  c.kind := WR_WORD1;
  c.source := FROM_UPDATE;
  c.lock := lock;
  c.tag1 := tag;
  c.live := live;
  program(b, c);
end;

procedure program_simple(b: Bank; kind: Kind);
var c: Command;
begin
  undefine c;
  c.kind := kind;
  c.source := FROM_UPDATE;
  c.lock := false;
  program(b, c);
end;

-- Fill a slot, word 1 first and locked to word 0, so no read and no reset splits them wrongly
procedure program_fill(b: Bank; tag: Key; live: boolean);
begin
  if WORD0_FIRST_ON_FILL then
    program_word0(b, true, tag, true);
    program_word1(b, tag, live, false);
  else
    program_word1(b, tag, live, true);
    program_word0(b, true, tag, false);
  endif;
end;

procedure program_fences();
begin
  if !ACK_AT_PLACEMENT then
    program_simple(0, FENCE);
    program_simple(1, FENCE);
    engine.fence[0] := true;
    engine.fence[1] := true;
  endif;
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

procedure program_filter();
var c: Command;
begin
  if exists k: Key do engine.mine[k] endexists then
    for b: Bank do
      undefine c;
      c.kind := WR_FILTER;
      c.source := FROM_UPDATE;
      c.lock := false;
      c.filter := engine.filter[b];
      c.mine := engine.mine;
      program(b, c);
    endfor;
    for k: Key do engine.mine[k] := false; endfor;
  endif;
end;

-- Wait for the programmed commands to be placed and the fences to return, then take the
-- next step
procedure wait(next: Next; drain: boolean);
begin
  engine.next := next;
  engine.wait_drain := drain;
  engine.phase := E_WAIT;
end;

-- Invalidate the selected copies of k. If no copy is left, the decrement waits for a fence of
-- every bank that took an invalidation.
procedure remove_copies(k: Key; expired_only: boolean; next: Next);
var removed: array[Bank] of boolean; left: boolean;
begin
  left := false;
  for b: Bank do
    removed[b] := false;
    if copy_of(engine.entry[b], k) then
      if !expired_only | !engine.entry[b].live then
        program_word0(b, false, 0, false);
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
        if removed[b] then
          program_simple(b, FENCE);
          engine.fence[b] := true;
        endif;
      endfor;
    endif;
  endif;
  wait(next, false);
end;

procedure engine_idle();
var lost: boolean;
begin
  lost := engine.lost;
  undefine engine;
  engine.phase := E_IDLE;
  engine.lost := lost;
  engine.count := 0;
  for s: Slot do engine.drain[s] := false; endfor;
  for b: Bank do engine.fence[b] := false; endfor;
  for k: Key do engine.mine[k] := false; endfor;
end;

-- Keep only what the completion needs once the last writes are programmed
procedure complete_after_fences();
begin
  undefine engine.entry;
  undefine engine.filter;
  undefine engine.back;
  undefine engine.fill;
  undefine engine.occupant;
  program_fences();
  wait(N_COMPLETE, !NO_DRAIN_AT_ACK);
end;

-- Count the new key, and fill its slot once the other bank's counter write is complete
procedure increment();
begin
  count(engine.key, true);
  program_filter();
  if !NO_CROSS_BANK_FENCE then
    program_simple(1 - engine.fill, FENCE);
    engine.fence[1 - engine.fill] := true;
  endif;
  wait(N_FILL, false);
end;

-- Lookup bookkeeping

procedure free_slot(s: Slot);
begin
  undefine lookup[s];
  lookup[s].state := L_FREE;
end;

procedure decide(s: Slot; drop: boolean);
var p: Port;
begin
  p := lookup[s].port;
  if drop & must_pass[1] then
    error "lookup dropped a key after its delete was acknowledged or its TTL expired";
  endif;
  if !drop & must_drop[1] then
    error "lookup passed a key after its insert was acknowledged";
  endif;
  engine.drain[s] := false;

  -- Drop a decision whose FIFO is in reset or whose epoch is stale
  if port[p].state != P_RESET & lookup[s].epoch = port[p].epoch then
    if port[p].state != P_WAIT then error "decision arrived at a port that is not waiting for one"; endif;
    port[p].state := P_IDLE;
  endif;
  free_slot(s);
end;

-- Mark the discarded lookup's reads still queued, so their data can be told apart
procedure discard(s: Slot);
begin
  if PORT_RESET_KEEPS_DRAIN & engine.drain[s] then engine.lost := true; endif;
  engine.drain[s] := false;
  for b: Bank do
    for i := 0 to DEPTH - 1 do
      if i < fifo[b].count & fifo[b].queue[i].source = FROM_LOOKUP & fifo[b].queue[i].slot = s then
        fifo[b].queue[i].stale := true;
      endif;
    endfor;
  endfor;
  if REUSE_SLOT_ON_PORT_RESET | (!lookup[s].out[0] & !lookup[s].out[1]) then
    free_slot(s);
  else
    lookup[s].state := L_GONE;
    undefine lookup[s].port;
    undefine lookup[s].epoch;
    undefine lookup[s].hit;
    lookup[s].want[0] := false;
    lookup[s].want[1] := false;
  endif;
end;

procedure end_phase(s: Slot);
begin
  if lookup[s].state = L_PHASE1 then
    if lookup[s].hit then
      lookup[s].state := L_PHASE2;
      lookup[s].want[0] := true;
      lookup[s].want[1] := true;
      lookup[s].hit := false;
    else
      decide(s, false);
    endif;
  else
    decide(s, lookup[s].hit);
  endif;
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
  for i := 0 to PROGRAM - 1 do
    if i < engine.count & engine.program[i].command.kind = WR_WORD1 then
      engine.program[i].command.live := false;
    endif;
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
       | (exists i: 0..PROGRAM-1 do
            i < engine.count & engine.program[i].command.kind = WR_WORD1 & engine.program[i].command.live
          endexists)
       | (exists s: Slot do lookup[s].state = L_PHASE2 & lookup[s].hit endexists);
end;

-- SRAM side: run the head command of bank b and return read data at once

procedure execute(b: Bank);
var c: Command; s: Slot; e: Entry;
begin
  c := fifo[b].queue[0];
  for i := 0 to DEPTH - 2 do fifo[b].queue[i] := fifo[b].queue[i + 1]; endfor;
  undefine fifo[b].queue[DEPTH - 1];
  fifo[b].count := fifo[b].count - 1;

  switch c.kind
  case RD_FILTER, RD_ENTRY:
    s := c.slot;
    if c.stale then
      if lookup[s].state != L_GONE | !lookup[s].out[b] then
        error "read data of a discarded lookup reached a reused slot";
      endif;
      lookup[s].out[b] := false;
      if !lookup[s].out[0] & !lookup[s].out[1] then free_slot(s); endif;
    else
      if !busy(s) | !lookup[s].out[b] then
        error "read data arrived for a lookup that did not expect it";
      endif;
      lookup[s].out[b] := false;
      if c.kind = RD_FILTER then
        lookup[s].hit := lookup[s].hit & filter[b][1] > 0;
      else
        e := entry[b];
        if torn(e) then error "lookup saw a torn entry"; endif;
        lookup[s].hit := lookup[s].hit | (copy_of(e, 1) & e.live);
      endif;
    endif;

  case RD_ALL:
    if engine.phase != E_READ | engine.back[b] then
      error "read data arrived for an engine that did not expect it";
    endif;
    engine.entry[b] := entry[b];
    engine.filter[b] := filter[b];
    engine.back[b] := true;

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

-- Scheduler of bank b: a held source first, then lookups, then the update engine, then aging

-- A lookup reads an entry's two words back to back, so the model reads them as one
procedure place_lookup(b: Bank; s: Slot);
var c: Command;
begin
  undefine c;
  c.source := FROM_LOOKUP;
  c.slot := s;
  c.stale := false;
  c.lock := false;
  if lookup[s].state = L_PHASE1 then c.kind := RD_FILTER; else c.kind := RD_ENTRY; endif;
  push(b, c);
  lookup[s].want[b] := false;
  lookup[s].out[b] := true;
  scheduler[b] := FREE_RUN;
end;

procedure place_update(b: Bank);
var c: Command;
begin
  c := engine.program[0].command;
  for i := 0 to PROGRAM - 2 do engine.program[i] := engine.program[i + 1]; endfor;
  undefine engine.program[PROGRAM - 1];
  engine.count := engine.count - 1;
  if c.kind != RD_ALL & c.kind != FENCE then write_placed := true; endif;
  push(b, c);
  check_counters(false);
  if c.lock then scheduler[b] := HELD_BY_UPDATE; else scheduler[b] := FREE_RUN; endif;
end;

function lookup_wants(b: Bank): boolean;
begin
  return exists s: Slot do busy(s) & lookup[s].want[b] endexists;
end;

function update_wants(b: Bank): boolean;
begin
  return engine.count > 0 & engine.program[0].bank = b;
end;

procedure schedule(b: Bank);
var c: Command; chosen: boolean;
begin
  if fifo[b].count < DEPTH then
    if scheduler[b] = HELD_BY_UPDATE & update_wants(b) then
      place_update(b);
    elsif lookup_wants(b) then
      chosen := false;
      for s: Slot do
        if !chosen & busy(s) & lookup[s].want[b] then
          place_lookup(b, s);
          chosen := true;
        endif;
      endfor;
    elsif update_wants(b) then
      place_update(b);
    elsif aging_write[b] then
      undefine c;
      c.kind := WR_WORD0;
      c.source := FROM_AGING;
      c.lock := false;
      c.valid := false;
      c.tag0 := 0;
      push(b, c);
      aging_write[b] := false;
    endif;
  endif;
end;

-- Start from an empty table, from key 1 inserted and acknowledged, or from key 1 expired,
-- so one host operation reaches every race of two
ruleset table: 0..2 do
startstate "table"
begin
  for b: Bank do
    for k: Key do filter[b][k] := 0; endfor;
    entry[b].valid := false;
    entry[b].tag0 := 0;
    entry[b].tag1 := 0;
    entry[b].live := false;
    undefine fifo[b];
    fifo[b].count := 0;
    scheduler[b] := FREE_RUN;
    aging_write[b] := false;
  endfor;
  for s: Slot do free_slot(s); endfor;
  for p: Port do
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
  write_placed := false;

  -- place key 1 in bank A with its counters
  if table > 0 then
    entry[0].valid := true;
    entry[0].tag0 := 1;
    entry[0].tag1 := 1;
    entry[0].live := table = 1;
    filter[0][1] := 1;
    filter[1][1] := 1;
    must_drop[1] := table = 1;
    must_pass[1] := table = 2;
    if table = 2 then expiries_left := 0; endif;
  endif;
end;
end;

-- One lookup_clk cycle. The SRAM side of both banks, or of one bank only, runs its head
-- command, and a lookup request may arrive at the first idle port. Only key 1 is looked up,
-- as the keys are symmetric.
ruleset run: 0..2; arrival: boolean do
  rule "cycle"
    engine.phase != E_PLAN
    & (run = 1 -> fifo[0].count > 0) & (run = 2 -> fifo[1].count > 0)
    & (arrival -> enforcing & exists q: Port do port[q].state = P_IDLE endexists
                  & exists s: Slot do lookup[s].state = L_FREE endexists)
  ==>
  var p: Port; chosen: boolean;
  begin
    -- run the SRAM side
    if run != 2 & fifo[0].count > 0 then execute(0); endif;
    if run != 1 & fifo[1].count > 0 then execute(1); endif;

    -- end lookup phases whose data is all back
    for s: Slot do
      if busy(s) & !lookup[s].want[0] & !lookup[s].want[1]
         & !lookup[s].out[0] & !lookup[s].out[1] then
        end_phase(s);
      endif;
    endfor;

    -- discard lookups of a port whose reset has reached this domain
    for q: Port do
      if port[q].notice then
        for s: Slot do
          if busy(s) & lookup[s].port = q & lookup[s].epoch != port[q].epoch then discard(s); endif;
        endfor;
        port[q].notice := false;
      endif;
    endfor;

    -- issue an arriving lookup into the first free slot
    if arrival then
      if port[0].state = P_IDLE then p := 0; else p := 1; endif;
      chosen := false;
      for s: Slot do
        if !chosen & lookup[s].state = L_FREE then
          lookup[s].state := L_PHASE1;
          lookup[s].port := p;
          lookup[s].epoch := port[p].epoch;
          lookup[s].want[0] := true;
          lookup[s].want[1] := true;
          lookup[s].out[0] := false;
          lookup[s].out[1] := false;
          lookup[s].hit := true;
          port[p].state := P_WAIT;
          chosen := true;
        endif;
      endfor;
    endif;

    -- advance the update engine
    switch engine.phase
    case E_IDLE:
      if host.state = H_PENDING then
        engine.op := host.op;
        engine.key := host.key;
        engine.host := true;
        host.state := H_RUNNING;
        engine.phase := E_READ;
      elsif aging != 0 then
        engine.op := OP_AGE;
        engine.key := aging;
        engine.host := false;
        aging := 0;
        engine.phase := E_READ;
      endif;
      if engine.phase = E_READ then
        engine.back[0] := false;
        engine.back[1] := false;
        program_simple(0, RD_ALL);
        program_simple(1, RD_ALL);
      endif;
    case E_READ:
      if engine.back[0] & engine.back[1] then engine.phase := E_PLAN; endif;
    case E_WAIT:
      if engine.count = 0 & !engine.fence[0] & !engine.fence[1]
         & (!engine.wait_drain | drained()) then
        switch engine.next
        case N_DECREMENT:
          program_filter();
          if engine.op = OP_AGE then
            wait(N_IDLE, false);
          else
            complete_after_fences();
          endif;
        case N_INCREMENT:
          increment();
        case N_ERASE:
          program_word0(engine.fill, false, 0, false);
          increment();
        case N_FILL:
          program_fill(engine.fill, engine.key, true);
          complete_after_fences();
        case N_COMPLETE:
          if !engine.host | host.state != H_RUNNING then error "completion without a host operation"; endif;
          host.state := H_ACKING;
          host.status := engine.status;
          check_counters(true);
          engine_idle();
        case N_IDLE:
          check_counters(true);
          engine_idle();
        endswitch;
      endif;
    else
    endswitch;

    -- place at most one command per bank
    write_placed := false;
    schedule(0);
    schedule(1);

    -- hold the drain for every lookup issued up to the cycle of a placed write
    if write_placed then
      for s: Slot do
        if issued(s) then engine.drain[s] := true; endif;
      endfor;
    endif;
    write_placed := false;
  end;
end;

-- Planning takes the data of the engine's reads and ends before the next cycle
rule "engine plans a host operation or an aging delete"
  engine.phase = E_PLAN & !(engine.op = OP_INSERT
    & !(copy_of(engine.entry[0], engine.key) | copy_of(engine.entry[1], engine.key)))
  & !(engine.op = OP_REBUILD)
==>
var k: Key;
begin
  k := engine.key;
  switch engine.op
  case OP_INSERT:
    engine.status := REFRESHED;
    for b: Bank do
      if copy_of(engine.entry[b], k) then program_word1(b, k, true, false); endif;
    endfor;
    complete_after_fences();
  case OP_DELETE:
    if copy_of(engine.entry[0], k) | copy_of(engine.entry[1], k) then
      engine.status := DELETED;
    else
      engine.status := ABSENT;
    endif;
    remove_copies(k, false, N_DECREMENT);
  case OP_AGE:
    remove_copies(k, !UNCONDITIONAL_AGE_DELETE, N_DECREMENT);
  endswitch;
end;

-- The insert takes the first free slot. With two keys a move is never forced, so a move of
-- the other bucket's occupant into the free slot stands for the move that a full table needs.
function absent(): boolean;
begin
  return engine.phase = E_PLAN & engine.op = OP_INSERT
       & !(copy_of(engine.entry[0], engine.key) | copy_of(engine.entry[1], engine.key));
end;

function free_bank(b: Bank): boolean;
begin
  return !engine.entry[b].valid & (b = 0 | engine.entry[0].valid);
end;

function expired(b: Bank): boolean;
begin
  return engine.entry[b].valid & !torn(engine.entry[b]) & !engine.entry[b].live;
end;

ruleset b: Bank do
  rule "insert takes a free slot"
    absent() & free_bank(b)
  ==>
  begin
    engine.fill := b;
    engine.status := INSERTED;
    increment();
  end;

  rule "insert moves the occupant to the free slot"
    absent() & free_bank(b) & engine.entry[1 - b].valid & !torn(engine.entry[1 - b])
  ==>
  begin
    engine.fill := 1 - b;
    engine.occupant := engine.entry[1 - b].tag0;
    engine.status := INSERTED;
    program_word1(b, engine.entry[1 - b].tag1, engine.entry[1 - b].live, true);
    program_word0(b, true, engine.occupant, false);
    if !MOVE_WITHOUT_FENCE then
      program_simple(b, FENCE);
      engine.fence[b] := true;
    endif;
    wait(N_ERASE, !NO_DRAIN_ON_MOVE);
  end;

  rule "insert retires an expired occupant"
    absent() & engine.entry[0].valid & engine.entry[1].valid & expired(b) & (b = 0 | !expired(0))
  ==>
  begin
    engine.fill := b;
    engine.occupant := engine.entry[b].tag0;
    engine.status := INSERTED;
    remove_copies(engine.occupant, true, N_INCREMENT);
  end;
end;

rule "insert finds the table full"
  absent()
  & forall b: Bank do engine.entry[b].valid & (torn(engine.entry[b]) | engine.entry[b].live) endforall
==>
begin
  engine.status := TABLE_FULL;
  complete_after_fences();
end;

-- A torn entry has one parity bit, so rebuild can find its parity good and keep it
ruleset keep: boolean do
  rule "rebuild recounts the filter"
    engine.phase = E_PLAN & engine.op = OP_REBUILD
    & (!keep | exists b: Bank do torn(engine.entry[b]) endexists)
  ==>
  var c: Command;
  begin
    for b: Bank do
      if torn(engine.entry[b]) & !keep then program_word0(b, false, 0, false); endif;
    endfor;
    for b: Bank do
      undefine c;
      c.kind := WR_FILTER;
      c.source := FROM_UPDATE;
      c.lock := false;
      for k: Key do
        c.mine[k] := true;
        c.filter[k] := (copy_of(engine.entry[0], k) | copy_of(engine.entry[1], k)) ? 1 : 0;
      endfor;
      program(b, c);
    endfor;
    engine.status := REBUILT;
    complete_after_fences();
  end;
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

-- Aging scanner; its bucket reads are left out, as only the queued key matters
ruleset b: Bank do
  rule "scanner finds an expired entry"
    aging = 0 & entry[b].valid & !torn(entry[b]) & !entry[b].live
  ==>
  begin
    aging := entry[b].tag0;
    if SCANNER_INVALIDATES then aging_write[b] := true; endif;
  end;
end;

-- Ports and resets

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
end;

-- SRAM-side reset; it asserts the lookup-side reset, and a lookup-side reset alone has the same
-- effect here because it resets the command FIFOs with it
rule "SRAM-side reset"
  sram_resets_left > 0
==>
begin
  sram_resets_left := sram_resets_left - 1;
  for b: Bank do
    undefine fifo[b];
    fifo[b].count := 0;
    scheduler[b] := FREE_RUN;
    aging_write[b] := false;
  endfor;
  for s: Slot do free_slot(s); endfor;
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

-- Properties

invariant "one operation at a time"
  (host.state = H_RUNNING) -> (engine.phase != E_IDLE & engine.host);

invariant "an entry's words are placed back to back"
  forall b: Bank do
    scheduler[b] != HELD_BY_UPDATE | update_wants(b)
  endforall;

liveness "every operation completes"
  host.state = H_IDLE;

liveness "every lookup decides"
  forall s: Slot do lookup[s].state = L_FREE | lookup[s].state = L_GONE endforall;
