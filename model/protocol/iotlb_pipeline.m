-- SIZES
const
  PORTS: 2;
  PAGES: 2;                   -- all pages map to the one modelled set
  WAYS: 2;
  SB_ENTRIES: 2;
  MISS_ENTRIES: 2;

-- RULES UNDER TEST
-- Each can be set to false to replay the counterexample that made it necessary.
  WRITE_REPLAYS_LOOKUPS: true;    -- a bank write replays lookups in cycles 1 to 3
  FILL_SKIPS_HELD_WAYS: true;     -- the replacement choice never takes a held way
  HELD_WAY_NEVER_FILLED: true;    -- nor does the choice of an invalid way
  SB_WRITES_FIRST: true;          -- scoreboard writes win bank slots over fills
  STALE_WAITERS_JOIN: true;       -- a stale entry hands its waiters to the open entry of its page
  FILL_MATCH_IN_CYCLE3: true;     -- a fill checks the scoreboard again when it picks its way

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  sb_t: 0..SB_ENTRIES-1;
  miss_t: 0..MISS_ENTRIES-1;

  way_entry_t: record
    valid: boolean;
    page: page_t;
    dirty: boolean;           -- dirty in both stages
    old: boolean;             -- walked before the open or last invalidation of its page
  end;

  set_t: array [way_t] of way_entry_t;

  op_kind_t: enum { OP_NONE, OP_LOOKUP, OP_FILL_READ, OP_FILL_WRITE, OP_SB_WRITE, OP_SWEEP };

  -- one pipeline register, the set is the SRAM output from cycle 2 on
  op_t: record
    kind: op_kind_t;
    port: port_t;             -- lookups
    early: boolean;           -- lookup granted before the sweep write landed
    miss: miss_t;             -- fill read
    way: way_t;               -- fill and scoreboard writes
    entry: way_entry_t;       -- word written
    set: set_t;
  end;

  port_state_t: enum { PORT_IDLE, PORT_ISSUE, PORT_PIPE, PORT_MISS, PORT_SB };

  port_entry_t: record
    state: port_state_t;
    page: page_t;
    write: boolean;
  end;

  miss_state_t: enum { MISS_FREE, MISS_WALK, MISS_FILL, MISS_READ, MISS_WRITE };

  miss_entry_t: record
    state: miss_state_t;
    page: page_t;
    stale: boolean;
    dirty: boolean;           -- from the walker
    way: way_t;               -- victim chosen in cycle 3 of the fill read
    waiters: array [port_t] of boolean;
  end;

  sb_state_t: enum { SB_FREE, SB_CAS, SB_RETIRE };

  sb_entry_t: record
    state: sb_state_t;
    page: page_t;
    way: way_t;
    cancel: boolean;
    waiters: array [port_t] of boolean;
  end;

  inv_phase_t: enum { INV_IDLE, INV_SWEEP, INV_SWEPT, INV_CANCEL, INV_DRAIN, INV_DONE };

  invalidation_t: record
    phase: inv_phase_t;
    all: boolean;
    page: page_t;
  end;

var
  dirty: array [page_t] of boolean;           -- both leaf descriptors dirty in memory
  bank: set_t;
  stage: array [1..3] of op_t;                -- lookup cycles 1 to 3
  port: array [port_t] of port_entry_t;
  miss: array [miss_t] of miss_entry_t;
  sb: array [sb_t] of sb_entry_t;
  inv: invalidation_t;

-- HELPERS
function covers(g: page_t): boolean;
begin
  return inv.phase != INV_IDLE & (inv.all | inv.page = g);
end;

function held(w: way_t): boolean;
begin
  return exists e: sb_t do sb[e].state != SB_FREE & sb[e].way = w end;
end;

function sb_pending(g: page_t): boolean;
begin
  return exists e: sb_t do sb[e].state != SB_FREE & sb[e].page = g end;
end;

