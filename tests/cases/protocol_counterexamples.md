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

## C3. A stale miss entry hands its waiters to the open entry

Initial state: core reset done, the sweep finished, nothing cached.

Stimulus:
1. Port 1 reads A. Hold its walk (walk W1).
2. Send inv_req INV_PAGE for A.
3. After the request is taken, port 0 reads A. A second walk (W2) must be sent. Hold it.
4. Answer W1 with a fill for A.
5. Answer W2 with a fill for A with both dirty bits set.
6. Ports 0 to 3 read A, and port 0 writes A with the walker's descriptors dirty in both stages.

Expected: W1's fill is discarded and causes no bank write. Because W2 is still open when W1
returns, port 1 joins W2 and no third walk for A is sent. Both ports are answered from W2's fill.
Every access in step 6 hits the shared cache or the micro-TLB with no further walk_req, and the
write is answered with no compare-and-swap.

## C4. A fill waits for a scoreboard entry opened during its tag read

Initial state: core reset done, the sweep finished, nothing cached.

Stimulus:
1. Port 0 reads A. Hold its walk (W1).
2. Send inv_req INV_PAGE for A and let it complete.
3. Port 1 reads A. Answer the new walk (W2) with both dirty bits clear, so A is cached clean.
4. Answer W1. It is stale, so A is walked again (W3).
5. Answer W3 with both dirty bits clear, and issue a write of A on port 1 so that it reaches the
   core side between 4 core cycles before and 4 core cycles after the fill. Hold cas_rsp.
   Repeat the test for each offset in that range.
6. Release cas_rsp and let every compare-and-swap succeed.

Expected, for every offset: port 0's read is answered with A's host page, either before the
scoreboard entry opens or only after it has retired in step 6. Port 1's write is answered after
its compare-and-swaps and a new walk that finds both leaves dirty. A later write to A hits with no
compare-and-swap. The bank's assertions that a fill never writes a held way and that no set holds
a page twice stay quiet.
