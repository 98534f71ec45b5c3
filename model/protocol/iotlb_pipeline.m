-- SIZES
const
  PORTS: 2;
  PAGES: 2;                   -- all pages map to the one modelled set
  WAYS: 2;
  SB_ENTRIES: 2;
  MISS_ENTRIES: 2;
  EVERY_PAGE_KIND: true;      -- INV_ALL as well as INV_PAGE
  WALKER_WAITS: true;         -- the walker may take a walk any number of cycles late
  REPLAY_CYCLES: 3;           -- a replay reported in cycle c is offered in cycle c + 3
  DRAIN_CYCLES: 4;

-- RULES UNDER TEST
-- Each can be set to false to replay the counterexample that made it necessary.
  WRITE_REPLAYS_LOOKUPS: true;    -- a bank write replays the lookups in cycles 1 to 3
  FILL_SKIPS_HELD_WAYS: true;     -- the LFSR choice never takes a held way
  HELD_WAY_NEVER_FILLED: true;    -- nor does the choice of an invalid way
  FILL_CHECKS_SCOREBOARD: true;   -- the way choice waits while a pending entry has the page or its way
  WALK_CHECKS_SCOREBOARD: true;   -- no walk request is loaded while a pending entry has the page
  FILL_HOLDS_SET: true;           -- no scoreboard entry opens in the set during a fill's write step
  CLEARS_BEFORE_FILLS: true;      -- scoreboard way clears win bank slots over fill operations
  STALE_WAITERS_REPLAY: true;     -- a stale entry replays its waiters at once and never walks again

type
  port_t: scalarset(PORTS);
  page_t: scalarset(PAGES);
  way_t: 0..WAYS-1;
  sb_t: 0..SB_ENTRIES-1;
  miss_t: 0..MISS_ENTRIES-1;
  stage_t: 1..4;
  ways_t: array [way_t] of boolean;

  word_t: record
    valid: boolean;
    page: page_t;
    dirty: boolean;           -- dirty in both stages
    old: boolean;             -- walked before an accepted invalidation of its page
  end;

  op_kind_t: enum { OP_NONE, OP_LOOKUP, OP_PROBE, OP_SWEEP_READ,
                    OP_FILL_WRITE, OP_SB_CLEAR, OP_SWEEP_CLEAR };

  outcome_t: enum { OUT_ANSWER, OUT_MISS, OUT_UPDATE, OUT_REPLAY };

  -- one bank slot on its way down the pipeline, reads keep only what they found
  op_t: record
    kind: op_kind_t;
    port: port_t;             -- lookup
    killed: boolean;          -- lookup behind a bank write
    outcome: outcome_t;       -- lookup in cycle 4, decided in cycle 3
    hit: boolean;             -- lookup and fill tag read: the page is in the set
    way: way_t;               -- hit way, or the way a fill writes
    word: word_t;             -- word of the hit way, or the word a fill writes
    ways: ways_t;             -- valid ways (fill tag read), matching ways (sweep read), ways cleared
  end;

  port_state_t: enum { PORT_IDLE, PORT_ISSUE, PORT_REPLAY, PORT_PIPE, PORT_MISS, PORT_SB };

  port_entry_t: record
    state: port_state_t;
    page: page_t;
    write: boolean;
    delay: 1..REPLAY_CYCLES;  -- cycles until a replay is offered
  end;

  miss_state_t: enum { MISS_FREE, MISS_WALK, MISS_LOADED, MISS_SENT, MISS_FILLING, MISS_FILLED };

  miss_entry_t: record
    state: miss_state_t;
    page: page_t;
    stale: boolean;
    old: boolean;             -- walk sent before an accepted invalidation of its page
    dirty: boolean;           -- from the walker
    age: 0..3;                -- cycles since the bank write, answers from 3 on
    waiters: array [port_t] of boolean;
  end;

  engine_state_t: enum { FILL_IDLE, FILL_PROBE, FILL_WAIT, FILL_WRITE };

  engine_t: record
    state: engine_state_t;
    entry: miss_t;
    hit: boolean;             -- tag read result
    way: way_t;
    used: ways_t;
    decided: boolean;         -- write requested in the next cycle
    chosen: way_t;
  end;

  sb_state_t: enum { SB_FREE, SB_ACTIVE, SB_CLEAR };

  sb_entry_t: record
    state: sb_state_t;
    page: page_t;
    way: way_t;
    sent: boolean;            -- a compare-and-swap is out
    cancel: boolean;
    waiters: array [port_t] of boolean;
  end;

  clear_pick_t: record
    valid: boolean;
    entry: sb_t;
  end;

  inv_phase_t: enum { INV_IDLE, INV_STALE, INV_SWEEP, INV_CANCEL };

  invalidation_t: record
    phase: inv_phase_t;
    all: boolean;
    page: page_t;
    reading: boolean;         -- sweep read not granted yet
    drain: 0..DRAIN_CYCLES;
  end;