function sb_retiring(): boolean;
begin
  return exists e: sb_t do sb[e].state = SB_RETIRE end;
end;

function fill_writing(): boolean;
begin
  return exists m: miss_t do miss[m].state = MISS_WRITE end;
end;

function fill_reading(): boolean;
begin
  return exists m: miss_t do miss[m].state = MISS_FILL & !sb_pending(miss[m].page) end;
end;

function present_way(s: set_t; g: page_t; var w: way_t): boolean;
var found: boolean;
begin
  found := false;
  for v: way_t do
    if s[v].valid & s[v].page = g then
      found := true;
      w := v;
    end;
  end;
  return found;
end;

-- victims a fill may take, given the tags it read and the holds in its cycle 3
function victim_allowed(s: set_t; g: page_t; w: way_t): boolean;
var v: way_t;
begin
  if present_way(s, g, v) then
    return w = v;
  end;
  if exists u: way_t do !s[u].valid & (!HELD_WAY_NEVER_FILLED | !held(u)) end then
    return !s[w].valid & (!HELD_WAY_NEVER_FILLED | !held(w));
  end;
  return !FILL_SKIPS_HELD_WAYS | !held(w);
end;

function fill_has_victim(s: set_t; g: page_t): boolean;
begin
  return exists w: way_t do victim_allowed(s, g, w) end;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := OP_NONE;
end;

procedure answer(p: port_t; write: boolean; g: page_t; page_dirty: boolean);
begin
  assert port[p].state != PORT_IDLE "answer for a request that is not outstanding";
  if write then
    assert page_dirty "write answered from a word that is not dirty";
    assert dirty[g] "write answered before both descriptors are dirty in memory";
  end;
  undefine port[p];
  port[p].state := PORT_IDLE;
end;

procedure replay(p: port_t);
begin
  port[p].state := PORT_ISSUE;
end;

procedure free_sb(e: sb_t);
begin
  for p: port_t do
    if sb[e].waiters[p] then
      replay(p);
    end;
  end;
  undefine sb[e];
  sb[e].state := SB_FREE;
end;

-- Two open entries for one page would let two fills read the tags before either
-- write lands and take two ways, so the waiters move to the entry already open.
procedure restart_walk(m: miss_t);
var g: page_t;
begin
  g := miss[m].page;
  if STALE_WAITERS_JOIN & exists n: miss_t do n != m & miss[n].state != MISS_FREE & !miss[n].stale & miss[n].page = g end then
    for n: miss_t do
      if n != m & miss[n].state != MISS_FREE & !miss[n].stale & miss[n].page = g then
        for p: port_t do
          if miss[m].waiters[p] then
            miss[n].waiters[p] := true;
          end;
        end;
      end;
    end;
    undefine miss[m];
    miss[m].state := MISS_FREE;
  else
    miss[m].state := MISS_WALK;
    miss[m].stale := false;
    undefine miss[m].dirty;
    undefine miss[m].way;
  end;
end;

