# Protocol model findings

The shared cache, the fill and invalidation unit and the scoreboard form a small protocol in which
lookups, walks, fills, compare-and-swaps and invalidations meet on one page, one way or one
scoreboard entry. We check it with two Murphi models, run by rumur. They were written before the
RTL of these units, and have since been brought to the timing and rules of the frozen RTL.

- `iotlb_messages.m` holds the messages. A lookup is one atomic step, and so is a bank write.
  Walks, fills, compare-and-swaps, micro-TLB invalidations and their acknowledgements are separate
  steps, and the walker reads memory at a step of its own. Software changes to the leaf
  descriptors, invalidation requests and one core reset can happen at any step. Each port has one
  miss slot, one micro-TLB entry and a one-entry response queue. Each descriptor carries its
  valid, write, accessed and dirty bits.
- `iotlb_pipeline.m` holds one bank cycle by cycle, with the timing of the RTL. A lookup goes
  through the bank as in the table below (cycles counted from its bank slot).

  | cycle | RTL | model |
  |---|---|---|
  | 0 | slot granted, address registered | slot granted |
  | 1 | tag SRAM read at the end | whole word of every way read at the end |
  | 2 | tag compare, data SRAM read at the end | carried |
  | 3 | way select, outcome registered (answer, miss, update or replay) | outcome registered |
  | 4 | miss table and scoreboard match the outcome, answer loads the return register | the same, and the answer is delivered |

  - A bank write (fill write, scoreboard way clear or sweep clear) lands at the end of its
    cycle 1. In its grant cycle it compares its set with the lookups in cycles 1 to 3, and those
    that match are registered as replays in cycle 3. A lookup already in cycle 4 is ordered
    before the write. With one set, every lookup in cycles 1 to 3 matches.
  - The miss table and the scoreboard match a lookup in one cycle, against their registers at
    the start of cycle 4, and take or replay it in that cycle.
  - The sweep reads the set in a slot of its own and clears the matching ways in the cycle its
    result comes back (cycle 3 of the read), ahead of every other slot.
  - A fill reads the set's tags in a slot of its own, takes the result in cycle 3 and chooses
    its way in the next cycle, and again in every later cycle until its write is granted. The
    write is requested from a register.
  - A walk request is loaded only while no pending scoreboard entry has its page, one at a time,
    and the walker takes it at any later step. The check is made at the load, as in the RTL, so
    an entry that opened in between would not hold the walk back.
  - The miss table marks matching entries stale in the cycle after the invalidation is taken and
    replays their waiters in the next cycle. After a fill's write, the writes that need the dirty
    update replay one cycle later, and the other waiters are answered from the fourth cycle, at
    most one per cycle. An answer here is the load of the port's answer register, the last point at
    which the RTL drops an answer whose entry has turned stale.
  - The scoreboard cancels matching entries from the cycle after the invalidation is taken to the
    end of the sweep, and picks its way clear a cycle ahead.
  - A replay reported in one cycle is offered three cycles later. The invalidation leaves its
    cancellation step no earlier than four cycles after the sweep.

  The compare-and-swap sequence is one request and one response here, because the message model
  checks it.

`make model` in this directory runs the message model at two sizes and the pipeline model at three,
and fails if any run finds an error, runs past 300 s or cannot start. `make counterexamples`
switches off each rule that the checker added, in turn, and requires the run to find its
counterexample. The verifier is compiled with `-O2 -mcx16` and run with 2 threads.

## Properties

| group | property | model |
|---|---|---|
| ownership | a way held by a pending scoreboard entry holds no other page | both |
| ownership | a page is never held in two ways of a set | both |
| ownership | a fill's way is free of holds when it is chosen, when its write is granted and when it lands | pipeline |
| ownership | at most one open miss entry and at most one pending scoreboard entry per page | both |
| data | every answer uses a translation that memory held after the last completed invalidation of its page | messages |
| data | a write is answered only with a translation that, at some time after that invalidation, had write permission in both stages and both dirty bits set | messages |
| data | a write is never answered before both descriptors are dirty in memory | pipeline |
| data | no way holds a translation walked before an invalidation once its sweep is over | pipeline |
| data | no answer carries such a translation once the invalidation has left its cancellation step | pipeline |
| order | a request waits in exactly one place (lookup, replay, miss entry, scoreboard entry or response queue) | both |
| order | an invalidation reaches the ports only after its scoreboard cancellations | messages |
| progress | every request is answered and every invalidation completes | both |