var
  dirty: array [page_t] of boolean;           -- both leaf descriptors dirty in memory
  bank: array [way_t] of word_t;
  stage: array [stage_t] of op_t;
  port: array [port_t] of port_entry_t;
  miss: array [miss_t] of miss_entry_t;
  engine: engine_t;
  sb: array [sb_t] of sb_entry_t;
  clear_pick: clear_pick_t;
  inv: invalidation_t;

-- HELPERS
function inv_matches(g: page_t): boolean;
begin
  return inv.phase != INV_IDLE & (inv.all | inv.page = g);
end;

function cancel_window(): boolean;
begin
  return inv.phase = INV_STALE | inv.phase = INV_SWEEP;
end;

function pending(e: sb_t): boolean;
begin
  return sb[e].state != SB_FREE;
end;

function cancelled(e: sb_t): boolean;
begin
  return pending(e) & (sb[e].cancel | cancel_window() & inv_matches(sb[e].page));
end;

function held(w: way_t): boolean;
begin
  return exists e: sb_t do pending(e) & sb[e].way = w end;
end;

function sb_has_page(g: page_t): boolean;
begin
  return exists e: sb_t do pending(e) & sb[e].page = g end;
end;

function miss_open(m: miss_t): boolean;
begin
  return (miss[m].state = MISS_WALK | miss[m].state = MISS_LOADED | miss[m].state = MISS_SENT
          | miss[m].state = MISS_FILLING)
         & !miss[m].stale;
end;

function offered(p: port_t): boolean;
begin
  return port[p].state = PORT_ISSUE | (port[p].state = PORT_REPLAY & port[p].delay = 1);
end;

-- BANK SLOT
function sweep_clear_due(): boolean;
begin
  return stage[3].kind = OP_SWEEP_READ & exists w: way_t do stage[3].ways[w] end;
end;

-- the one operation the fill unit presents, in its own order
function fill_request(): op_kind_t;
begin
  if sweep_clear_due() then
    return OP_SWEEP_CLEAR;
  end;
  if engine.state = FILL_WRITE & engine.decided then
    return OP_FILL_WRITE;
  end;
  if engine.state = FILL_PROBE then
    return OP_PROBE;
  end;
  if inv.phase = INV_SWEEP & inv.reading then
    return OP_SWEEP_READ;
  end;
  return OP_NONE;
end;

function bank_grant(): op_kind_t;
var request: op_kind_t;
begin
  request := fill_request();
  if request = OP_SWEEP_CLEAR then
    return request;
  end;
  if clear_pick.valid & (CLEARS_BEFORE_FILLS | request = OP_NONE) then
    return OP_SB_CLEAR;
  end;
  if request != OP_NONE then
    return request;
  end;
  if exists p: port_t do offered(p) end then
    return OP_LOOKUP;
  end;
  return OP_NONE;
end;

-- WAY CHOICE
-- Taken from the tag read result and the holds of the cycle in which it is made.
function choice_free(): boolean;
begin
  return !engine.hit
         & !exists u: way_t do !engine.used[u] & (!HELD_WAY_NEVER_FILLED | !held(u)) end;
end;

