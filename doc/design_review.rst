Design review
=============

The architecture plan was reviewed before design work by readers who had only
the requirements and the plan. Each fault below was shown with a concrete
failing case, and the plan was fixed before the RTL. Rows R1 to R11 come from
the first review. Rows S1 to S6 come from a second review of the fixed plan,
and each of them held, so each has its own fix. Rows T1 to T6 come from a
review of a later change, which spent the sixth cycle of hit latency on a
register stage at the crossbar's input and staged the fill unit's walks and
answers. Its faults were gaps in the written plan, and the RTL already
behaved as the fixes state.

Tests are runs of the top-level testbench, selected by name, and the status
is that of the bench on the current RTL under the sign-off command. Runs are
flow or sign-off runs, named as in the run records. The last column is updated
as each one runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - row
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A write misses on a clean page that is cached nowhere. Its fill answers
       every waiting request, so no compare-and-swap is sent and the micro-TLB
       installs the page as writable.
     - high
     - A fill answers only reads, and writes to pages already dirty in both
       stages. Other writes replay as lookups after the bank write and go to
       the scoreboard.
     - ``first_write_uncached``
     - passes
   * - R2
     - A pending update waits on page A in a way that a fill for page B of the
       same set then replaces. The update's whole-word write puts A's host
       page under B's tag.
     - high
     - The entry keeps set and way and never writes the data word. On
       success it invalidates its way and the waiting writes replay as
       misses. Replacement skips held ways, a fill whose ways are all held
       waits, and scoreboard writes go ahead of fills.
     - ``fill_held_way``
     - passes
   * - R3
     - A second port merges into a walk after acknowledging an invalidation,
       and installs the old translation after the invalidation completes.
     - high
     - Answers from matched walks and from lookups in flight carry no-install,
       the port marks every outstanding slot, and the micro-TLBs are
       invalidated only after the sweep and the drain.
     - ``inv_walk_merge``
     - passes
   * - R4
     - A port reset clears the port halves of the queues but not the core
       halves, so stale requests replay and a new slot takes an old answer.
     - high
     - A reset of either domain resets both halves of every crossing. Ready
       and valid stay low until both are out of reset, and old answers are
       dropped.
     - ``reset_each_domain``
     - passes
   * - R5
     - With one port held in reset, its acknowledge never comes and the
       invalidation never completes.
     - high
     - A port whose link is down is sent no invalidation and counts as
       acknowledged. A cluster holds its port in reset before stopping its
       clock.
     - ``inv_port_in_reset``
     - passes
   * - R6
     - After a core reset a late fill for an old walk id is installed under a
       new page's tag, and an invalidation taken before the reset never
       completes.
     - medium
     - The walker, the compare-and-swap port and the invalidation source are
       reset with the core. A core reset also clears every micro-TLB.
     - ``core_reset_walks``
     - passes
   * - R7
     - The cache does not hold the descriptors' software bits or the stage-1
       output address, so every first compare-and-swap miscompares, and a
       retry limit of 1 faults every first write.
     - medium
     - Each descriptor is first read by a compare-and-swap that cannot change
       memory and is not counted as a retry.
     - ``cas_software_bits``
     - passes
   * - R8
     - Lookups past the SRAM read miss a fill that is being written, open a
       second walk, and the page ends up in two ways.
     - medium
     - Each bank write replays the lookups in cycles 1 to 3 on its set. A
       fill checks the set's tags first, and a miss entry stays open until
       its write is visible.
     - ``fill_lookup_race``
     - passes
   * - R9
     - The partition outline was sized on the area before the scan swap and
       came out at 51.7%, and its hold budget used yet another area.
     - medium
     - The partition is sized on the area after the swap (4,900 um2, 74 by
       66 um) and the top is derived from it (387 by 193 um). Both are
       measured on the placed design.
     - floorplan check on first placed partition and top
     - run: partition 57.5% in 79.6 x 71.0 um (``iotlb_port_place_03``), top 52.4% in the re-derived 435.2 x 217.6 um core with the floorplan check passing (``bagot_iotlb_place_04``). Routed, the partition reaches 63.9% (``iotlb_port_route_01``)
   * - R10
     - A 45 ps SRAM tap leaves too little of the 100 ps core skew for the
       flops, and an undelayed APB tree sits 330 to 480 ps before the core
       tree in shift, with 46 crossing endpoints left out of the hold count.
     - medium
     - The tap is 35 ps at SS, the flops fall within 65 ps with gated
       branches balanced, the APB root is delayed to about 450 ps and the
       port trees are built to 300 to 350 ps.
     - clock report after first clock tree
     - partly run: routed partition at 325 ps (``clk_port``, skew 11 ps) and 262 ps (``clk_core``, skew 7 ps) at SS (``iotlb_port_route_01``). Second top trees (``bagot_iotlb_cts_02``, placement estimate): top registers at 556 ps mean against 600, partitions' registers at 550 to 557 ps, ``clk_apb`` at 457 ps, gated branches within 23 ps early to 11 ps late of the free tree. Each SRAM is tapped from the shared tree net of its input registers and leads them by 18 to 200 ps; hold repair added 3,745 buffers (2.73% of the top's cell area). Run on the routed top (``bagot_iotlb_route_07``): the flat clock report fails clk_core at SS (flops 527 to 614 ps, 87 ps apart, SRAMs 93 to 191 ps ahead of their registers) and passes the port trees (323 to 334 ps, skew 11 ps) and ``clk_apb`` (465 ps); hold buffers 4.84% in the partition and 4.42% at the top
   * - R11
     - Three figures were wrong. The derated SRAM read is 240 ps, an SRAM pin
       without the tap needs about one hold buffer and not five, and only M6
       runs west to east for the pass-through.
     - medium
     - The figures are corrected in the specification.
     - first placed top timing and congestion
     - run: SRAM read fits with 566 ps to spare, pass-through stages keep 445 ps or more, global-route overflow 159 (``bagot_iotlb_place_03``)
   * - S1
     - A walk in flight during an invalidation fills after ``inv_done`` and
       puts the old translation back.
     - high
     - Matching miss entries are marked stale. A stale entry takes no
       joiners, its fill is discarded, and its requests are walked again.
     - ``inv_walk_merge``
     - passes
   * - S2
     - The dirty update swaps a descriptor that software has remapped and
       answers the write with the old host page.
     - high
     - After the swaps the entry invalidates its way instead of writing it,
       and the writes are answered from a new walk.
     - ``remap_during_dirty``
     - passes
   * - S3
     - Two port resets flip the generation bit back, and a reused slot takes
       an answer from before the first reset.
     - high
     - After a port reset the core half drops old answers and sends no new
       request until all of them have come back.
     - ``double_port_reset``
     - passes
   * - S4
     - A replayed lookup comes back in the same cycle as the other bank's
       answer to the same port, and one answer is lost.
     - high
     - A replay counts as its port's issue in the cycle it re-enters and
       holds back that port's new request.
     - ``replay_return_route``
     - passes
   * - S5
     - A reset of a few cycles of a fast clock is missed by the synchronizer
       of a slower clock, so only one half of a crossing is reset.
     - high
     - The reset is captured in its own domain and carried across by a
       request and acknowledge handshake that holds the link down until the
       other side has answered.
     - ``short_reset_slow_port``
     - passes
   * - S6
     - The scan capture cycle was never timed, although one test clock drives
       every functional crossing across trees up to 300 ps apart.
     - medium
     - A third timing mode, ``capture``, with ``scan_en`` 0, ``test_mode`` 1
       and the test clock on all six clock ports.
     - sign-off timing in capture mode
     - run: capture mode is repaired and signs off in the partition (``iotlb_port_route_01``). On the routed top it is timed by sign-off (hold -103.8 ps at SS) and by flat timing (-199.7 ps at SS), as in shift (``bagot_iotlb_route_07``)
   * - X1
     - Found by the four-state simulation. With every reset held for only
       the minimum 4 cycles at power-up, the link handshake of each partition
       and of the register block read the other side's synchronizers before
       they were reset, and ready, valid and ``pready`` stayed unknown.
     - high
     - Every handshake synchronizer is cleared by its own domain's reset,
       and each side watches the other side's reset pin and ignores its
       handshake until that pin has risen.
     - four-state simulation, resets of 4 and 32 cycles
     - passes
   * - T1
     - The plan did not say when an entry stops counting as unwalked, or what
       the walk's page and compare stages do while the walker holds its ready
       low. Read one way, one entry is sent twice with one id; read the
       other, an entry is lost and its requests never answered.
     - high
     - An entry in either stage is not picked, it counts as walked once its
       request is loaded, a matching entry stays unwalked, and both stages
       hold while the walk slot is busy.
     - ``walker_backpressure``
     - passes. It fails on the two design copies kept as patches in
       ``tests/cases/walker_backpressure`` (compare stage not held, entry
       marked only when the walker takes it). A copy that drops the compare
       stage's entry passes, because the entry is picked again
   * - T2
     - A fill answer picked in the cycle in which an invalidation marks its
       entry stale sits in the shared answer stage, outside both the stale
       replay and the answers that the invalidation waits for.
     - medium
     - A request leaves its entry's waiting list only when its answer is
       loaded for the port, so a stale entry replays it, and the stale mark
       holds until the entry opens again, so the load is dropped.
     - ``inv_queued_answer``
     - passes, though it does not aim at the marking cycle itself
   * - T3
     - The request contexts' clock-gate enables still hang on ``core_req_``
       in the transfer cycle, against the plan's claim that the partitions'
       outputs load only registers.
     - medium
     - The plan names the gate enables as the tightest cycle-0 endpoints of
       the partitions' wires, and they are timed as such.
     - top global-route timing on the new RTL: the 32 gate enables have
       +472.7 ps of setup slack at SS (run ``bagot_iotlb_route_10``)
     - closed
   * - T4
     - The model section's run table predated the change and did not say
       which of the new rules the model holds.
     - low
     - The table gives the runs of the changed model, and the section says
       that the walk stages, the separate pick and stage, and return-path
       conflicts are left out.
     - ``make model``
     - passes
   * - T5
     - "Answered one per cycle" is wrong for waiters on one port, which
       takes a fill answer only every four cycles.
     - low
     - Both places give one per cycle for the unit and one every four cycles
       for a port.
     - none, a wording fault
     - fixed in the plan
   * - T6
     - The interface's 6-cycle hit rule left out a lost bank arbitration and
       a pending replay, so a bench written from it would flag a correct
       answer in cycle 7.
     - low
     - The rule states every condition of "without contention".
     - ``core_hit_latency`` with the latency probe of ``make hit-latency``
     - passes: 64 uncontended hits at exactly 6 cycles