Progress is checked with one rumur liveness property: from every reachable state, a state must be
reachable in which no request is outstanding and no invalidation is open. Ports may stop issuing,
so this covers every request and every invalidation, and it is the deadlock check. Because a core
reset answers every request, only one reset is allowed per run, so every state after it is checked
without that escape.

The data property is how we state that no answer after inv_done returns a translation older than
the invalidation, and that a write is never answered with a page other than the one memory maps.
Software may change a descriptor and invalidate later, so between the change and inv_done an
answer may still use the old translation. Once inv_done is taken for a page, only translations
that memory held since that invalidation was accepted are allowed. A write answered with a host
page for which memory never had both dirty bits set is an error at any time. This covers the
remapped stage-1 leaf: the stage-2 leaf address in the cached word then belongs to the old
intermediate page, and only a new walk gives the right host page.

In the pipeline model, a word or a miss entry is old when its walk was sent before an invalidation
of its page was taken. Old answers are allowed until the invalidation leaves its cancellation step,
because core_inv goes to the ports only then.

A message that arrives in a state that does not expect it (an answer for a slot that is not
outstanding, a second answer for one slot, a fill read for an entry that is not reading) is an
error.

## Decisions

These rules were not fixed by the architecture. Where the RTL decided otherwise than the first
models, the models now follow the RTL, and the entry says what changed.

- A lookup that misses while no miss entry is free is replayed. So is a write hit that needs a new
  scoreboard entry while none is free, while the fill unit is in its write step in that set, or
  while the entry that holds its way is cancelled. A lookup is never dropped and never holds the
  pipeline.
- A stale miss entry replays its waiters in the cycle after it is marked, takes no joiners, and is
  freed when its walk returns, with the fill discarded. It never walks again, and the replayed
  requests open or join another entry. The first models kept the waiters and walked again with the
  same entry.
- Every answer sent while any invalidation is open carries core_rsp_noinstall, not only those for
  pages that the invalidation covers. With one page in the message model the two rules are the
  same.
- A descriptor returned by a read or by a miscompare counts as already dirty only with both bit 6
  (accessed) and bit 7 (dirty) set. The first models looked at bit 7 alone. Which stages an entry
  starts with is still taken from the dirty bits of the cached word.
- Every returned descriptor, from a read or from a miscompare, is checked for valid and write. If
  either is clear, the cached way is invalidated and the waiting writes replay.
- Retries are counted per scoreboard entry over both stages. The entry answers fault 4 at the
  miscompare that would take the count past RETRY_LIMIT, and the cached way is left as it is.
- A scoreboard entry that has set every dirty bit it needed invalidates its way in a bank slot of
  its own, picked a cycle ahead. A cancelled entry writes nothing into the bank and replays its
  writes as soon as no compare-and-swap of its own is out. Matching entries are cancelled from the
  cycle after the invalidation is taken to the end of the sweep, entries opened in that time
  included. The first models marked them when the sweep landed.
- The bank decides a lookup's outcome in cycle 3 and registers it, and the miss table and the
  scoreboard take it in cycle 4. The models before decided in cycle 4 from the registered word.
  Both give the same outcome, because the decision reads only the word, the request and the
  bank writes granted up to cycle 3, and a write granted in cycle 4 lands after the lookup.
- A bank write lands at the end of its cycle 1, and the lookups in cycles 1 to 3 of its grant are
  registered as replays in cycle 3 and reported in cycle 4. The miss entry of a fill closes in the
  cycle its write slot is granted. Its writes that need the dirty update replay one cycle later, and
  its other waiters are answered one per cycle from the fourth cycle, after a pick and a shared
  answer stage. The first models answered in the grant cycle, and the RTL before the shared stage
  from the third cycle.
