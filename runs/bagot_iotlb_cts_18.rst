bagot_iotlb: where the routed clk_core tree loses its balance
=============================================================

The routed top of ``bagot_iotlb_route_16`` had its clk_core flops at 452.9 to 667.0 ps at SS
(214 ps apart) and its SRAM clocks 46 to 114 ps ahead of their input registers, while the tree
stage's log had reported the registers' mean at 554 ps and every SRAM at about 35 ps. We read
that routed database (its OpenRCX SPEF) and the same netlist with placement parasitics, sink by
sink, and split each arrival into the cells and wires of the tree stage's steps. The two reads
give the same netlist, so they compare net by net.

.. list-table:: clk_core arrival at SS, min / mean / max in ps
   :header-rows: 1

   * - group
     - sinks
     - tree stage estimate
     - routed (route_16)
   * - flops, free tree
     - 3,230
     - 479.3 / 555.1 / 595.1
     - 452.9 / 563.7 / 605.6
   * - flops behind a clock gate
     - 6,906
     - 478.9 / 555.4 / 603.9
     - 481.2 / 557.1 / 667.0
   * - SRAM clock pins
     - 16
     - 453.2 / 492.4 / 527.9
     - 447.1 / 479.6 / 522.2
   * - partition clk_core pins
     - 4
     - 296.2 / 301.8 / 307.6
     - 275.3 / 286.8 / 298.4

So the tree was already 125 ps wide at the tree stage; its log gave means only. Every flop later
than 614 ps routed sits behind one of about 15 buffers that the spread-leaf step of
``cts_post.tcl`` added. Each was fed from the parent net of the nearest sibling leaf buffer and
hung 80 to 145 um from that net's driver; the wire to the split buffer's input was 26 to 39 ps
in the estimate and 43 to 108 ps routed, with 140 to 347 ps of slew there. The clock gates, the
gated-branch delay buffers, the root delay and the SRAM chains each moved the routed arrivals by
2 ps or less. Leaves on M2 and M3 (global route applies the clock layers only to nets without
register pins) cost 1 ps on the mean and 32 ps at worst. The SRAM leads were already 23 to 73 ps
at the end of the tree stage, since the trim buffers were rounded down in one step, and grew by
9 to 36 ps once routed. The global-route estimate reads 30 to 35 ps above the SPEF in every group.

Changes tried
-------------

Scratch tree stages from the placement of ``bagot_iotlb_route_18`` (commit 235bee7), 4 threads,
each followed by a plain global route and the same breakdown on global-route parasitics:

- a: sink clustering unbalance ratio 0.8 (the tree builder alone left 20 leaves wider than 60 um
  holding 241 registers, against 42 and 424), split runs fed from the parent net whose nearest
  pin is closest to the run, and the SRAM trim rounded to the nearest buffer and measured again
  for up to three rounds;
- b: a, and gates late by more than 18 ps moved up the tree once before the gated-branch rounds
  (13 gates), and a relay buffer halfway for split runs fed from more than 40 um (11 of 25).

.. list-table:: clk_core at SS on global-route parasitics, min / mean / max in ps
   :header-rows: 1

   * - tree
     - flops
     - SRAM clocks
     - SRAM lead at the tree stage
     - before repair (setup / hold)
   * - committed before a (clock figures from grt_17 after its repairs, slack from route_18)
     - 505.1 / 585.9 / 706.1
     - 475.7 to 545.3
     - 40 to 81
     - -139.2 / -34.4
   * - a
     - 501.2 / 579.4 / 652.2
     - 497.3 to 526.3
     - 26 to 42
     - -181.5 / -22.9
   * - b
     - 499.3 / 574.7 / 646.3
     - 495.5 to 525.7
     - 26 to 42
     - -282.4 / -15.7

Change a is committed (0ca3e0a). It takes 54 ps off the latest flop and brings the SRAM leads
within 35 +- 10 ps at the tree stage, but with the 30 ps offset to the SPEF the latest flop is
still about 20 ps over 600 ps and the spread about 150 ps against 100. Change b gains 6 ps more
and costs 100 ps of setup before repair, whose paths were not read, so it was left out. Under a
the latest sinks are the fill unit's gated branches (take_clk split runs, result_clk leaves up to
50 ps of wire over 40 by 42 um) and the crossbar's context gates.

What failed or went unchecked
-----------------------------

- The committed tree has not been through the repairs, a detailed route or extraction; the
  figures above are estimates.
- The pass-through input registers stay the earliest flops by design (40 ps ahead of the mean);
  with them the spread at the tree stage is 113 ps.
- The setup before repair under a (-181.5 against -139.2 ps) was not explained.
