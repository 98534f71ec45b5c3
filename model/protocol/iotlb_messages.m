-- SIZES
const
  PORTS: 2;
  PAGES: 1;                   -- 2 pages map to one set but run past five minutes
  IPAS: 2;                    -- intermediate pages, each with its own stage-2 leaf
  WAYS: 1;
  SB_ENTRIES: 1;
  MISS_ENTRIES: 1;
  RETRY_LIMIT: 1;
  TABLE_CHANGES: 2;           -- software changes to the tables in one run
  CORE_RESET: true;           -- one core reset may come at any step

-- RULES FOUND BY THE CHECKER
-- Each can be set to false to replay the counterexample that made it necessary.
  HELD_WAY_NEVER_FILLED: true;     -- an invalid way held by a scoreboard entry is not a fill victim
  ACK_AFTER_ANSWERS: true;         -- a port delivers queued answers before it acknowledges an invalidation

type
  port_t: scalarset(PORTS);
  page_t: 0..PAGES-1;
  ipa_t: 0..IPAS-1;
  way_t: 0..WAYS-1;
  sb_t: 0..SB_ENTRIES-1;
  miss_t: 0..MISS_ENTRIES-1;
  retry_t: 0..RETRY_LIMIT;

  fault_t: enum { F_NONE, F_STAGE1, F_PERMISSION, F_DIRTY, F_RESET };

  -- leaf descriptor, stage 2 leaves never lose valid here
  descriptor_t: record
    valid: boolean;
    write: boolean;
    accessed: boolean;
    dirty: boolean;
    output: ipa_t;            -- stage 1 only
  end;

  way_entry_t: record
    valid: boolean;
    page: page_t;
    ipa: ipa_t;               -- host page and stage-2 leaf address
    write: boolean;
    s1_dirty: boolean;
    s2_dirty: boolean;
  end;

  fill_t: record
    fault: fault_t;
    ipa: ipa_t;
    write: boolean;
    s1_dirty: boolean;
    s2_dirty: boolean;
  end;

  walk_state_t: enum { WALK_WAIT, WALK_SENT, WALK_FILLED };

  miss_entry_t: record
    busy: boolean;
    page: page_t;
    stale: boolean;
    waiters: array [port_t] of boolean;
    walk: walk_state_t;
    fill: fill_t;
  end;

  stage_t: enum { STAGE2, STAGE1 };
  step_t: enum { CAS_READ, CAS_SWAP };

  sb_entry_t: record
    busy: boolean;
    page: page_t;
    way: way_t;
    ipa: ipa_t;
    s1_dirty: boolean;
    waiters: array [port_t] of boolean;
    stage: stage_t;
    step: step_t;
    compare: descriptor_t;
    retries: retry_t;
    cancel: boolean;
  end;

  port_entry_t: record
    busy: boolean;            -- one miss slot outstanding
    page: page_t;
    write: boolean;
    noinstall: boolean;
  end;

  utlb_entry_t: record
    valid: boolean;
    page: page_t;
    ipa: ipa_t;
    write: boolean;
    dirty: boolean;
  end;

  answer_t: record
    valid: boolean;
    fault: fault_t;
    ipa: ipa_t;
    write: boolean;
    dirty: boolean;
    noinstall: boolean;
  end;

  port_inv_t: enum { PINV_IDLE, PINV_REQUEST, PINV_ACK };
  inv_phase_t: enum { INV_IDLE, INV_SWEEP, INV_CANCEL, INV_PORTS, INV_DONE };

  invalidation_t: record
    phase: inv_phase_t;
    all: boolean;
    page: page_t;
  end;

  -- translations that memory has held since the last invalidation that covered the page
  history_t: record
    read: array [ipa_t] of boolean;
    write: array [ipa_t] of boolean;  -- mapped with write and both dirty bits set
    unmapped: boolean;
    nowrite: boolean;
  end;

var
  -- MEMORY
  s1_leaf: array [page_t] of descriptor_t;
  s2_leaf: array [ipa_t] of descriptor_t;

  -- SHARED CACHE
  bank: array [way_t] of way_entry_t;
  miss: array [miss_t] of miss_entry_t;
  sb: array [sb_t] of sb_entry_t;
  inv: invalidation_t;

  -- PORTS
  port: array [port_t] of port_entry_t;
  utlb: array [port_t] of utlb_entry_t;      -- one micro-TLB entry per port
  queued: array [port_t] of boolean;          -- request or replay waiting for a lookup
  answer: array [port_t] of answer_t;         -- response queue
  port_inv: array [port_t] of port_inv_t;

  -- CHECKER STATE
  seen: array [page_t] of history_t;
  fresh: array [page_t] of history_t;         -- since the open invalidation was accepted
  reset_left: boolean;
  changes_left: 0..TABLE_CHANGES;

