# Directed tests from the protocol model counterexamples

Each test below replays one counterexample of the protocol models at the ports of bagot_iotlb.
Pages A to F are in bank 0 and set 1 (vpn[0] = 0, vpn[8:1] = 1) and differ in vpn[35:9]. All
requests use one VMID and one PASID. The walker and fabric models in the testbench answer only when
the test releases them. RETRY_LIMIT keeps its reset value.

## C1. A held way is never a fill victim

Initial state: core reset done and the tag sweep finished. Pages A, C, D and E are cached in the
four ways of set 1 by read misses, with both dirty bits clear in their fills.

Stimulus:
1. Port 0 writes A. Expect the read compare-and-swap of A's stage-2 leaf on cas_req. Hold cas_rsp.
2. Send inv_req INV_PAGE for A. Wait until STATUS[0] has been high for 600 core cycles, so that
   the sweep has passed set 1.
3. Port 1 reads B. Answer its walk_req with a fill (no fault, both dirty bits set).
4. Release cas_rsp with A's descriptor.
5. Port 2 reads C, D and E once each.

Expected: port 1 gets B's host page. inv_done_valid rises only after step 4. Port 0's write is
answered only after the scoreboard has set both dirty bits of A and a walk has found both leaves
dirty. In step 5 at least one of C, D and E misses and is walked again, because B took an LFSR
victim and not A's held way (with the held way taken, all three would hit).

## C2. A port acknowledges an invalidation only after its queued answers

Initial state: core reset done, the sweep finished, nothing cached.

Stimulus:
1. Hold port 0's rsp_ready low.
2. Port 0 reads A. Answer the walk with host page X.
3. Wait 20 port cycles, so that the answer waits in port 0's response path.
4. Change the walker's table so that A maps to host page Y, then send inv_req INV_PAGE for A and
   hold inv_done_ready high.
5. After 200 core cycles, raise rsp_ready.
6. After inv_done, port 0 reads A again and the walk is answered with Y.

Expected: inv_done_valid stays low while the answer with X is undelivered, and rises only after
port 0 has handed X to the cluster. The read in step 6 misses the micro-TLB, walks, and is
answered with Y. No answer carrying X is seen after inv_done.

## C3. A stale miss entry replays its waiters and never walks again

Initial state: core reset done, the sweep finished, nothing cached.

Stimulus:
1. Port 1 reads A. Hold its walk (walk W1).
2. Send inv_req INV_PAGE for A.
3. Once the request is taken, expect a second walk for A (W2) while W1 is still held. It is sent
   for port 1's read, which replays as soon as its entry is marked stale. Hold W2.
4. Port 0 reads A.
5. Answer W1 with a fill for A.
6. Answer W2 with a fill for A with both dirty bits set.
7. Ports 0 to 3 read A, and port 0 writes A with the walker's descriptors dirty in both stages.

Expected: W2 is sent before W1 is answered, and no third walk for A is ever sent, because port 0
joins W2. W1's fill causes no bank write and no answer. Ports 0 and 1 are both answered from W2's
fill. Every access in step 7 hits the shared cache or the micro-TLB with no further walk_req, and
the write is answered with no compare-and-swap. The bank's assertion that no set holds a page
twice stays quiet.

## C4. A stale fill comes back while a dirty update holds the page's way

The case that the first pipeline model found (a fill reading the tags of a page that is already
cached, while a write opens a dirty update on that page) cannot be built on the RTL, because a
stale entry never walks again. The test below reaches the nearest case that can be built: the old
walk of a stale entry comes back while an update is pending on the page that a newer walk cached.

Initial state: core reset done, the sweep finished, nothing cached.

Stimulus:
1. Port 0 reads A. Hold its walk (W1).
2. Send inv_req INV_PAGE for A and let it complete. Port 0's read replays and a second walk (W2)
   is sent. Answer W2 with both dirty bits clear, so A is cached clean and port 0 is answered.
3. Port 1 writes A. Expect the read compare-and-swap of A's stage-2 leaf, and hold cas_rsp.
4. Answer W1. Repeat the test with W1 answered at each core cycle from 4 cycles before to
   4 cycles after the compare-and-swap request of step 3.
5. Release cas_rsp and let every compare-and-swap succeed.

Expected, for every offset: W1 causes no bank write and no answer. Port 1's write is answered
after its compare-and-swaps and a new walk that finds both leaves dirty. A later write to A hits
with no compare-and-swap. The bank's assertions that a fill never writes a held way and that no
set holds a page twice stay quiet.

## Status in the bench

C1 is run as `sweep_held_way` and C2 as `inv_queued_answer`. C3 and C4 are not in the bench yet.
The re-run of both models on the re-pipelined RTL found no new counterexample, and neither did the
runs on the timing of the frozen RTL, so no test was added.