function victim_allowed(w: way_t): boolean;
begin
  if engine.hit then
    return w = engine.way & !(FILL_CHECKS_SCOREBOARD & held(w));
  end;
  for u: way_t do
    if !engine.used[u] & (!HELD_WAY_NEVER_FILLED | !held(u)) then
      return w = u;
    end;
  end;
  return !FILL_SKIPS_HELD_WAYS | !held(w);
end;

function fill_may_write(): boolean;
begin
  return exists w: way_t do victim_allowed(w) end
         & !(FILL_CHECKS_SCOREBOARD & sb_has_page(miss[engine.entry].page))
         & !miss[engine.entry].stale;
end;

function choice_needed(): boolean;
begin
  return engine.state = FILL_WRITE & bank_grant() != OP_FILL_WRITE & fill_may_write() & choice_free();
end;

-- FILL ANSWERS
function answerable(p: port_t): boolean;
begin
  return exists m: miss_t do
    miss[m].state = MISS_FILLED & !miss[m].stale & miss[m].age = 3 & miss[m].waiters[p]
  end;
end;

function answerable_count(): 0..PORTS;
var count: 0..PORTS;
begin
  count := 0;
  for p: port_t do
    if answerable(p) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- PLACES OF A REQUEST
function waits_once(p: port_t): boolean;
var pipe: 0..4;
var missing: 0..MISS_ENTRIES;
var updating: 0..SB_ENTRIES;
begin
  pipe := 0;
  missing := 0;
  updating := 0;
  for i: stage_t do
    if stage[i].kind = OP_LOOKUP & stage[i].port = p then
      pipe := pipe + 1;
    end;
  end;
  for m: miss_t do
    if miss[m].state != MISS_FREE & miss[m].waiters[p] then
      missing := missing + 1;
    end;
  end;
  for e: sb_t do
    if pending(e) & sb[e].waiters[p] then
      updating := updating + 1;
    end;
  end;
  switch port[p].state
  case PORT_PIPE:
    return pipe = 1 & missing = 0 & updating = 0;
  case PORT_MISS:
    return pipe = 0 & missing = 1 & updating = 0;
  case PORT_SB:
    return pipe = 0 & missing = 0 & updating = 1;
  else
    return pipe = 0 & missing = 0 & updating = 0;
  end;
end;

-- STATE CHANGES
procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := OP_NONE;
end;

procedure clear_word(var x: word_t);
begin
  undefine x;
  x.valid := false;
end;

procedure answer(p: port_t; page_dirty: boolean; page_old: boolean);
begin
  assert port[p].state != PORT_IDLE "answer for a request that is not outstanding";
  if port[p].write then
    assert page_dirty "write answered from a word that is not dirty";
    assert dirty[port[p].page] "write answered before both descriptors are dirty in memory";
  end;
  assert !page_old | inv.phase = INV_STALE | inv.phase = INV_SWEEP | inv.phase = INV_CANCEL
    "answer with a translation older than an invalidation that reached the ports";
  undefine port[p];
  port[p].state := PORT_IDLE;
end;

-- A decided lookup keeps only what its outcome needs.
procedure decide_lookup(var o: op_t);
var p: port_t;
var outcome: outcome_t;
var way: way_t;
var word: word_t;
begin
  p := o.port;
  if o.killed then
    outcome := OUT_REPLAY;
  elsif !o.hit then
    outcome := OUT_MISS;
  elsif port[p].write & !o.word.dirty then
    outcome := OUT_UPDATE;
    way := o.way;
  else
    outcome := OUT_ANSWER;
    word := o.word;
  end;
  clear_op(o);
  o.kind := OP_LOOKUP;
  o.port := p;
  o.outcome := outcome;
  if outcome = OUT_UPDATE then
    o.way := way;
  elsif outcome = OUT_ANSWER then
    o.word.dirty := word.dirty;
    o.word.old := word.old;
  end;
end;

procedure replay(p: port_t);
begin
  port[p].state := PORT_REPLAY;
  port[p].delay := REPLAY_CYCLES;
end;

procedure free_miss(m: miss_t);
begin
  undefine miss[m];
  miss[m].state := MISS_FREE;
end;

procedure free_sb(e: sb_t);
begin
  undefine sb[e];
  sb[e].state := SB_FREE;
end;