-- HELPERS
-- both bits 6 and 7, so a dirty descriptor that lost its accessed bit is still swapped
function already_dirty(d: descriptor_t): boolean;
begin
  return d.accessed & d.dirty;
end;

function held(w: way_t): boolean;
begin
  return exists e: sb_t do sb[e].busy & sb[e].way = w end;
end;

function sb_pending(page: page_t): boolean;
begin
  return exists e: sb_t do sb[e].busy & sb[e].page = page end;
end;

function maps_write(page: page_t): boolean;
begin
  return s1_leaf[page].valid & s1_leaf[page].write & s2_leaf[s1_leaf[page].output].write;
end;

function maps_dirty(page: page_t): boolean;
begin
  return s1_leaf[page].dirty & s2_leaf[s1_leaf[page].output].dirty;
end;

procedure note_current(var h: history_t; page: page_t);
begin
  if s1_leaf[page].valid then
    h.read[s1_leaf[page].output] := true;
    if maps_write(page) & maps_dirty(page) then
      h.write[s1_leaf[page].output] := true;
    end;
  else
    h.unmapped := true;
  end;
  if !maps_write(page) then
    h.nowrite := true;
  end;
end;

procedure start_history(var h: history_t; page: page_t);
begin
  for i: ipa_t do
    h.read[i] := false;
    h.write[i] := false;
  end;
  h.unmapped := false;
  h.nowrite := false;
  note_current(h, page);
end;

procedure memory_changed();
begin
  for p: page_t do
    note_current(seen[p], p);
    if !isundefined(fresh[p].unmapped) then
      note_current(fresh[p], p);
    end;
  end;
end;

-- An answer must be a translation that memory held after the last completed
-- invalidation of its page, and a write needs write permission and both dirty bits.
procedure check_answer(page: page_t; write: boolean; a: answer_t);
begin
  switch a.fault
  case F_NONE:
    assert seen[page].read[a.ipa] "answer uses a translation older than the last invalidation";
    if write then
      assert seen[page].write[a.ipa] "write answered without both dirty bits for its translation";
    end;
  case F_STAGE1:
    assert seen[page].unmapped "stage-1 fault on a page that stayed mapped";
  case F_PERMISSION:
    assert write "permission fault on a read";
    assert seen[page].nowrite "permission fault on a page that kept write permission";
  case F_DIRTY:
    assert write "dirty fault on a read";
  case F_RESET:
  end;
end;

procedure send_answer(p: port_t; fault: fault_t; w: way_entry_t);
begin
  assert !answer[p].valid "second answer queued for one slot";
  assert port[p].busy "answer for a slot that is not outstanding";
  answer[p].valid := true;
  answer[p].fault := fault;
  answer[p].noinstall := inv.phase != INV_IDLE;
  if fault = F_NONE then
    answer[p].ipa := w.ipa;
    answer[p].write := w.write;
    answer[p].dirty := w.s1_dirty & w.s2_dirty;
  else
    undefine answer[p].ipa;
    answer[p].write := false;
    answer[p].dirty := false;
  end;
end;

procedure send_fault(p: port_t; fault: fault_t);
var unused: way_entry_t;
begin
  undefine unused;
  send_answer(p, fault, unused);
end;

procedure replay(p: port_t);
begin
  assert !queued[p] "replay of a request already queued";
  queued[p] := true;
end;

procedure free_miss(m: miss_t);
begin
  undefine miss[m];
  miss[m].busy := false;
end;

procedure free_sb(e: sb_t);
begin
  undefine sb[e];
  sb[e].busy := false;
end;

procedure replay_sb_waiters(e: sb_t);
begin
  for p: port_t do
    if sb[e].waiters[p] then
      replay(p);
    end;
  end;
end;

-- A scoreboard entry that has all its dirty bits drops the cached way, so the
-- waiting writes walk again and are answered from what the walker sees.
procedure retire_sb(e: sb_t);
begin
  if bank[sb[e].way].valid & bank[sb[e].way].page = sb[e].page then
    undefine bank[sb[e].way];
    bank[sb[e].way].valid := false;
  end;
  replay_sb_waiters(e);
  free_sb(e);