-- lookup outcome in cycle 3
procedure lookup_outcome(o: op_t);
var p: port_t;
var g: page_t;
var w: way_t;
var placed: boolean;
begin
  p := o.port;
  g := port[p].page;
  if present_way(o.set, g, w) then
    assert !(o.set[w].old & !o.early & !covers(g)) "lookup hit a translation older than a completed invalidation";
    if !port[p].write | o.set[w].dirty then
      answer(p, port[p].write, g, o.set[w].dirty);
    elsif sb_pending(g) then
      for e: sb_t do
        if sb[e].state != SB_FREE & sb[e].page = g then
          assert sb[e].way = w "scoreboard entry and hit disagree on the way";
          sb[e].waiters[p] := true;
        end;
      end;
      port[p].state := PORT_SB;
    else
      placed := false;
      for e: sb_t do
        if sb[e].state = SB_FREE & !placed then
          placed := true;
          sb[e].state := SB_CAS;
          sb[e].page := g;
          sb[e].way := w;
          sb[e].cancel := false;
          for q: port_t do
            sb[e].waiters[q] := false;
          end;
          sb[e].waiters[p] := true;
        end;
      end;
      if placed then
        port[p].state := PORT_SB;
      else
        replay(p);
      end;
    end;
  else
    if exists m: miss_t do miss[m].state != MISS_FREE & !miss[m].stale & miss[m].page = g end then
      for m: miss_t do
        if miss[m].state != MISS_FREE & !miss[m].stale & miss[m].page = g then
          miss[m].waiters[p] := true;
        end;
      end;
      port[p].state := PORT_MISS;
    else
      placed := false;
      for m: miss_t do
        if miss[m].state = MISS_FREE & !placed then
          placed := true;
          miss[m].state := MISS_WALK;
          miss[m].page := g;
          miss[m].stale := false;
          for q: port_t do
            miss[m].waiters[q] := false;
          end;
          miss[m].waiters[p] := true;
        end;
      end;
      if placed then
        port[p].state := PORT_MISS;
      else
        replay(p);
      end;
    end;
  end;
end;

-- fill read outcome in cycle 3
procedure fill_decision(o: op_t; victim: way_t);
var m: miss_t;
begin
  m := o.miss;
  assert miss[m].state = MISS_READ "fill read for an entry that is not reading";
  if miss[m].stale then
    restart_walk(m);
  elsif FILL_MATCH_IN_CYCLE3 & sb_pending(miss[m].page) then
    miss[m].state := MISS_FILL;
  elsif fill_has_victim(o.set, miss[m].page) then
    assert victim_allowed(o.set, miss[m].page, victim) "victim choice";
    miss[m].way := victim;
    miss[m].state := MISS_WRITE;
  else
    -- every way held: read the tags again later
    miss[m].state := MISS_FILL;
  end;
end;

-- fill write granted in cycle 0: answers and replays leave with the grant
procedure fill_granted(m: miss_t);
begin
  for p: port_t do
    if miss[m].waiters[p] then
      if !port[p].write | miss[m].dirty then
        answer(p, port[p].write, miss[m].page, miss[m].dirty);
      else
        replay(p);
      end;
    end;
  end;
  undefine miss[m];
  miss[m].state := MISS_FREE;
end;

-- START
startstate
begin
  for g: page_t do
    dirty[g] := false;
  end;
  for w: way_t do
    undefine bank[w];
    bank[w].valid := false;
  end;
  for i: 1..3 do
    clear_op(stage[i]);
  end;
  for p: port_t do
    undefine port[p];
    port[p].state := PORT_IDLE;
  end;
  for m: miss_t do
    undefine miss[m];
    miss[m].state := MISS_FREE;
  end;
  for e: sb_t do
    undefine sb[e];
    sb[e].state := SB_FREE;
  end;
  undefine inv;
  inv.phase := INV_IDLE;
end;

-- ENVIRONMENT
ruleset p: port_t; g: page_t; write: boolean do
  rule "port request"
    port[p].state = PORT_IDLE
  ==>
  begin
    port[p].state := PORT_ISSUE;
    port[p].page := g;
    port[p].write := write;
  end;
end;

ruleset m: miss_t do
  rule "walk and fill return"
    miss[m].state = MISS_WALK & !sb_pending(miss[m].page)
  ==>
  begin
    if miss[m].stale then
      restart_walk(m);
    else
      miss[m].dirty := dirty[miss[m].page];
      miss[m].state := MISS_FILL;
    end;
  end;
end;

ruleset e: sb_t do
  rule "compare-and-swaps complete"
    sb[e].state = SB_CAS
  ==>
  begin
    dirty[sb[e].page] := true;
    if sb[e].cancel then
      free_sb(e);
    else
      sb[e].state := SB_RETIRE;
    end;
  end;
end;