- A fill chooses its way in the cycle after its tag read result, against the holds of that cycle,
  and chooses again in every cycle until its write is granted. While a pending entry has the
  fill's page, the fill waits in its write step and does not read the tags again, as the first
  models did. No scoreboard entry opens in the set while the fill is in its write step.
- A walk is checked against the pending scoreboard entries when its request is loaded, and the
  walker may take it any number of cycles later. The models before checked when the walker took
  the walk.
- Bank slot priority: sweep clear, scoreboard way clear, fill write, fill tag read, sweep read,
  lookup. The first models put the sweep first as one write.
- The invalidation leaves its sweep step when the last sweep read has come back and its clear, if
  any, has been granted. It then waits at least four more cycles and until its cancellations are
  done.

## Results

Every run of `make model` passes on the timing of the frozen RTL, with the lookup's outcome
registered in cycle 3 and the walk checked when its request is loaded. The checks of ownership,
data, order and progress find no counterexample at these sizes, so no new bench test was written.
The fixes of C1 to C3 are still found necessary when they are switched off. The case of C4 did not
arise in any run, and neither did a walk taken after a scoreboard entry opened on its page.

## Counterexamples

The first models found four faults in the architecture. Each fix is in the RTL and can be
switched off in the models to replay the case. The re-run on the RTL's timing found no new one.

### C1. A fill takes an invalid way that a scoreboard entry still holds (HELD_WAY_NEVER_FILLED)

Found by both models (the message model at 2 pages, 2 scoreboard entries and 1 way).

1. Port 1 writes page 0, which misses. The fill installs page 0 clean in way 0, the write
   replays, hits, and scoreboard entry E takes way 0 and sends its first compare-and-swap.
2. Port 0 writes page 1 in the same set, which misses, and a walk is sent.
3. An invalidation of page 0 is accepted. The sweep clears way 0, and E is marked for cancellation
   but waits for its compare-and-swap.
4. The fill for page 1 finds way 0 invalid and chooses it, while E still holds way 0.

Fix: a held way is never a fill victim, whether or not it is valid. A fill whose set has no way
that is both free of holds and either invalid or chosen by the LFSR waits. Both models still find
the case with the fix switched off.

### C2. A port acknowledges an invalidation with an old answer in its response queue (ACK_AFTER_ANSWERS)

Found by the message model.

1. Port 1 reads page 1. The lookup misses, the walk and fill complete, and the answer is written
   into port 1's response queue.
2. Software remaps page 1 and requests an invalidation of it.
3. Sweep and cancellations complete, and core_inv is sent to both ports.
4. Port 1 takes core_inv before the answer has crossed its response queue. It drops page 1 from the
   micro-TLB, marks its outstanding slot no-install and acknowledges.
5. inv_done is taken. Port 1 then hands the old translation to the cluster.

Fix: a port acknowledges core_inv only after every answer that was in its response queue when
core_inv arrived has been handed to the cluster. The re-run finds the case again with the fix
switched off.

### C3. A stale miss entry and a new one fill the same page into two ways (STALE_WAITERS_REPLAY)

Found by the first pipeline model at 2 miss entries and 2 ways.

1. Port 1 reads page 1, which misses, and miss entry 0 walks.
2. An invalidation of page 1 is accepted and entry 0 becomes stale.
3. Port 0 reads page 1. It may not join the stale entry, so entry 1 opens and walks.
4. Entry 0's walk returns. Its fill is discarded and it walks again for port 1.
5. Both walks return. The two fills read the set's tags in consecutive cycles. Neither sees page 1,
   so they choose ways 0 and 1, and page 1 is written into both.

The first fix moved the waiters of a stale entry to the open entry of the page when its walk
returned. The RTL goes further: the waiters of a stale entry replay at once, and a stale entry
never walks again, so step 4 cannot happen. With the old rule switched back on, the pipeline
model finds two open entries for one page within 3,000 states.

### C4. A fill writes the way of a scoreboard entry opened during its tag read (FILL_CHECKS_SCOREBOARD)

Found by the first pipeline model.