procedure replay_waiters(var waiters: array [port_t] of boolean);
begin
  for p: port_t do
    if waiters[p] then
      replay(p);
      waiters[p] := false;
    end;
  end;
end;

-- The entry walks again under the old rule, or its waiters were replayed when it went stale.
procedure discard_fill(m: miss_t);
begin
  if STALE_WAITERS_REPLAY then
    miss[m].state := MISS_FILLED;
    undefine miss[m].dirty;
    undefine miss[m].age;
  elsif exists p: port_t do miss[m].waiters[p] end then
    miss[m].state := MISS_WALK;
    miss[m].stale := false;
    miss[m].old := false;
    undefine miss[m].dirty;
  else
    free_miss(m);
  end;
end;

-- START
startstate
begin
  for g: page_t do
    dirty[g] := false;
  end;
  for w: way_t do
    clear_word(bank[w]);
  end;
  for i: stage_t do
    clear_op(stage[i]);
  end;
  for p: port_t do
    undefine port[p];
    port[p].state := PORT_IDLE;
  end;
  for m: miss_t do
    free_miss(m);
  end;
  undefine engine;
  engine.state := FILL_IDLE;
  for e: sb_t do
    free_sb(e);
  end;
  undefine clear_pick;
  clear_pick.valid := false;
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

-- The scoreboard is checked when the walk request is loaded, and a walker that waits may
-- take the request after an entry on its page has opened.
ruleset m: miss_t do
  rule "walk loaded"
    miss[m].state = MISS_WALK & !(WALK_CHECKS_SCOREBOARD & sb_has_page(miss[m].page))
    & !exists n: miss_t do miss[n].state = MISS_LOADED end
  ==>
  begin
    if WALKER_WAITS then
      miss[m].state := MISS_LOADED;
    else
      miss[m].state := MISS_SENT;
      miss[m].dirty := dirty[miss[m].page];
    end;
  end;

  rule "walk sent"
    miss[m].state = MISS_LOADED
  ==>
  begin
    miss[m].state := MISS_SENT;
    miss[m].dirty := dirty[miss[m].page];
  end;
end;

-- late: the walker read the descriptors after a compare-and-swap that came after the walk
ruleset m: miss_t; late: boolean do
  rule "fill taken"
    miss[m].state = MISS_SENT & engine.state = FILL_IDLE & (!late | !miss[m].dirty)
  ==>
  begin
    if miss[m].stale then
      discard_fill(m);
    else
      if late then
        miss[m].dirty := dirty[miss[m].page];
      end;
      miss[m].state := MISS_FILLING;
      engine.state := FILL_PROBE;
      engine.entry := m;
    end;
  end;
end;

ruleset e: sb_t do
  rule "compare-and-swap sent"
    sb[e].state = SB_ACTIVE & !sb[e].sent & !cancelled(e)
  ==>
  begin
    sb[e].sent := true;
  end;
end;

-- The swaps of both stages are one request here. A cancelled entry may or may not have
-- set the dirty bits with the swap it had out.
ruleset e: sb_t; swapped: boolean do
  rule "compare-and-swap response"
    sb[e].state = SB_ACTIVE & sb[e].sent & (swapped | cancelled(e))
  ==>
  begin
    if swapped then
      dirty[sb[e].page] := true;
    end;
    if cancelled(e) then
      replay_waiters(sb[e].waiters);
      free_sb(e);
    else
      sb[e].state := SB_CLEAR;
      sb[e].sent := false;
    end;
  end;
end;

procedure accept_invalidation();
begin
  inv.phase := INV_STALE;
  for w: way_t do
    if bank[w].valid & inv_matches(bank[w].page) then
      bank[w].old := true;
    end;
  end;
  for i: stage_t do
    if stage[i].kind = OP_LOOKUP & (i = 2 | i = 3) & !stage[i].killed then
      if stage[i].hit & inv_matches(stage[i].word.page) then
        stage[i].word.old := true;
      end;
    end;
  end;
  if stage[4].kind = OP_LOOKUP & stage[4].outcome = OUT_ANSWER
     & inv_matches(port[stage[4].port].page) then
    stage[4].word.old := true;
  end;
  if stage[1].kind = OP_FILL_WRITE & inv_matches(stage[1].word.page) then
    stage[1].word.old := true;
  end;
  for m: miss_t do
    if (miss[m].state = MISS_SENT | miss[m].state = MISS_FILLING | miss[m].state = MISS_FILLED)
       & inv_matches(miss[m].page) then
      miss[m].old := true;
    end;
  end;
