# Protocol model findings

The shared cache, the fill and invalidation unit and the scoreboard form a small protocol in which
lookups, walks, fills, compare-and-swaps and invalidations meet on one page, one way or one
scoreboard entry. We check it with two Murphi models run by rumur, before the RTL of these units
is written.

- `iotlb_messages.m` models the messages. A lookup is one atomic step, and so is a bank write.
  Walks, fills, compare-and-swaps, micro-TLB invalidations and their acknowledgements are
  separate steps, with the walker and the fabric reading memory at a step of their own. Software
  changes to the leaf descriptors and invalidation requests are free to happen at any step.
- `iotlb_pipeline.m` models one bank cycle by cycle (status: being written).

`make model` runs both. Each run must end with no error and within five minutes.

## Properties

| group | property |
|---|---|
| ownership | a way held by a scoreboard entry never holds another page while the entry is pending |
| ownership | a page is never held in two ways of a set |
| ownership | at most one open miss entry and at most one scoreboard entry per page |
| data | every answer uses a translation that memory held after the last completed invalidation of its page |
| data | a write is answered only with a translation that, at some time after that invalidation, had write permission in both stages and both dirty bits set |
| order | a request waits in exactly one place (lookup queue, miss entry, scoreboard entry or response queue) and gets exactly one answer |
| order | an invalidation reaches the ports only after its scoreboard cancellations |
| progress | every request is answered and every invalidation completes (rumur liveness, that is, from every state a state is reachable in which it holds) |

The data property is how we state "no answer after inv_done returns a translation older than the
invalidation" and "a write is never answered with a page other than the one memory maps". Software
may change a descriptor and invalidate later, so an answer between the change and inv_done may
still use the old translation. Once inv_done is taken for a page, only translations that memory
held since that invalidation was accepted are allowed. A write answered with a host page for which
memory never had both dirty bits set is an error at any time, which is the remapped stage-1 leaf
case: the stage-2 leaf address in the cached word belongs to the old intermediate page.

Any message that arrives in a state that does not expect it (an answer for a slot that is not
outstanding, a second answer for one slot) is an error.

## Decisions

These rules were not fixed by the plan. The models use them, and the RTL must do the same or the
models must be changed first.

- A lookup that misses while no miss entry is free, or a write hit on a clean page while no
  scoreboard entry is free, is replayed as a lookup. It is never dropped and never holds the
  pipeline.
- When the fill of a stale miss entry returns, the same entry (same walk id) walks again for the
  waiting requests. The walk id is free again because the old walk has returned.
- When the compare-and-swap that reads a descriptor returns it with the dirty bit already set, the
  real compare-and-swap for that stage is skipped. A miscompare that returns a descriptor with the
  dirty bit set also ends that stage and is not counted as a retry.
- Every returned descriptor, from a read or from a miscompare, is checked for valid and write. If
  either is clear, the cached way is invalidated and the waiting writes replay.
- Retries are counted per scoreboard entry over both stages. The entry answers fault 4 at the
  miscompare that would take the count past RETRY_LIMIT. The cached way is left as it is.
- A cancelled scoreboard entry writes nothing into the bank and replays its writes when its
  compare-and-swap in flight returns.
- core_rsp_noinstall is set on every answer sent while an invalidation that covers the page is
  open (from its acceptance to inv_done).

## Counterexamples

### C1. A fill takes an invalid way that a scoreboard entry still holds

Rule broken: a way held by a scoreboard entry never holds another page.

1. Port 0 writes page 1, which misses, and the fill installs page 1 clean in way 0.
   The write replays, hits, and scoreboard entry E takes way 0 and sends its first
   compare-and-swap.
2. Port 1 reads page 0, which misses, and a walk is sent.
3. An invalidation of page 1 is accepted. Its sweep clears way 0. E is marked for cancellation but
   waits for its compare-and-swap.
4. The fill for page 0 finds way 0 invalid and writes page 0 into it, while E still holds way 0.

If E then retires, it invalidates (or, in the first plan, rewrites) the way that now holds page 0.
Fix: a way held by a pending scoreboard entry is never a fill victim, even when it is invalid. A
fill that finds every way either valid or held, and no victim among the valid ways that are not
held, waits.

### C2. A port acknowledges an invalidation with an old answer still in its response queue

Rule broken: answers after inv_done use only translations held since the invalidation.

1. Port 1 reads page 1. The lookup misses, the walk and fill install page 1, and the answer is
   written into port 1's response queue.
2. Software remaps page 1 and requests an invalidation of it.
3. Sweep, cancellations and drain complete, and core_inv is sent to both ports.
4. Port 1 takes core_inv before the answer has crossed its response queue. It drops page 1 from the
   micro-TLB, marks its outstanding slot no-install and acknowledges.
5. inv_done is taken. Port 1 then hands the old translation to the cluster.

The no-install mark keeps the old page out of the micro-TLB, but the answer itself is already
stale. Fix: a port acknowledges core_inv only after every answer that was in its response queue
when core_inv arrived has been handed to the cluster. This changes the port's rule for the
invalidation handshake.

## Rules confirmed by removing them

| rule removed | result |
|---|---|
| a stale miss entry takes no joiners and its fill is discarded | a fill with the old translation answers after inv_done |

## What the models leave out

- Port resets and the slot generation bit. Only one core reset per run is modelled.
- VMID and PASID: one address space, so INV_ALL stands for INV_VMID and INV_PASID.
- Stage-2 leaves never become invalid and are never remapped (stage-1 remaps cover the stale
  stage-2 leaf address). Accessed bits are not modelled.
- At most TABLE_CHANGES software changes to the descriptors per run.

## Runs

To be filled in.