1. Port 0 reads page 0 and miss entry 0 walks. An invalidation of page 0 makes entry 0 stale.
2. Port 1 writes page 0. Entry 1 opens, fills page 0 clean into way 0, and the write replays.
3. Entry 0's walk returns. No entry is open, so it walks again, and its fill read is granted while
   no scoreboard entry matches page 0.
4. Port 1's replayed write hits way 0 in the next cycle and opens a scoreboard entry on way 0.
5. Entry 0's fill chooses way 0 (page present) and writes it under the pending scoreboard entry.

Fix: a fill compares with the scoreboard again when it chooses its way, and waits on a match. The
case needs a fill for a page that is already cached, which only the walk of step 3 gave. Under the
RTL's stale rule no such fill exists, and the runs pass with the check switched off.

## Rules confirmed by removing them

| rule switched off | run | result |
|---|---|---|
| a held invalid way is never a fill victim (C1) | `c1_held_way`, messages at 2 pages, 2 scoreboard entries, 1 change | a pending entry's way holds another page |
| the same | `c1_held_way_pipeline`, pipeline at 2 pages, 2 ways, 1 miss entry | the chosen fill way is held |
| a port acknowledges only after its queued answers (C2) | `c2_ack_after_answers` | an old answer (a translation or a permission fault) reaches the cluster after inv_done |
| a stale entry never walks again (C3) | `c3_stale_waiters`, pipeline at 1 page, 2 miss entries | two open miss entries for one page |
| the LFSR choice skips held ways | `r2_fill_skips_held`, pipeline at 2 pages, 1 way, 1 miss entry | the chosen fill way is held |
| a bank write replays the lookups in cycles 1 to 3 | `r8_write_replay`, pipeline at 2 pages, 2 ways | a fill write lands on a way that a write hit has just taken |
| no scoreboard entry opens in the set during a fill's write step | `r9_fill_holds_set`, pipeline at 2 pages, 1 way, 1 miss entry | a write hit decided in the fill's choice cycle opens an entry on the chosen way |
| both the walk's and the fill's check against the scoreboard | `walk_and_fill_checks`, pipeline at 2 pages, 2 ways, 1 miss entry | a second scoreboard entry opens for a page whose cancelled entry still waits |

`make counterexamples` finds all eight in about two minutes. These removals have no switch and were
one-off edits of the pipeline model at 2 pages and 2 ways before the outcome moved to cycle 3, each
of which failed as expected. They were not repeated since.

- entries never marked stale: a way older than the invalidation is left after its sweep;
- a sweep read that matches nothing: the same;
- compare-and-swaps that never answer: the liveness property fails;
- no replay of the lookups behind a sweep clear, together with a drain of 0 cycles: an old answer
  is sent after the invalidation has left its cancellation step.

## Rules not shown necessary

- Scoreboard way clears ahead of fill operations (CLEARS_BEFORE_FILLS). With the switch off every
  pipeline run passes, as in the first models.
- The fill's compare with the scoreboard when it chooses its way (FILL_CHECKS_SCOREBOARD), for the
  reason given under C4. With the switch off the runs reach exactly the same states, because the
  walk's check already holds back every walk for a page with a pending entry.
- The drain of four cycles, and the replay of lookups behind a sweep clear while the drain is kept.
  With one set every lookup that read the set before the sweep clear decides within three cycles.
  Both matter when 256 sets are swept, which is argued, not checked.
- The walk's check against the scoreboard when its request is loaded (WALK_CHECKS_SCOREBOARD).
  With the switch off, `pipeline_two_ways` and `pipeline_one_page` pass, because the fill makes the
  same check when it chooses its way. Each check covers the other, and with both switched off
  `walk_and_fill_checks` fails. There a write hit opens an entry, whose compare-and-swap is out
  when an invalidation of the page cancels it and the sweep clears its way. A write to the page
  then misses, walks, is filled into the other way and hits there, and a second entry opens for
  the page while the cancelled one waits.
- The port's no-install mark on its outstanding slots, once the port acknowledges only after
  delivering its queued answers. The first models' run without the mark stopped at its time limit,
  so it proves nothing, and it was not repeated.

We keep every one of these rules.

## What the models leave out