end;

ruleset g: page_t do
  rule "invalidation of a page"
    inv.phase = INV_IDLE
  ==>
  begin
    inv.all := false;
    inv.page := g;
    accept_invalidation();
  end;
end;

rule "invalidation of every page"
  EVERY_PAGE_KIND & inv.phase = INV_IDLE
==>
begin
  inv.all := true;
  accept_invalidation();
end;

-- CLOCK
-- lookup, pick: a lookup is granted to port pick
-- victim: the LFSR way, used only when the way choice is free
-- ordered, first: a fill answers two waiters and port first goes first
procedure cycle(lookup: boolean; pick: port_t; victim: way_t; ordered: boolean; first: port_t);
  var grant: op_kind_t;
  var op: op_t;
  var look: op_t;
  var sb_was: array [sb_t] of sb_entry_t;
  var miss_was: array [miss_t] of miss_entry_t;
  var engine_was: engine_t;
  var inv_was: invalidation_t;
  var clear_was: clear_pick_t;
  var was_cancelled: array [sb_t] of boolean;
  var retiring: array [sb_t] of boolean;
  var fill_hold: boolean;
  var in_flight: boolean;
  var cancel_pending: boolean;
  var decide: boolean;
  var chosen: way_t;
  var answering: boolean;
  var answer_port: port_t;
  var placed: boolean;
  var joined: boolean;
  var p: port_t;
  var g: page_t;
  var m: miss_t;
  var e: sb_t;
  begin
    -- REGISTERS AT THE START OF THE CYCLE
    grant := bank_grant();
    assert (grant = OP_LOOKUP) = lookup "lookup grant";
    decide := engine.state = FILL_WRITE & grant != OP_FILL_WRITE & fill_may_write();
    if decide then
      if choice_free() then
        chosen := victim;
      else
        for w: way_t do
          if victim_allowed(w) then
            chosen := w;
          end;
        end;
      end;
    end;
    answering := answerable_count() > 0;
    if ordered then
      answer_port := first;
    else
      for q: port_t do
        if answerable(q) then
          answer_port := q;
        end;
      end;
    end;
    for f: sb_t do
      was_cancelled[f] := cancelled(f);
      retiring[f] := (sb[f].state = SB_ACTIVE & was_cancelled[f] & !sb[f].sent)
                     | (sb[f].state = SB_CLEAR
                        & (was_cancelled[f] | grant = OP_SB_CLEAR & clear_pick.entry = f));
    end;
    fill_hold := engine.state = FILL_WRITE;
    in_flight := exists i: stage_t do i <= 3 & stage[i].kind = OP_SWEEP_READ end;
    cancel_pending := exists f: sb_t do pending(f) & sb[f].cancel end;
    sb_was := sb;
    miss_was := miss;
    engine_was := engine;
    inv_was := inv;
    clear_was := clear_pick;
    look := stage[4];

    -- REPLAY PATH
    for q: port_t do
      if port[q].state = PORT_REPLAY then
        if port[q].delay = 1 then
          port[q].state := PORT_ISSUE;
          undefine port[q].delay;
        else
          port[q].delay := port[q].delay - 1;
        end;
      end;
    end;

    -- GRANT (CYCLE 0)
    clear_op(op);
    op.kind := grant;
    switch grant
    case OP_LOOKUP:
      op.port := pick;
      op.killed := false;
      port[pick].state := PORT_PIPE;
    case OP_SB_CLEAR:
      for w: way_t do
        op.ways[w] := w = sb_was[clear_pick.entry].way;
      end;
    case OP_SWEEP_CLEAR:
      op.ways := stage[3].ways;
    case OP_FILL_WRITE:
      assert !held(engine.chosen) "fill write granted on a held way";
      m := engine.entry;
      op.way := engine.chosen;
      op.word.valid := true;
      op.word.page := miss[m].page;
      op.word.dirty := miss[m].dirty;
      op.word.old := miss[m].old;
    end;

    -- REPLAY OF LOOKUPS BEHIND A BANK WRITE
    if WRITE_REPLAYS_LOOKUPS
       & (grant = OP_FILL_WRITE | grant = OP_SB_CLEAR | grant = OP_SWEEP_CLEAR) then
      for i: stage_t do
        if i <= 3 & stage[i].kind = OP_LOOKUP then
          p := stage[i].port;
          clear_op(stage[i]);
          stage[i].kind := OP_LOOKUP;
          stage[i].port := p;
          stage[i].killed := true;
        end;
      end;
    end;

    -- LOOKUP DECISION (CYCLE 3)
    if stage[3].kind = OP_LOOKUP then
      decide_lookup(stage[3]);
    end;

    -- LOOKUP OUTCOME (CYCLE 4)
    -- The miss table and the scoreboard match the registered outcome in this cycle.
    if look.kind = OP_LOOKUP then
      p := look.port;
      g := port[p].page;
      switch look.outcome
      case OUT_REPLAY:
        replay(p);
      case OUT_ANSWER:
        answer(p, look.word.dirty, look.word.old);
      case OUT_UPDATE:
        joined := false;
        for f: sb_t do
          if sb_was[f].state != SB_FREE & sb_was[f].way = look.way then
            assert sb_was[f].page = g "scoreboard entry and hit disagree on the page";
            joined := true;
            if was_cancelled[f] | retiring[f] then
              replay(p);
            else
              sb[f].waiters[p] := true;
              port[p].state := PORT_SB;
            end;
          end;
        end;
        if !joined then
          placed := false;
          if !(FILL_HOLDS_SET & fill_hold) then
            for f: sb_t do
              if sb_was[f].state = SB_FREE & !placed then
                placed := true;
                sb[f].state := SB_ACTIVE;
                sb[f].page := g;
                sb[f].way := look.way;
                sb[f].sent := false;
                sb[f].cancel := false;
                for q: port_t do
                  sb[f].waiters[q] := q = p;
                end;
                port[p].state := PORT_SB;
              end;
            end;
          end;
          if !placed then
            replay(p);
          end;
        end;
      case OUT_MISS:
        joined := false;
        for n: miss_t do
          if !joined & (miss_was[n].state = MISS_WALK | miss_was[n].state = MISS_LOADED
                        | miss_was[n].state = MISS_SENT | miss_was[n].state = MISS_FILLING)
             & !miss_was[n].stale & miss_was[n].page = g then
            joined := true;
            miss[n].waiters[p] := true;
            port[p].state := PORT_MISS;
          end;
        end;
        if !joined then
          placed := false;
          for n: miss_t do
            if miss_was[n].state = MISS_FREE & !placed then
              placed := true;
              if WALKER_WAITS | WALK_CHECKS_SCOREBOARD & sb_has_page(g) then
                miss[n].state := MISS_WALK;
              else
                miss[n].state := MISS_SENT;
                miss[n].dirty := dirty[g];
              end;
              miss[n].page := g;
              miss[n].stale := false;
              miss[n].old := false;
              for q: port_t do
                miss[n].waiters[q] := q = p;
              end;
              port[p].state := PORT_MISS;
            end;
          end;
          if !placed then
            replay(p);
          end;
        end;
      end;
    end;

    -- MISS TABLE
    for n: miss_t do
      if miss_was[n].state = MISS_FILLED then
        if !exists q: port_t do miss_was[n].waiters[q] end then
          free_miss(n);
        elsif miss_was[n].stale then
          replay_waiters(miss[n].waiters);
        elsif miss_was[n].age = 0 then
          -- writes to a page not dirty in both stages go to the scoreboard
          if !miss_was[n].dirty then
            for q: port_t do
              if miss_was[n].waiters[q] & port[q].write then
                replay(q);
                miss[n].waiters[q] := false;
              end;
            end;
          end;
          miss[n].age := 1;
        elsif miss_was[n].age = 1 then
          miss[n].age := 2;
        else
          miss[n].age := 3;
        end;
      elsif miss_was[n].state != MISS_FREE & miss_was[n].stale & STALE_WAITERS_REPLAY then
        replay_waiters(miss[n].waiters);
      end;
      if inv_was.phase = INV_STALE
         & (miss_was[n].state = MISS_SENT | miss_was[n].state = MISS_FILLING
            | miss_was[n].state = MISS_FILLED)
         & inv_matches(miss_was[n].page) then
        miss[n].stale := true;
      end;
    end;

    -- FILL ANSWER, ONE PER CYCLE
    if answering then
      for n: miss_t do
        if miss_was[n].state = MISS_FILLED & !miss_was[n].stale & miss_was[n].age = 3
           & miss_was[n].waiters[answer_port] then
          answer(answer_port, miss_was[n].dirty, miss_was[n].old);
          miss[n].waiters[answer_port] := false;
        end;
      end;
    end;

    -- FILL ENGINE
    switch engine_was.state
    case FILL_PROBE:
      if grant = OP_PROBE then
        engine.state := FILL_WAIT;
      end;
    case FILL_WAIT:
      if stage[3].kind = OP_PROBE then
        m := engine_was.entry;
        if miss_was[m].stale then
          discard_fill(m);
          undefine engine;
          engine.state := FILL_IDLE;
        else
          engine.state := FILL_WRITE;
          engine.hit := stage[3].hit;
          if stage[3].hit then
            engine.way := stage[3].way;
          end;
          engine.used := stage[3].ways;
          engine.decided := false;
        end;
      end;
    case FILL_WRITE:
      m := engine_was.entry;
      if grant = OP_FILL_WRITE then
        miss[m].state := MISS_FILLED;
        miss[m].age := 0;
        undefine engine;
        engine.state := FILL_IDLE;
      elsif miss_was[m].stale then
        discard_fill(m);
        undefine engine;
        engine.state := FILL_IDLE;
      else
        engine.decided := decide;
        if decide then
          engine.chosen := chosen;
        else
          undefine engine.chosen;
        end;
      end;
    end;

    -- SCOREBOARD
    for f: sb_t do
      if sb_was[f].state != SB_FREE then
        if retiring[f] then
          replay_waiters(sb[f].waiters);
          free_sb(f);
        else
          sb[f].cancel := was_cancelled[f];
        end;
      end;
    end;
    -- the clear of each bank is picked a cycle ahead
    undefine clear_pick;
    clear_pick.valid := false;
    for f: sb_t do
      if !clear_pick.valid & sb_was[f].state = SB_CLEAR & !was_cancelled[f]
         & !(grant = OP_SB_CLEAR & clear_was.entry = f) then
        clear_pick.valid := true;
        clear_pick.entry := f;
      end;
    end;

    -- INVALIDATION
    switch inv_was.phase
    case INV_STALE:
      inv.phase := INV_SWEEP;
      inv.reading := true;
    case INV_SWEEP:
      if grant = OP_SWEEP_READ then
        inv.reading := false;
      end;
      if !inv_was.reading & !in_flight then
        inv.phase := INV_CANCEL;
        undefine inv.reading;
        inv.drain := DRAIN_CYCLES;
      end;
    case INV_CANCEL:
      -- The ports' acknowledgements and inv_done take no cycles here, because the message
      -- model checks them and no answer with an old translation may leave after this step.
      if inv_was.drain = 0 & !cancel_pending then
        undefine inv;
        inv.phase := INV_IDLE;
      elsif inv_was.drain > 0 then
        inv.drain := inv_was.drain - 1;
      end;
    end;

    -- SRAM AT THE END OF CYCLE 1
    switch stage[1].kind
    case OP_FILL_WRITE:
      assert !held(stage[1].way) "fill write lands on a held way";
      bank[stage[1].way] := stage[1].word;
    case OP_SB_CLEAR, OP_SWEEP_CLEAR:
      for w: way_t do
        if stage[1].ways[w] then
          clear_word(bank[w]);
        end;
      end;
    case OP_LOOKUP:
      if !stage[1].killed then
        stage[1].hit := false;
        for w: way_t do
          if bank[w].valid & bank[w].page = port[stage[1].port].page then
            stage[1].hit := true;
            stage[1].way := w;
            stage[1].word := bank[w];
          end;
        end;
      end;
    case OP_PROBE:
      stage[1].hit := false;
      for w: way_t do
        stage[1].ways[w] := bank[w].valid;
        if bank[w].valid & bank[w].page = miss[engine_was.entry].page then
          stage[1].hit := true;
          stage[1].way := w;
        end;
      end;
    case OP_SWEEP_READ:
      for w: way_t do
        stage[1].ways[w] := bank[w].valid & inv_matches(bank[w].page);
      end;
    end;

    -- SHIFT
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := op;
    if stage[4].kind != OP_LOOKUP then
      clear_op(stage[4]);
    end;
    for i: stage_t do
      if i = 2 | i = 3 then
        if stage[i].kind = OP_FILL_WRITE | stage[i].kind = OP_SB_CLEAR | stage[i].kind = OP_SWEEP_CLEAR then
          clear_op(stage[i]);
        end;
      end;
    end;
  end;

