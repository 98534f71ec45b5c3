bagot_iotlb: the router's congested spot at the corridor mouth
================================================================

``bagot_iotlb_route_18`` converged slowly in detailed routing, with nearly all of its late
markers in one spot. This record reads that spot on route_18's databases and judges fixes on
copies of its global-route database by the router's first rounds. Layer adjustments and
padding did not help; taking the tree builder's spacing rule off the clock nets did, and the
tree stage now does that. Probes ran in a scratch folder at 7 or 14 threads; the full run
at 8 threads.

The spot
--------

Route_18 left 839 of its 851 router markers after round 5 in x = 240 to 280 um, y = 80 to
140 um. Binned by 5 um, they fill a column at x = 255 to 270 um, y = 92 to 132 um (177 in the
single bin at x = 260, y = 105). They are on M3 (269), M2 (248), M4 (155) and M5 (72), and 139
of them name a clock net, mostly the roots of the fill unit's gated entry clocks
(``clknet_0_u_fill.g_entry[N].result_clk``).

Read on route_18's global-route database, the 16 x 40 um box at x = 252 to 268 um,
y = 92 to 132 um holds:

.. list-table:: cells in the spot and beside it (route_18, after global route)
   :header-rows: 1

   * - box (16 x 40 um)
     - cells
     - cell density
     - pins per um2
     - main contents
   * - x = 215 to 231 um (west)
     - 2,270
     - 0.41
     - 14.9
     - fill answers, bank registers
   * - x = 252 to 268 um (the spot)
     - 1,988
     - 0.44
     - 17.3
     - the fill unit's entry compare logic (485 XOR2, 126 XNOR2, 163 OR4), the clk_core root
       buffer and 74 clock buffers and gates
   * - x = 275 to 291 um (east)
     - 1,919
     - 0.40
     - 16.1
     - fill entries, crossbar contexts

The clk_core tree has its root there (``clkbuf_0_clk_core`` at 261.7, 116.2 um), and the roots
and second levels of the fill unit's 16 gated entry trees stand beside the entry compare logic,
each a BUFx24. Each marker was given the cell whose centre lies nearest. Against the cells'
share of the spot, markers lie next to BUFx24 clock buffers four times as often (97 of 823
markers, 55 of 1,988 cells), next to clock gates and AO221 cells three to four times, next to
AO22 twice and OR4 one and a half times, and next to XOR2 less often than their share (20% of
the markers, 24% of the cells). Of the 4,067 nets with guides in the spot (131 of them clock
nets), 1,412 have every pin in it, 1,837 some, and 818 pass through (439 of them from west of
x = 240 um to east of x = 275 um).

Global routing sees no overflow there. A plain global route of that database (probe A below,
the committed layer adjustments, 10 rounds) ended with 11 edges over, all at the die's north
edge above u_port1 and over u_port3.

Probes
------

Each probe started from route_18's global-route database.

- **A, as committed.** Global route again (10 rounds), then the router's round 0 at 7 threads.
- **B, larger layer adjustments** (M2 and M3 0.35, M4 0.40, from 0.25 and 0.30). Global routing
  could not clear its overflow in 10 rounds, began to drop the clock nets' routing rule to make
  room (``GRT-0273`` on the roots of crossbar context and fill answer clocks) and ran another 10
  rounds, and another. A full run started with these settings showed the same in its first
  global route (21 of 30 rounds). Both were stopped.
- **Region adjustment.** ``set_global_routing_region_adjustment`` over the corridor mouth
  (x = 247.4 to 271.2 um, y = 77.5 to 142.6 um) is not usable in this OpenROAD. Its derated
  resources, read at the start of a global route, go the wrong way for some layers and values:

  .. list-table:: derated resources of the whole layer after one region adjustment
     :header-rows: 1

     * - layer and value
       - M2
       - M3
       - M4
     * - none
       - 1,492,172
       - 1,931,314
       - 1,327,815
     * - M2 0.9
       - 1,457,746
       - 1,931,314
       - 1,327,815
     * - M2 0.5
       - 2,846,821 (above the 2,074,483 original)
       - 1,931,314
       - 1,327,815
     * - M3 0.5
       - 1,492,172
       - 3,213,260
       - 1,327,815
     * - M2, M3 and M4 0.9
       - 1,457,746
       - 3,194,538
       - 1,296,834

- **C, padding every cell.** One site on each side of every cell, legalized by detailed
  placement (average move 0.1 um, largest 5.2 um), global route again, round 0 at 7 threads.
- **D, padding the clock tree cells.** Three sites on each side of the 1,503 tree cells outside
  the fences, legalized (largest move 2.4 um), incremental global route, rounds 0 and 1 at
  14 threads.
- **E, padding the compare logic.** Two sites on each side of the 6,834 XOR2, XNOR2, OR4, AO22,
  AO221 and OAI22 cells, with every cell on a clock net held, legalized, incremental global
  route, rounds 0 and 1 at 14 threads.
