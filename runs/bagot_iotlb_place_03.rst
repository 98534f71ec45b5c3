bagot_iotlb: placement of the revised RTL
=========================================

``make top-place`` resynthesized the top, because the RTL had changed since
``bagot_iotlb_place_02`` (partitions now ``u_port0`` to ``u_port3``, more pipeline registers in
the fill unit and the crossbar), and placed it in the same core of 444.42 by 222.21 um. The
macro script now rounds towards the neighbour, and the flow runs with ``scan_en`` and
``test_mode`` free, so ``scan_en`` got its buffer tree. The partition views are the same ones as
in place_02, written from the partition's placed database into ``build/``, so all figures here
are estimates on an abstract with ideal clocks inside the partition.

Floorplan
---------

.. code-block:: text

   u_port0 R0 (26.784, 146.880)   u_port1 R0 (261.360, 146.880)    80.676 x 73.170 um
   u_port2 MX (26.784,   4.320)   u_port3 MX (261.360,   4.320)
   bank 0 at y = 136.08, bank 1 at y = 4.32, from x = 119.232:
     data 0 MY | 10 um | data 1 R0, tags 0 and 1 MY | 10 um | tags 2 and 3 R0, data 2 MY | 10 um | data 3 R0
   gaps: partition to bank 11.772 um (west), 11.808 um (east); backs of pairs abut
   centre band 47.8 um high (y 88.32 to 136.08); fences of 112 sites at both edges
   for the pass-through registers (522 cells each)

Results
-------

.. code-block:: text

   cells    58042     8441.8 um2
   taps     12174      355.0 um2
   macros      20    40466.0 um2
   core 444.42 x 222.21 um, 98754.6 um2, utilization 49.9%

   clk_core   max  worst   -331.9 ps  total   -162527.4 ps  failing  1908 of 12876
   clk_core   min  worst     44.5 ps
   clk_port0  max  worst    183.9 ps   (ports 1 to 3 within 0.2 ps)
   clk_port0  min  worst    106.7 ps
   clk_apb    max  worst   4403.1 ps
   clk_apb    min  worst     62.8 ps

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1606136   460277     28.66%        1 /  0 / 140
   M4       1534686   405533     26.42%        1 /  0 /   9
   M6       1368012   370569     27.09%        1 /  0 /  10
   Total    9617353  1773157     18.44%        3 /  0 / 159

The failing endpoints spread as 24 below -300 ps, 806 between -200 and -100 ps and 1,078 above
-100 ps. The worst cones are:

.. code-block:: text

   worst      paths  from -> to
   -331.9        27  u_fill.inv_vpn -> u_xbar.replay_arrived
   -220.5       176  u_fill.inv_vpn -> u_scoreboard.entry_s2_leaf
   -184.6        36  u_fill.candidate_entry -> u_fill.walk_req_vpn
   -142.9        16  u_xbar.candidate_replay -> g_bank[0].u_bank.stage1_vpn
   -102.3        66  g_bank[0].u_bank.answer_vpn -> u_fill.entry_vmid

The invalidation match of the fill unit against the crossbar's replays and the scoreboard
entries is the deepest logic left. The SRAM read paths now fit easily: the tag SRAMs reach the
bank's match registers with 565.8 ps to spare and the data SRAMs their look registers with
618.1 ps. The pass-through keeps its margins (setup 493.3, 487.5 and 445.4 ps on its three
stages, hold 73.0 and 56.8 ps at the edges), and the SRAM inputs have 44.5 ps of hold slack with
ideal clocks.

Setup repair after placement
----------------------------

The same database then went through the flow's repair step after detailed placement
(``do-3_6_place_repair_timing``, ``repair_timing`` at SS with placement parasitics, then detailed
placement again). It swapped 584 cells to LVT, sized up 265 and added 48 buffers in 10 minutes:

.. code-block:: text

      Iter |    WNS   |   StTNS    |   EnTNS    |  Viol Endpts
        0* | -331.896 |  -304013.2 |  -162527.4 |   1908
     final |  -10.015 |  -159733.1 |      -15.0 |      2

.. code-block:: text

   item                       before repair        after repair
   clk_core worst setup       -331.9 ps            -17.3 ps
   clk_core total             -162.5 ns            -0.18 ns (44 endpoints)
   clk_core worst hold        44.5 ps              44.5 ps
   cells                      58042, 8441.8 um2    58062, 8453.2 um2
   overflow (5 passes)        159                  140, all on M2
   utilization                49.9%                49.9%

The remaining overflow lies in one row of global-routing cells at y = 35 um over ``u_port3``,
where four nets cross the partition. The flow now runs this repair in ``make top-place`` and
copies its result to ``3_place.odb``, so the clock tree starts from it. Early sign-off on the
repaired database is recorded in ``bagot_iotlb_early_01``.

What this decided
-----------------

The cells shrank from 10,086 to 8,442 um2 with the new RTL, so the core left 2.1 points of the
planned 52% unused. It was derived again from these figures:

.. code-block:: text

   macros 40,466 + cells 8,442 + taps 355 = 49,263 um2
   49,263 / 0.52 = 94,737 um2, 2:1  ->  core 435.24 x 217.62 um (806 rows, 8,060 sites)

A floorplan of this netlist in the new core placed every macro with gaps of 11.772 and
11.808 um and a centre band of 43.4 um. The placement in it has not been run yet.

Unchecked
---------

The scan chains are not stitched (9,992 top flops against 24 top chains of at most 300). Clock
tree, hold at FF, routing and IR drop were not run. The partition views hold no clock tree.