function victim_ok(victim: way_t): boolean;
begin
  if engine.state != FILL_WRITE then
    return victim = 0;
  end;
  return choice_needed() ? victim_allowed(victim) : victim = 0;
end;

-- The port arguments that a cycle does not use are taken from the first port, so that
-- each cycle fires once. Cheap terms come first in each guard.
ruleset victim: way_t do
  rule "clock"
    victim_ok(victim) & bank_grant() != OP_LOOKUP & answerable_count() < 2
  ==>
  var done: boolean;
  begin
    done := false;
    for q: port_t do
      if !done then
        cycle(false, q, victim, false, q);
        done := true;
      end;
    end;
  end;
end;

ruleset pick: port_t; victim: way_t do
  rule "clock with a lookup"
    offered(pick) & victim_ok(victim) & bank_grant() = OP_LOOKUP & answerable_count() < 2
  ==>
  begin
    cycle(true, pick, victim, false, pick);
  end;
end;

ruleset first: port_t; victim: way_t do
  rule "clock with two fill answers"
    answerable(first) & victim_ok(victim) & answerable_count() >= 2 & bank_grant() != OP_LOOKUP
  ==>
  begin
    cycle(false, first, victim, true, first);
  end;
end;

ruleset pick: port_t; first: port_t; victim: way_t do
  rule "clock with a lookup and two fill answers"
    answerable(first) & offered(pick) & victim_ok(victim) & answerable_count() >= 2
    & bank_grant() = OP_LOOKUP
  ==>
  begin
    cycle(true, pick, victim, true, first);
  end;