ruleset all: boolean; g: page_t do
  rule "invalidation request"
    inv.phase = INV_IDLE & (!all | g = 0)
  ==>
  begin
    inv.phase := INV_SWEEP;
    inv.all := all;
    inv.page := g;
    for w: way_t do
      if bank[w].valid & (all | bank[w].page = g) then
        bank[w].old := true;
      end;
    end;
    if stage[1].kind = OP_FILL_WRITE & (all | stage[1].entry.page = g) then
      stage[1].entry.old := true;
    end;
    for m: miss_t do
      if miss[m].state != MISS_FREE & (all | miss[m].page = g) then
        if miss[m].state = MISS_FILL | miss[m].state = MISS_WRITE then
          restart_walk(m);
        else
          miss[m].stale := true;
        end;
      end;
    end;
  end;
end;

rule "invalidation cancellations done"
  inv.phase = INV_CANCEL & !exists e: sb_t do sb[e].state != SB_FREE & sb[e].cancel end
==>
begin
  inv.phase := INV_DRAIN;
end;

rule "invalidation drained"
  inv.phase = INV_DRAIN & !exists i: 1..3 do stage[i].kind = OP_LOOKUP & stage[i].early end
==>
begin
  inv.phase := INV_DONE;
end;

rule "invalidation done taken"
  inv.phase = INV_DONE
==>
begin
  undefine inv;
  inv.phase := INV_IDLE;
end;

-- CLOCK
-- pick: the port granted a lookup slot when no bank write or fill read takes it
-- victim: the LFSR choice, used only when a fill read in cycle 3 has a choice
ruleset pick: port_t; victim: way_t do
  rule "clock"
    (port[pick].state = PORT_ISSUE | !exists p: port_t do port[p].state = PORT_ISSUE end & pick = 0)
    & (stage[3].kind = OP_FILL_READ & !miss[stage[3].miss].stale
       & !(FILL_MATCH_IN_CYCLE3 & sb_pending(miss[stage[3].miss].page))
       & fill_has_victim(stage[3].set, miss[stage[3].miss].page)
       ? victim_allowed(stage[3].set, miss[stage[3].miss].page, victim)
       : victim = 0)
  ==>
  var grant: op_kind_t;
  var write: boolean;
  var op: op_t;
  var reader: miss_t;
  var sweep_lands: boolean;
  begin
    -- SLOT ARBITRATION
    if inv.phase = INV_SWEEP then
      grant := OP_SWEEP;
    elsif sb_retiring() & SB_WRITES_FIRST then
      grant := OP_SB_WRITE;
    elsif fill_writing() then
      grant := OP_FILL_WRITE;
    elsif fill_reading() then
      grant := OP_FILL_READ;
      for m: miss_t do
        if miss[m].state = MISS_FILL & !sb_pending(miss[m].page) then
          reader := m;
        end;
      end;
    elsif sb_retiring() then
      grant := OP_SB_WRITE;
    elsif port[pick].state = PORT_ISSUE then
      grant := OP_LOOKUP;
    else
      grant := OP_NONE;
    end;
    write := grant = OP_SB_WRITE | grant = OP_FILL_WRITE | grant = OP_SWEEP;

    -- REPLAY OF LOOKUPS BEHIND A BANK WRITE
    if write & WRITE_REPLAYS_LOOKUPS then
      for i: 1..3 do
        if stage[i].kind = OP_LOOKUP then
          replay(stage[i].port);
          clear_op(stage[i]);
        end;
      end;
    end;

    -- CYCLE 3
    if stage[3].kind = OP_LOOKUP then
      lookup_outcome(stage[3]);
    elsif stage[3].kind = OP_FILL_READ then
      fill_decision(stage[3], victim);
    end;

    -- CYCLE 1 AT THE SRAM
    sweep_lands := stage[1].kind = OP_SWEEP;
    switch stage[1].kind
    case OP_SB_WRITE, OP_FILL_WRITE:
      if stage[1].entry.valid then
        bank[stage[1].way] := stage[1].entry;
      else
        undefine bank[stage[1].way];
        bank[stage[1].way].valid := false;
      end;
    case OP_SWEEP:
      for w: way_t do
        if bank[w].valid & (inv.all | bank[w].page = inv.page) then
          undefine bank[w];
          bank[w].valid := false;
        end;
      end;
    case OP_LOOKUP, OP_FILL_READ:
      stage[1].set := bank;
    end;

    -- CYCLE 0
    clear_op(op);
    op.kind := grant;
    switch grant
    case OP_SWEEP:
      inv.phase := INV_SWEPT;
    case OP_SB_WRITE:
      for e: sb_t do
        if sb[e].state = SB_RETIRE & isundefined(op.way) then
          op.way := sb[e].way;
          op.entry.valid := false;
          free_sb(e);
        end;
      end;
    case OP_FILL_WRITE:
      for m: miss_t do
        if miss[m].state = MISS_WRITE & isundefined(op.way) then
          op.way := miss[m].way;
          op.entry.valid := true;
          op.entry.page := miss[m].page;
          op.entry.dirty := miss[m].dirty;
          op.entry.old := false;
          fill_granted(m);
        end;
      end;
    case OP_FILL_READ:
      op.miss := reader;
      miss[reader].state := MISS_READ;
    case OP_LOOKUP:
      op.port := pick;
      op.early := false;
      port[pick].state := PORT_PIPE;
    end;

    -- SHIFT
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := op;
    for i: 2..3 do
      if stage[i].kind != OP_LOOKUP & stage[i].kind != OP_FILL_READ then
        clear_op(stage[i]);
      end;
    end;

    -- SCOREBOARD CANCELLATIONS ONCE THE SWEEP HAS LANDED
    if sweep_lands then
      inv.phase := INV_CANCEL;
      for e: sb_t do
        if sb[e].state != SB_FREE & (inv.all | sb[e].page = inv.page) then
          if sb[e].state = SB_RETIRE then
            free_sb(e);
          else
            sb[e].cancel := true;
          end;
        end;
      end;
      for i: 2..3 do
        if stage[i].kind = OP_LOOKUP then
          stage[i].early := true;
        end;
      end;
    end;
  end;
