# Protocol model findings

The shared cache, the fill and invalidation unit and the scoreboard form a small protocol in which
lookups, walks, fills, compare-and-swaps and invalidations meet on one page, one way or one
scoreboard entry. We check it with two Murphi models, run by rumur, before the RTL of these units
is written.

- `iotlb_messages.m` holds the messages. A lookup is one atomic step, and so is a bank write.
  Walks, fills, compare-and-swaps, micro-TLB invalidations and their acknowledgements are separate
  steps, and the walker reads memory at a step of its own. Software changes to the leaf
  descriptors, invalidation requests and one core reset can happen at any step. Each port has one
  miss slot, one micro-TLB entry and a one-entry response queue.
- `iotlb_pipeline.m` holds one bank cycle by cycle: lookup cycles 0 to 3, the SRAM access in
  cycle 1, bank write slots for fills, scoreboard retirements and the invalidation sweep, the
  replay of lookups in cycles 1 to 3 behind a bank write, fill tag reads and way choice in cycle 3,
  the scoreboard match of all entries, and the invalidation steps that touch the bank. The
  compare-and-swap sequence is one step of its own here, because the message model checks it.

`make model` in this directory runs the message model once and the pipeline
model at two sizes, and fails if any run finds an error, runs past 300 s or cannot start.
`make counterexamples` switches off each rule that the checker added, in turn, and requires the
run to find its counterexample. The verifier is compiled with `-O2 -mcx16` and run with 4 threads.

## Properties

| group | property | model |
|---|---|---|
| ownership | a way held by a pending scoreboard entry holds no other page | both |
| ownership | a page is never held in two ways of a set | both |
| ownership | a fill never writes a way that a scoreboard entry holds | pipeline |
| ownership | at most one open miss entry and at most one scoreboard entry per page | both |
| data | every answer uses a translation that memory held after the last completed invalidation of its page | messages |
| data | a write is answered only with a translation that, at some time after that invalidation, had write permission in both stages and both dirty bits set | messages |
| data | a write is never answered before both descriptors are dirty in memory | pipeline |
| data | no way holds a translation walked before a completed invalidation | pipeline |
| order | a request waits in exactly one place (lookup, miss entry, scoreboard entry or response queue) | both |
| order | an invalidation reaches the ports only after its scoreboard cancellations | messages |
| progress | every request is answered and every invalidation completes | both |

Progress is checked with one rumur liveness property: from every reachable state, a state must be
reachable in which no request is outstanding and no invalidation is open. Ports may stop issuing,
so this covers every request and every invalidation. Because a core reset answers every request,
only one reset is allowed per run, so every state after it is checked without that escape.

The data property is how we state that no answer after inv_done returns a translation older than
the invalidation, and that a write is never answered with a page other than the one memory maps.
Software may change a descriptor and invalidate later, so between the change and inv_done an
answer may still use the old translation. Once inv_done is taken for a page, only translations
that memory held since that invalidation was accepted are allowed. A write answered with a host
page for which memory never had both dirty bits set is an error at any time. This covers the
remapped stage-1 leaf: the stage-2 leaf address in the cached word then belongs to the old
intermediate page, and only a new walk gives the right host page.

A message that arrives in a state that does not expect it (an answer for a slot that is not
outstanding, a second answer for one slot, a fill read for an entry that is not reading) is an
error.

## Decisions

These rules were not fixed by the architecture. The models use them, and the RTL must do the same
or the models must be changed first.

- A lookup that misses while no miss entry is free, or a write hit on a clean page while no
  scoreboard entry is free, is replayed as a lookup. It is never dropped and never holds the
  pipeline.
- When the walk of a stale miss entry returns, its waiters join the open miss entry of the page if
  there is one, and otherwise the same entry (same walk id) walks again.
- When the compare-and-swap that reads a descriptor returns it with the dirty bit already set, the
  real compare-and-swap of that stage is skipped. A miscompare that returns a descriptor with the
  dirty bit set also ends that stage and does not count as a retry.
- Every returned descriptor, from a read or from a miscompare, is checked for valid and write. If
  either is clear, the cached way is invalidated and the waiting writes replay.