- **H, no spacing rule on the clock nets.** The tree builder's double-spacing rule taken off
  the 311 clock nets that carry it (one sink of each disconnected and connected again, so that
  the incremental global route takes the net again), rounds 0 and 1 at 14 threads.
- **F, route_18 again.** The router alone on route_18's global-route database, rounds 0 and 1
  at 14 threads, to check that a probe repeats the flow's router and to count the spot after
  round 1.

.. list-table:: router violations on route_18's placement
   :header-rows: 1

   * - run
     - threads
     - round 0
     - round 1
     - in the spot after round 1
   * - route_18
     - 14
     - 36,284
     - 9,137
     - not reported (839 of 851 after round 5)
   * - F, route_18's database routed again
     - 14
     - 36,284
     - 9,137
     - 5,004
   * - A
     - 7
     - 40,480
     -
     -
   * - C
     - 7
     - 39,152
     -
     -
   * - D
     - 14
     - 39,199
     - 11,308
     - 6,604
   * - E
     - 14
     - 43,144
     - 13,181
     - 8,477
   * - H
     - 14
     - 30,280
     - 6,766
     - 3,022

The router splits its work by thread, so counts compare only at one thread count: C against A,
and D, E and H against route_18. F repeats route_18's rounds exactly, so the probes read the flow's
router faithfully. C took 3.3% off round 0. D made both rounds worse; its incremental global
route routed the clock nets of every moved tree cell again, as in ``bagot_iotlb_route_15``, so
the padding alone is not judged by it. E, which held every cell on a clock net, made them worse
still. After round 1 the spot held 5,004 markers in F, 6,604 in D and 8,477 in E. H is the one
fix that helped: 16.5% fewer violations after round 0, 26% fewer after round 1 and 40% fewer in
the spot, whose share fell from 55% to 45%. After D's round 1 the spot (x = 240 to 280 um, y =
80 to 140 um) held 58% of all markers, and the cells nearest them were the compare logic, beyond
the cells' share: AO221 six times, AO22, OR4 and OAI22 about twice and a half, XOR2 one and a
half; BUFx24 one and a half.

The full run with padding
-------------------------

The full run from placement with C's padding in the flow
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) first stopped in detailed placement. Legalization
passed, and after the improvement pass 288 pass-through registers failed the padding check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (288).
    u_passthru.west_data\[0\]$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

The fences hold those registers too closely for a free site between each pair, so their padding
was set to 0 before every detailed placement, and the second attempt placed with no padding
violation. Its tree stage ended as the one of ``bagot_iotlb_cts_18a`` (clk_core registers
549.7 ps at SS after the root delay, SRAM leads about 35 ps, 7,166 hold buffers, 5.35% of the
top's cell area). Its first global route did not clear its overflow in 30 rounds (route_18 had
none left after 19), dropped the routing rule of a crossbar context clock root and started 30
more:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_xbar.g_context\[1\].g_slot\[1\].context_clk
   [INFO GRT-0102] Start extra iteration 1/30

The committed flow, run again from placement without the padding (``bagot_iotlb_route_20``),
did the same in its first global route: 30 rounds, then ``GRT-0273`` on
``clknet_0_u_fill.g_entry[1].page_clk`` and 30 more. The overflow that outlasts 30 rounds
comes with the tree stage of commit 0ca3e0a, which is first routed in these two runs, and not
with the padding. The run with padding was stopped after 46 min of global routing and the
padding was taken out, as the probes had shown it to gain the router little.

Global placement in its routability mode
----------------------------------------

Probe G ran global placement again on route_20's placed input with ``GPL_ROUTABILITY_DRIVEN=1``
and the committed layer adjustments set beforehand, at 8 threads (4.1 min against 2.9 min). It
reverted to its snapshot many times, did not reach its target and kept its least congested
state (``GPL-0089``, weighted congestion 1.099). The spot spreads out, at a large cost in
wirelength:

.. list-table:: global placement of route_20's input
   :header-rows: 1

   * - mode
     - cells in x = 240 to 280 um, y = 80 to 140 um
     - pins per um2 there
     - pins per um2 in the spot (x = 252 to 268 um, y = 92 to 132 um)
     - HPWL
   * - as committed
     - 6,308
     - 14.3
     - 15.8
     - 939,394 um
   * - routability mode
     - 4,371
     - 9.8
     - 11.6
     - 1,317,511 um (+40%)

It was judged at global placement only; the stages after it did not run on it.

What is left
------------

The spot is where the fill unit's entry compare logic, the clk_core root and the fill unit's
gated tree roots meet the traffic between the banks and the east strip. The tree stage now takes
the spacing rule off every clock net (``cts_post.tcl``, probe H), which leaves the clock nets
with the default spacing; the flow does not analyse crosstalk. That change is judged on route_18's
placement and tree only, and the spot still held 3,022 markers after round 1, so the router's
convergence has to be read again on the next full run. Not yet tried: global placement in its
routability mode with a bound on its inflation, since probe G spread the spot but lengthened
the wiring by 40%, and smaller buffers for the fill unit's gated trees.