end;

-- OWNERSHIP
invariant "scoreboard way kept for its page"
  forall e: sb_t do
    sb[e].state != SB_FREE -> (!bank[sb[e].way].valid | bank[sb[e].way].page = sb[e].page)
  end;

invariant "page in at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & bank[v].valid & bank[w].valid) -> bank[v].page != bank[w].page
  end end;

invariant "pending fill write keeps its victim free of holds"
  forall m: miss_t do
    miss[m].state = MISS_WRITE -> !held(miss[m].way)
  end;

invariant "one scoreboard entry per page"
  forall e: sb_t do forall f: sb_t do
    (e != f & sb[e].state != SB_FREE & sb[f].state != SB_FREE) -> sb[e].page != sb[f].page
  end end;

-- DATA
invariant "no way older than a completed invalidation"
  inv.phase = INV_DONE -> forall w: way_t do !(bank[w].valid & bank[w].old) end;

-- ORDER
invariant "a request waits in exactly one place"
  forall p: port_t do
    (port[p].state = PORT_MISS) = (exists m: miss_t do miss[m].state != MISS_FREE & miss[m].waiters[p] end)
  end
  & forall p: port_t do
    (port[p].state = PORT_SB) = (exists e: sb_t do sb[e].state != SB_FREE & sb[e].waiters[p] end)
  end
  & forall p: port_t do
    (port[p].state = PORT_PIPE) = (exists i: 1..3 do stage[i].kind = OP_LOOKUP & stage[i].port = p end)
  end;

-- PROGRESS
-- One property for all: a state with no request and no invalidation open stays reachable.
liveness "every request is answered and every invalidation completes"
  inv.phase = INV_IDLE & forall p: port_t do port[p].state = PORT_IDLE end;
