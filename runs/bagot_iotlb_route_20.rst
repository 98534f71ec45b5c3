bagot_iotlb: the tree stage of commit 0ca3e0a in the flow
==========================================================

``make top-grt`` from placement with the committed flow: the floorplan and placement of
``bagot_iotlb_route_18`` and the tree stage of commit 0ca3e0a (clustering unbalance ratio 0.8,
split runs fed from the nearest parent net, SRAM trim rounded to nearest), which was judged on
route_18's placement in the scratch run ``bagot_iotlb_cts_18a``. 8 threads.

Placement and tree stage
------------------------

Placement took 8.4 min and repeats route_18's. The tree stage (16 min) reads:

.. code-block:: text

   [INFO FLW-0979] 25 buffers for runs of spread clock leaves, fed from 102.4 um away at most.
   [INFO FLW-0968] clk_core registers: 2 root buffers, 550.9 ps at SS (from 518.1).
   [INFO FLW-0993] 0 tap moves up the tree and 63 delay buffers bring the SRAM clocks to about 35.0 ps ahead of their registers.
   [INFO FLW-0991] Scan order: 40 top chains reordered, hops into a later leaf 1676 before and 330 after, link length 79928 um before and 117053 um after, 259 repeaters removed.
   [INFO FLW-0996] shift and capture before repair: 804 hold endpoints below 0, worst hold -251.4 ps.
   [INFO FLW-0998] shift and capture after repair: 0 hold endpoints below 0, worst hold 15.0 ps.
   [INFO FLW-0998] func after the test-mode repair: 1 hold endpoints below 0, worst hold -0.8 ps.
   [INFO FLW-0976] 7153 hold buffers, 521.5 um2, 5.34% of the top's cell area of 9767.9 um2.

Against route_18's tree stage: 243 fewer hold buffers (7,396, 5.54%), 3,807 of them for shift
and capture (3,826), and the split runs fed from at most 102.4 um away. The tree has 1,502
clock nets, 326 of them with the tree builder's routing rule (double spacing on M2 to M7).

Global route
------------

The first global route did not clear its overflow in 30 rounds (route_18's had none left after
19) and then dropped the routing rule of a gated clock root in the fill unit to make room:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fill.g_entry\[1\].page_clk
   [INFO GRT-0102] Start extra iteration 1/30

The run with a site of padding on every cell (``bagot_iotlb_route_19``) did the same on the same
tree, so the new tree stage, not the padding, makes the first route's overflow outlast 30
rounds. That root's buffer stands at 258.1, 113.5 um, in the spot where route_18's router left
its markers (``bagot_iotlb_spot_19``); the crossbar context root that route_19 lost its rule on
stands 30 um east of it, on the corridor's north side. The first route ended with no overflow
after 18 more rounds.

Repair on its routes then ran as in route_18: before it -181.5 ps setup and -22.9 ps hold;
repair_design buffered 781 nets (793 slew and 56 capacitance violations, 1,899 buffers); setup
repair went from -193.7 to -14.2 ps with 11 endpoints left (the worst ``port2_rsp_valid``, a
cluster output); hold repair ended at +5.0 ps. The incremental route of the repaired nets then
stopped the stage after 94 min:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

The incremental routes of ``grt.tcl`` now allow their overflow, as the closing full route after
them routes every net again. No database of this stage was written.