end;

procedure send_cas(e: sb_t; step: step_t);
begin
  sb[e].step := step;
  if step = CAS_READ then
    undefine sb[e].compare;
  end;
end;

procedure next_stage(e: sb_t);
begin
  if sb[e].stage = STAGE2 & !sb[e].s1_dirty then
    sb[e].stage := STAGE1;
    send_cas(e, CAS_READ);
  else
    retire_sb(e);
  end;
end;

procedure fill_bank(m: miss_t; w: way_t);
var entry: way_entry_t;
begin
  entry.valid := true;
  entry.page := miss[m].page;
  entry.ipa := miss[m].fill.ipa;
  entry.write := miss[m].fill.write;
  entry.s1_dirty := miss[m].fill.s1_dirty;
  entry.s2_dirty := miss[m].fill.s2_dirty;
  bank[w] := entry;

  for p: port_t do
    if miss[m].waiters[p] then
      if !port[p].write then
        send_answer(p, F_NONE, entry);
      elsif !entry.write then
        send_fault(p, F_PERMISSION);
      elsif entry.s1_dirty & entry.s2_dirty then
        send_answer(p, F_NONE, entry);
      else
        replay(p);
      end;
    end;
  end;
  free_miss(m);
end;

function victim_allowed(m: miss_t; w: way_t): boolean;
var page: page_t;
begin
  page := miss[m].page;
  if exists v: way_t do bank[v].valid & bank[v].page = page end then
    return bank[w].valid & bank[w].page = page;
  end;
  if exists v: way_t do !bank[v].valid & (!HELD_WAY_NEVER_FILLED | !held(v)) end then
    return !bank[w].valid & (!HELD_WAY_NEVER_FILLED | !held(w));
  end;
  return !held(w);
end;