- Retries are counted per scoreboard entry over both stages. The entry answers fault 4 at the
  miscompare that would take the count past RETRY_LIMIT, and the cached way is left as it is.
- A scoreboard entry that has set every dirty bit it needed invalidates its way in a bank write slot
  of its own. A cancelled entry writes nothing into the bank and replays its writes when its
  compare-and-swap in flight returns. An entry that has finished its compare-and-swaps and waits
  for its bank slot when the sweep lands is cancelled at once.
- A bank write is performed in cycle 1 of its slot, the same cycle in which a lookup sets up its
  SRAM address, so lookups granted after the write's slot see it. The miss entry of a fill closes
  in the cycle its write slot is granted, and the fill answers its waiters in that cycle.
- A fill reads the set's tags in a bank slot of its own and chooses its way in cycle 3 with the
  scoreboard holds of that cycle. Its write slot follows, and only bank writes (which replay every
  lookup behind them) can be granted in between.
- Bank slot priority: sweep, then scoreboard write, then fill write, then fill tag read, then
  lookup.
- The invalidation leaves its sweep step when the last sweep write has been performed, not when its
  slot is granted. Scoreboard cancellations are marked then.
- core_rsp_noinstall is set on every answer sent while an invalidation that covers the page is
  open (from its acceptance to inv_done).

## Counterexamples

Each fix below is in the models and can be switched off by its constant to replay the case.

### C1. A fill takes an invalid way that a scoreboard entry still holds (HELD_WAY_NEVER_FILLED)

Found by both models (the message model at 2 pages, 2 scoreboard entries and 1 way).

1. Port 1 writes page 0, which misses. The fill installs page 0 clean in way 0, the write
   replays, hits, and scoreboard entry E takes way 0 and sends its first compare-and-swap.
2. Port 0 writes page 1 in the same set, which misses, and a walk is sent.
3. An invalidation of page 0 is accepted. The sweep clears way 0, and E is marked for cancellation
   but waits for its compare-and-swap.
4. The fill for page 1 finds way 0 invalid and chooses it, while E still holds way 0.

The architecture's rule takes an invalid way first and skips held ways only in the LFSR choice. No wrong
answer followed in the models, because a cancelled entry writes nothing, but the ownership rule is
broken and a retire path that invalidated its way in that window would drop page 1.
Fix: a held way is never a fill victim, whether or not it is valid. A fill whose set has no way
that is both free of holds and either invalid or chosen by the LFSR waits.

### C2. A port acknowledges an invalidation with an old answer in its response queue (ACK_AFTER_ANSWERS)

Found by the message model.

1. Port 1 reads page 1. The lookup misses, the walk and fill complete, and the answer is written
   into port 1's response queue.
2. Software remaps page 1 and requests an invalidation of it.
3. Sweep and cancellations complete, and core_inv is sent to both ports.
4. Port 1 takes core_inv before the answer has crossed its response queue. It drops page 1 from the
   micro-TLB, marks its outstanding slot no-install and acknowledges.
5. inv_done is taken. Port 1 then hands the old translation to the cluster.

The no-install mark keeps the old page out of the micro-TLB, but the answer itself is stale.
Fix: a port acknowledges core_inv only after every answer that was in its response queue when
core_inv arrived has been handed to the cluster. This changes the port's invalidation handshake,
and inv_done can then wait on the cluster's rsp_ready.

### C3. A stale miss entry and a new one fill the same page into two ways (STALE_WAITERS_JOIN)

Found by the pipeline model at 2 miss entries and 2 ways.

1. Port 1 reads page 1, which misses, and miss entry 0 walks.
2. An invalidation of page 1 is accepted and entry 0 becomes stale.
3. Port 0 reads page 1. It may not join the stale entry, so entry 1 opens and walks.
4. Entry 0's walk returns. Its fill is discarded and it walks again for port 1.
5. Both walks return. The two fills read the set's tags in consecutive cycles. Neither sees page 1,
   so they choose ways 0 and 1, and page 1 is written into both.

Fix: when the walk of a stale entry returns, its waiters move to the open miss entry of the same
page if there is one, and the stale entry is freed. Only when no entry is open does it walk again.