end;

-- OWNERSHIP
invariant "scoreboard way kept for its page"
  forall e: sb_t do
    pending(e) -> (!bank[sb[e].way].valid | bank[sb[e].way].page = sb[e].page)
  end;

invariant "page in at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & bank[v].valid & bank[w].valid) -> bank[v].page != bank[w].page
  end end;

invariant "chosen fill way free of holds"
  (engine.state = FILL_WRITE & engine.decided) -> !held(engine.chosen);

invariant "one open miss entry per page"
  forall m: miss_t do forall n: miss_t do
    (m != n & miss_open(m) & miss_open(n)) -> miss[m].page != miss[n].page
  end end;

invariant "one scoreboard entry per page"
  forall e: sb_t do forall f: sb_t do
    (e != f & pending(e) & pending(f)) -> sb[e].page != sb[f].page
  end end;

-- DATA
invariant "no way older than an invalidation past its sweep"
  (inv.phase != INV_STALE & inv.phase != INV_SWEEP)
  -> forall w: way_t do !(bank[w].valid & bank[w].old) end;

-- ORDER
invariant "a request waits in exactly one place"
  forall p: port_t do waits_once(p) end;

-- PROGRESS
-- One property for all: a state with no request and no invalidation open stays reachable.
liveness "every request is answered and every invalidation completes"
  inv.phase = INV_IDLE & forall p: port_t do port[p].state = PORT_IDLE end;