function places(p: port_t): 0..2 + MISS_ENTRIES + SB_ENTRIES;
var count: 0..2 + MISS_ENTRIES + SB_ENTRIES;
begin
  count := 0;
  if queued[p] then
    count := count + 1;
  end;
  if answer[p].valid then
    count := count + 1;
  end;
  for m: miss_t do
    if miss[m].busy & miss[m].waiters[p] then
      count := count + 1;
    end;
  end;
  for e: sb_t do
    if sb[e].busy & sb[e].waiters[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- START
startstate
begin
  for p: page_t do
    s1_leaf[p].valid := true;
    s1_leaf[p].write := true;
    s1_leaf[p].accessed := false;
    s1_leaf[p].dirty := false;
    s1_leaf[p].output := p % IPAS;
  end;
  for i: ipa_t do
    s2_leaf[i].valid := true;
    s2_leaf[i].write := true;
    s2_leaf[i].accessed := false;
    s2_leaf[i].dirty := false;
    s2_leaf[i].output := i;
  end;

  for w: way_t do
    undefine bank[w];
    bank[w].valid := false;
  end;
  for m: miss_t do
    free_miss(m);
  end;
  for e: sb_t do
    free_sb(e);
  end;
  undefine inv;
  inv.phase := INV_IDLE;

  for p: port_t do
    undefine port[p];
    port[p].busy := false;
    undefine utlb[p];
    utlb[p].valid := false;
    queued[p] := false;
    undefine answer[p];
    answer[p].valid := false;
    port_inv[p] := PINV_IDLE;
  end;

  for p: page_t do
    start_history(seen[p], p);
    undefine fresh[p];
  end;
  reset_left := CORE_RESET;
  changes_left := TABLE_CHANGES;
end;

-- PORT REQUESTS
ruleset p: port_t; g: page_t; write: boolean do
  rule "port request"
    !port[p].busy
  ==>
  var a: answer_t;
  begin
    if utlb[p].valid & utlb[p].page = g & (!write | utlb[p].write & utlb[p].dirty) then
      a.valid := true;
      a.fault := F_NONE;
      a.ipa := utlb[p].ipa;
      a.write := utlb[p].write;
      a.dirty := utlb[p].dirty;
      a.noinstall := false;
      check_answer(g, write, a);
    else
      port[p].busy := true;
      port[p].page := g;
      port[p].write := write;
      port[p].noinstall := false;
      queued[p] := true;
    end;
  end;
end;

ruleset p: port_t do
  rule "port takes answer"
    answer[p].valid
  ==>
  var g: page_t;
  begin
    if !port[p].busy then
      error "answer for a slot that is not outstanding";
    end;
    g := port[p].page;
    check_answer(g, port[p].write, answer[p]);
    if answer[p].fault = F_NONE & !answer[p].noinstall & !port[p].noinstall then
      utlb[p].valid := true;
      utlb[p].page := g;
      utlb[p].ipa := answer[p].ipa;
      utlb[p].write := answer[p].write;
      utlb[p].dirty := answer[p].dirty;
    end;
    undefine port[p];
    port[p].busy := false;
    undefine answer[p];
    answer[p].valid := false;
  end;

  rule "port takes invalidation"
    port_inv[p] = PINV_REQUEST & (!ACK_AFTER_ANSWERS | !answer[p].valid)
  ==>
  begin
    if utlb[p].valid & (inv.all | inv.page = utlb[p].page) then
      undefine utlb[p];
      utlb[p].valid := false;
    end;
    if port[p].busy then
      port[p].noinstall := true;
    end;
    port_inv[p] := PINV_ACK;
  end;
end;

-- LOOKUP
ruleset p: port_t do
  rule "lookup"
    queued[p]
  ==>
  var g: page_t;
  var hit: boolean;
  var w: way_t;
  var placed: boolean;
  begin
    g := port[p].page;
    hit := false;
    for v: way_t do
      if bank[v].valid & bank[v].page = g then
        assert !hit "page held in two ways";
        hit := true;
        w := v;
      end;
    end;

    placed := true;
    if hit then
      if !port[p].write then
        send_answer(p, F_NONE, bank[w]);
      elsif !bank[w].write then
        send_fault(p, F_PERMISSION);
      elsif bank[w].s1_dirty & bank[w].s2_dirty then
        send_answer(p, F_NONE, bank[w]);
      elsif sb_pending(g) then
        for e: sb_t do
          if sb[e].busy & sb[e].page = g then
            assert sb[e].way = w "scoreboard entry and hit disagree on the way";
            sb[e].waiters[p] := true;
          end;
        end;
      else
        placed := false;
        for e: sb_t do
          if !sb[e].busy & !placed then
            placed := true;
            sb[e].busy := true;
            sb[e].page := g;
            sb[e].way := w;
            sb[e].ipa := bank[w].ipa;
            sb[e].s1_dirty := bank[w].s1_dirty;
            for q: port_t do
              sb[e].waiters[q] := false;
            end;
            sb[e].waiters[p] := true;
            sb[e].retries := 0;
            sb[e].cancel := false;
            if bank[w].s2_dirty then
              sb[e].stage := STAGE1;
            else
              sb[e].stage := STAGE2;
            end;
            send_cas(e, CAS_READ);
          end;
        end;
      end;
    else
      if exists m: miss_t do miss[m].busy & !miss[m].stale & miss[m].page = g end then
        for m: miss_t do
          if miss[m].busy & !miss[m].stale & miss[m].page = g then
            miss[m].waiters[p] := true;
          end;
        end;
      else
        placed := false;
        for m: miss_t do
          if !miss[m].busy & !placed then
            placed := true;
            miss[m].busy := true;
            miss[m].page := g;
            miss[m].stale := false;
            for q: port_t do
              miss[m].waiters[q] := false;
            end;
            miss[m].waiters[p] := true;
            miss[m].walk := WALK_WAIT;
          end;
        end;
      end;
    end;

    -- no scoreboard or miss entry free: the lookup is replayed later
    if placed then
      queued[p] := false;
    end;
  end;
end;

-- WALKS AND FILLS
ruleset m: miss_t do
  rule "walk request"
    miss[m].busy & miss[m].walk = WALK_WAIT & !sb_pending(miss[m].page)
  ==>
  begin
    miss[m].walk := WALK_SENT;
  end;

  rule "walker reads tables"
    miss[m].busy & miss[m].walk = WALK_SENT
  ==>
  var g: page_t;
  var i: ipa_t;
  begin
    g := miss[m].page;
    i := s1_leaf[g].output;
    miss[m].walk := WALK_FILLED;
    if !s1_leaf[g].valid then
      miss[m].fill.fault := F_STAGE1;
    else
      miss[m].fill.fault := F_NONE;
      miss[m].fill.ipa := i;
      miss[m].fill.write := maps_write(g);
      miss[m].fill.s1_dirty := s1_leaf[g].dirty;
      miss[m].fill.s2_dirty := s2_leaf[i].dirty;
    end;
  end;

  rule "fill of a stale entry"
    miss[m].busy & miss[m].walk = WALK_FILLED & miss[m].stale
  ==>
  begin
    free_miss(m);
  end;

  rule "faulted fill"
    miss[m].busy & miss[m].walk = WALK_FILLED & !miss[m].stale & miss[m].fill.fault != F_NONE
  ==>
  begin
    for p: port_t do
      if miss[m].waiters[p] then
        send_fault(p, miss[m].fill.fault);
      end;
    end;
    free_miss(m);
  end;

  ruleset w: way_t do
    rule "fill"
      miss[m].busy & miss[m].walk = WALK_FILLED & !miss[m].stale & miss[m].fill.fault = F_NONE
      & !sb_pending(miss[m].page) & victim_allowed(m, w)
    ==>
    begin
      fill_bank(m, w);
    end;
  end;
end;

-- COMPARE-AND-SWAP
ruleset e: sb_t do
  -- the fabric executes the compare-and-swap and the response is taken in one step
  rule "compare-and-swap"
    sb[e].busy
  ==>
  var d: descriptor_t;
  var r: descriptor_t;
  begin
    if sb[e].stage = STAGE2 then
      d := s2_leaf[sb[e].ipa];
    else
      d := s1_leaf[sb[e].page];
    end;
    r := d;
    if sb[e].step = CAS_SWAP & d = sb[e].compare then
      d.accessed := true;
      d.dirty := true;
      if sb[e].stage = STAGE2 then
        s2_leaf[sb[e].ipa] := d;
      else
        s1_leaf[sb[e].page] := d;
      end;
      memory_changed();
    end;

    if sb[e].cancel then
      replay_sb_waiters(e);
      free_sb(e);
    elsif !r.valid | !r.write then
      -- descriptor lost its mapping or write permission
      retire_sb(e);
    elsif sb[e].step = CAS_READ then
      if already_dirty(r) then
        next_stage(e);
      else
        send_cas(e, CAS_SWAP);
        sb[e].compare := r;
      end;
    elsif r = sb[e].compare then
      next_stage(e);
    elsif already_dirty(r) then
      next_stage(e);
    elsif sb[e].retries = RETRY_LIMIT then
      for p: port_t do
        if sb[e].waiters[p] then
          send_fault(p, F_DIRTY);
        end;
      end;
      free_sb(e);
    else
      sb[e].retries := sb[e].retries + 1;
      send_cas(e, CAS_SWAP);
      sb[e].compare := r;
    end;
  end;
end;

-- INVALIDATION
ruleset all: boolean; g: page_t do
  rule "invalidation request"
    inv.phase = INV_IDLE & (!all | g = 0)
  ==>
  begin
    inv.phase := INV_SWEEP;
    inv.all := all;
    inv.page := g;
    for p: page_t do
      if all | p = g then
        start_history(fresh[p], p);
      end;
    end;
    for m: miss_t do
      if miss[m].busy & miss[m].walk != WALK_WAIT & (all | miss[m].page = g) then
        miss[m].stale := true;
        for p: port_t do
          if miss[m].waiters[p] then
            replay(p);
            miss[m].waiters[p] := false;
          end;
        end;
      end;
    end;
  end;
end;

rule "invalidation sweep"
  inv.phase = INV_SWEEP
==>
begin
  for w: way_t do
    if bank[w].valid & (inv.all | bank[w].page = inv.page) then
      undefine bank[w];
      bank[w].valid := false;
    end;
  end;
  for e: sb_t do
    if sb[e].busy & (inv.all | sb[e].page = inv.page) then
      sb[e].cancel := true;
    end;
  end;
  inv.phase := INV_CANCEL;
end;

rule "invalidation cancels done"
  inv.phase = INV_CANCEL & !exists e: sb_t do sb[e].busy & sb[e].cancel end
==>
begin
  for p: port_t do
    port_inv[p] := PINV_REQUEST;
  end;
  inv.phase := INV_PORTS;
end;

rule "invalidation acknowledged"
  inv.phase = INV_PORTS & forall p: port_t do port_inv[p] = PINV_ACK end
==>
begin
  for p: port_t do
    port_inv[p] := PINV_IDLE;
  end;
  inv.phase := INV_DONE;
end;

rule "invalidation done taken"
  inv.phase = INV_DONE
==>
begin
  for p: page_t do
    if inv.all | inv.page = p then
      seen[p] := fresh[p];
    end;
    undefine fresh[p];
  end;
  undefine inv;
  inv.phase := INV_IDLE;
end;

-- SOFTWARE CHANGES TO THE TABLES
ruleset g: page_t do
  rule "remap stage-1 leaf"
    changes_left > 0
  ==>
  begin
    s1_leaf[g].output := (s1_leaf[g].output + 1) % IPAS;
    changes_left := changes_left - 1;
    memory_changed();
  end;

  rule "unmap stage-1 leaf"
    changes_left > 0 & s1_leaf[g].valid
  ==>
  begin
    s1_leaf[g].valid := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;

  rule "remove stage-1 write permission"
    changes_left > 0 & s1_leaf[g].write
  ==>
  begin
    s1_leaf[g].write := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;

  rule "clear stage-1 dirty"
    changes_left > 0 & s1_leaf[g].dirty
  ==>
  begin
    s1_leaf[g].dirty := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;

  rule "clear stage-1 accessed"
    changes_left > 0 & s1_leaf[g].accessed
  ==>
  begin
    s1_leaf[g].accessed := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;
end;

-- only the stage-2 leaf that the page maps to at reset is changed
ruleset i: 0..0 do
  rule "remove stage-2 write permission"
    changes_left > 0 & s2_leaf[i].write
  ==>
  begin
    s2_leaf[i].write := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;

  rule "clear stage-2 dirty"
    changes_left > 0 & s2_leaf[i].dirty
  ==>
  begin
    s2_leaf[i].dirty := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;

  rule "clear stage-2 accessed"
    changes_left > 0 & s2_leaf[i].accessed
  ==>
  begin
    s2_leaf[i].accessed := false;
    changes_left := changes_left - 1;
    memory_changed();
  end;
end;

-- CORE RESET
-- The walker, the fabric and the invalidation source are reset with the core, so
-- everything in flight is dropped. Only one reset is modelled, so that the
-- progress properties are still checked in the states after it.
rule "core reset"
  reset_left
==>
begin
  for w: way_t do
    undefine bank[w];
    bank[w].valid := false;
  end;
  for m: miss_t do
    free_miss(m);
  end;
  for e: sb_t do
    free_sb(e);
  end;
  undefine inv;
  inv.phase := INV_IDLE;

  for p: port_t do
    undefine utlb[p];
    utlb[p].valid := false;
    undefine answer[p];
    answer[p].valid := false;
    if port[p].busy then
      answer[p].valid := true;
      answer[p].fault := F_RESET;
      answer[p].noinstall := true;
      answer[p].write := false;
      answer[p].dirty := false;
    end;
    queued[p] := false;
    port_inv[p] := PINV_IDLE;
  end;

  for p: page_t do
    start_history(seen[p], p);
    undefine fresh[p];
  end;
  reset_left := false;
end;

-- OWNERSHIP
invariant "scoreboard way kept for its page"
  forall e: sb_t do
    sb[e].busy -> (!bank[sb[e].way].valid | bank[sb[e].way].page = sb[e].page)
  end;

invariant "page in at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & bank[v].valid & bank[w].valid) -> bank[v].page != bank[w].page
  end end;

invariant "one open miss entry per page"
  forall m: miss_t do forall n: miss_t do
    (m != n & miss[m].busy & miss[n].busy & !miss[m].stale & !miss[n].stale) -> miss[m].page != miss[n].page
  end end;

invariant "one scoreboard entry per page"
  forall e: sb_t do forall f: sb_t do
    (e != f & sb[e].busy & sb[f].busy) -> sb[e].page != sb[f].page
  end end;

-- ORDER
invariant "a request waits in exactly one place"
  forall p: port_t do
    port[p].busy -> places(p) = 1
  end;

invariant "invalidation waits for its scoreboard cancellations"
  inv.phase = INV_PORTS | inv.phase = INV_DONE ->
    !exists e: sb_t do sb[e].busy & sb[e].cancel end;

-- PROGRESS
-- One property for all: a state with no request and no invalidation open stays reachable.
liveness "every request is answered and every invalidation completes"
  inv.phase = INV_IDLE & forall p: port_t do !port[p].busy end;