### C4. A fill writes the way of a scoreboard entry opened during its tag read (FILL_MATCH_IN_CYCLE3)

Found by the pipeline model.

1. Port 0 reads page 0 and miss entry 0 walks. An invalidation of page 0 makes entry 0 stale.
2. Port 1 writes page 0. Entry 1 opens, fills page 0 clean into way 0, and the write replays.
3. Entry 0's walk returns. No entry is open, so it walks again, and its fill read is granted while
   no scoreboard entry matches page 0.
4. Port 1's replayed write hits way 0 in the next cycle and opens a scoreboard entry on way 0.
5. Entry 0's fill chooses way 0 in its cycle 3 (page present) and writes it under the pending
   scoreboard entry.

No wrong answer followed in the model, because the scoreboard entry invalidates its way when it
retires, but the architecture's rule that a fill matching a pending scoreboard entry stalls is broken.
Fix: a fill compares with the scoreboard again in its cycle 3, together with the way choice. On a
match it waits and reads the tags again after the entry retires.

## Rules confirmed by removing them

| rule removed | result |
|---|---|
| a bank write replays lookups in cycles 1 to 3 | a write hit opens a scoreboard entry on a way that a fill then gives to another page |
| the LFSR choice skips held ways | a fill writes a held way (1 way, 2 pages) |
| a stale miss entry takes no joiners and its fill is discarded | a fill with the old translation answers after inv_done |

Two rules of the architecture were not shown necessary at these sizes: scoreboard writes ahead of fills
(with 2 miss entries a waiting fill never holds every slot), and the port marking its outstanding
slots no-install once it acknowledges only after delivering its queued answers (the run without
the mark stopped at its time limit without an error, so it proves nothing).

## What the models leave out

- One set of one bank. The second bank, the crossbar's skid buffers and the rule that a replayed
  lookup counts as its port's issue are not modelled, because with one bank and one outstanding
  request per port no two answers can meet on a port's return path.
- The sweep of 256 sets. With one set, the drain step is never the step that holds back an answer,
  so the rule that it must wait for lookups issued until the last sweep write (not only those
  issued before acceptance) is argued, not checked.
- Port resets and the slot generation bit. Only one core reset per run is modelled.
- VMID and PASID: one address space, so INV_ALL stands for INV_VMID and INV_PASID.
- The message model has one page, one way and one scoreboard entry (2 pages ran past five minutes).
  Software makes at most TABLE_CHANGES (2) changes per run: remap the stage-1 leaf, unmap it,
  remove write permission from either leaf, or clear either dirty bit. Only the stage-2 leaf that
  the page maps to at reset is changed. Stage-2 leaves never become invalid and are never remapped,
  and accessed bits are not modelled.
- The compare-and-swap executes and its response is taken in one step.
- The pipeline model has no micro-TLBs, no software changes to the descriptors and no
  compare-and-swap detail. Answers leave at cycle 3.

## Runs

| run | sizes | states | rules fired | time |
|---|---|---|---|---|
| messages | 2 ports, 1 page, 2 intermediate pages, 1 way, 1 scoreboard entry, 1 miss entry, retry limit 1, 2 table changes | 7,924,081 | 32,146,464 | 193 s |
| pipeline_two_ways | 2 ports, 2 pages, 2 ways, 2 scoreboard entries, 2 miss entries | 1,589,724 | 4,175,680 | 31 s |
| pipeline_one_way | 2 ports, 2 pages, 1 way, 2 scoreboard entries, 2 miss entries | 688,834 | 1,796,092 | 11 s |

Times are wall-clock with 4 threads on a loaded machine (load average about 7), liveness proof
included. In the message run the exploration takes 46 s and the liveness proof the rest. With 2 pages
and 2 scoreboard entries the message model had explored more than 30 million states in 200 s,
with one table change, no reset and no error, when it was stopped, so that size is left out of
`make model`.

`make counterexamples` finds every case above in under 2 minutes in all. The liveness check was seen
to fail once, on a copy of the pipeline model in which compare-and-swaps never complete. The two
removals in the table above that have no constant (the stale-entry rule and the port's no-install
mark) were one-off edits of the message model at 2 pages.