- One set of one bank. The second bank, the crossbar's skid buffers, the bank bit that each
  candidate and each chosen replay carries, the rule that a replayed lookup counts as its port's
  issue and the return-path conflicts between answers are not modelled, because each port has one
  request outstanding. With one bank, the rule that bank 1 replays a request needing a new
  scoreboard or miss entry while bank 0 has one in the same cycle is not modelled either. A replay
  only delays a request, which the models already allow wherever no entry is free.
- The sweep of 256 sets. With one set, the drain step is never the step that holds back an answer.
- Port resets, the link reset and the slot generation bit. One core reset is modelled, in
  `messages_reset` only. The tag clear after a core reset is not in the pipeline model.
- VMID and PASID. There is one address space, so INV_ALL stands for INV_VMID and INV_PASID.
- The message model has one page, one way and one scoreboard entry (2 pages ran past five
  minutes). Software makes at most two changes per run, or one in the run with a core reset:
  remap the stage-1 leaf, unmap it, remove write permission from either leaf, or clear the dirty
  or accessed bit of either leaf. Only the stage-2 leaf that the page maps to at reset is changed.
  Stage-2 leaves never become invalid and are never remapped. A compare-and-swap and its response
  are one step.
- The pipeline model has no micro-TLBs, no software changes to the descriptors, no permissions and
  no faults (walker faults, fault 3 and fault 4). The compare-and-swaps of an entry are one request
  and one response, and the ports' acknowledgements and inv_done take no cycles. The walker reads
  memory when it takes the walk or when it returns the fill.
- `pipeline_one_way` leaves out INV_ALL and a walker that takes a walk late. A walk request is
  loaded and taken in one step, in the cycle its entry opens unless a pending scoreboard entry on
  its page holds it back. Both are checked at one miss entry in `pipeline_two_ways` and at one
  page in `pipeline_one_page`.
- Three pages in two ways, where a fill chooses between two valid ways, is not part of
  `make model`. At 2 pages the LFSR choice is reached in one way only. The same holds for the
  one-way size without its two cuts and for the message model with two changes and a reset.
  Each of these passed once (last table below).

## Where the models differ from the RTL

The message model has no cycles. A lookup, a bank write, a fill and a compare-and-swap are each
one step, so it says nothing about orders inside the pipeline. Those are left to the pipeline
model, which follows the RTL's cycles for the bank, the fill engine, the miss table, the
scoreboard and the invalidation, except in the points below.

| point | RTL | pipeline model |
|---|---|---|
| lookup read | tags at the end of cycle 1, data at the end of cycle 2 | whole word at the end of cycle 1 |
| lookup arbitration | round robin over the ports, replays ahead of new requests | any offered port |
| fill victim among valid ways | LFSR way, or the next way after it that no entry holds | any way that no entry holds |
| walk issue | entry picked, page registered, checked and loaded, so at least four cycles after the miss | loaded at any step after the entry opens (at once with WALKER_WAITS false) |
| walker | reads memory at a time of its own | reads when it takes the walk or when it returns the fill |
| fill answer | picked, staged, loaded into the port's answer register, then taken by the return route | one step in the load cycle, taken at once |
| compare-and-swap | request from a register, response registered before the compare | one request and one response, each at any step |
| end of an invalidation | core_inv to the ports, their acknowledgements, inv_done | done when it leaves its cancellation step |

Reading the whole word in cycle 1 gives the RTL's hit and word. A bank write lands its data one
cycle after its tag, and every lookup that read the tags before the write's tag landed was in
cycles 1 to 3 at the write's grant and is replayed. A lookup that reads the new tag therefore
reads the new data as well.

The free choices of port and victim, the early walk and the walker's reads only add orders to
those of the RTL. Because fill answers are taken at once, the invalidation's wait for answers
that were loaded before the stale marking and the limit of one fill answer every four cycles per
port never come up.

The walk's check against the scoreboard is made when its request is loaded, as in the RTL. An entry
that opens between the load and the walker's take would then not hold the walk back. That case was
never reached. A run with an assertion on it passed at the sizes of `pipeline_two_ways` and
`pipeline_one_page` and in the two larger runs of the last table. A scoreboard entry opens only on a
cached page, and a miss entry does not open for a cached page, because every lookup that read the
set before a fill write is replayed or joins that fill's entry. The one exception is the last fill
write of a stale entry, which can land while a new entry for its page is open. The sweep reads that
follow it take every bank slot ahead of the lookups, so no lookup hits the page before the sweep
clears it. The check itself does hold a walk back. A read that misses after the sweep while a
cancelled entry waits for its compare-and-swap opens a miss entry whose walk waits for the entry to
retire (shown by a run that asserts it never happens, which fails). With the check removed,
`pipeline_two_ways` and `pipeline_one_page` still pass.

## Runs

| run | sizes | states | rules fired | time | result |
|---|---|---|---|---|---|
| `messages` | 2 ports, 1 page, 2 intermediate pages, 1 way, 1 scoreboard entry, 1 miss entry, retry limit 1, 2 table changes, no reset | 3,922,656 | 14,819,893 | 139 s | pass |
| `messages_reset` | as `messages`, with 1 table change and one core reset | 903,873 | 3,474,896 | 24 s | pass |
| `pipeline_two_ways` | 2 ports, 2 pages, 2 ways, 2 scoreboard entries, 1 miss entry | 747,916 | 1,401,418 | 41 s | pass |
| `pipeline_one_way` | 2 ports, 2 pages, 1 way, 1 scoreboard entry, 2 miss entries, INV_PAGE only, walker takes walks at once | 3,095,762 | 7,643,899 | 169 s | pass |
| `pipeline_one_page` | 2 ports, 1 page, 2 ways, 1 scoreboard entry, 2 miss entries | 269,301 | 629,275 | 15 s | pass |

Times are wall-clock with 2 threads, liveness proof included, on a machine shared with other work
(load average between 11 and 17 on 15 cores). `make model` took 7 min 52 s in all, rumur's code
generation and the C compiles included. The liveness proof runs on one thread and takes more than
half of each time. With one way, or with one page, at most one scoreboard entry can be pending, so
`pipeline_one_way` and `pipeline_one_page` use one (at 2 pages and 1 way, two entries gave exactly
the same states).

The message model is unchanged. The pipeline model before and after the outcome moved to cycle 3
and the walk check to the load of the request, run on the same day (times move by about 10% with
the machine's load):

| run | states before | states after | time before | time after |
|---|---|---|---|---|
| `pipeline_two_ways` | 727,632 | 747,916 | 34 s | 41 s |
| `pipeline_one_way` | 3,095,762 | 3,095,762 | 153 s | 169 s |
| `pipeline_one_page` | 254,777 | 269,301 | 11 s | 15 s |

The new states are those of a loaded walk request that the walker has not taken. `pipeline_one_way`
has none, because its walker takes every walk at once, and there the registered outcome gives
exactly the states that the registered word gave before.

Runs outside `make model`:

| run | sizes | states | rules fired | time | result |
|---|---|---|---|---|---|
| messages, both | 2 table changes and one core reset | 8,670,540 | 36,706,610 | 312 s | pass |
| pipeline one way, no cuts | as `pipeline_one_way`, with INV_ALL and a walker that waits | 5,741,664 | 15,016,414 | 293 s | pass |
| pipeline three pages | 2 ports, 3 pages, 2 ways, 2 scoreboard entries, 1 miss entry | 3,397,924 | 6,511,273 | 179 s | pass |

The message run was not repeated, because the message model is unchanged. The two pipeline runs are
of the present model with 2 threads, with an assertion added that a walk is never taken while a
pending scoreboard entry has its page. The one-way run ends within 7 s of the limit and the message
run past it, so neither is part of `make model`. The three-page run would fit, but two pages already
make requests collide on a set, a way and a scoreboard entry.

With CLEARS_BEFORE_FILLS switched off, the three pipeline runs of `make model` pass with 747,390,
3,094,495 and 269,301 states. With FILL_CHECKS_SCOREBOARD switched off they pass with exactly the
states of the full model. With WALK_CHECKS_SCOREBOARD switched off, `pipeline_two_ways` passes with
830,149 states and `pipeline_one_page` with 283,558. The one-way size was not run without the walk
check.
