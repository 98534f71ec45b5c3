bagot_iotlb: first routed top, GDS and sign-off
===============================================

This run took the global-routed top of ``bagot_iotlb_route_06`` (the RTL of commit 02c287b,
with the scoreboard's page select from registers) through detailed routing, fill, extraction
and GDS, and ran the sign-off and the project's own scripts on it. It is the first top with a
routed database and a GDS. The partition is the routed one of ``iotlb_port_route_01``, whose
GDS is merged in. The build folder was a trial folder of its own, and the stages ran with the
committed flow of that commit plus the detailed-route limit below, so ``make`` has not rebuilt
this database from a clean checkout.

Detailed routing
----------------

Two repeats of the old netlist's route took 59 to 98 min a round and still had 6,455
violations in the third round (``bagot_iotlb_route_03``). The router is therefore stopped after
its rounds 0 and 1 (``DETAILED_ROUTE_END_ITERATION = 1``, the limit counts from 0), and the
antenna repair after routing, which would route the whole top again, is skipped in this pass.
With 12 threads beside other runs:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49084.      (round 0, 71 min)
   [INFO DRT-0199]   Number of violations = 17777.      (round 1, 88 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   1228     62    981     19   1668     17     81      1     52
   eolKeepOut           0   3030      0   1148      0   2719      0    243      0     81
   Metal Spacing       26    368      0   1381      0   1044      0     95      0     24
   [INFO DRT-0267] cpu time = 28:22:38, elapsed time = 02:39:18, peak = 30331.08 (MB)

The first round left more violations than the old netlist's (49,084 against 37,355) although
the placement is spread at a density of 0.45, which points at M2 and M4 pin access beside the
5,603 hold buffers and at the SRAM pins on M4 rather than at the centre band's density. The
routed wire is 1,067 mm.

Sign-off of the routed top
--------------------------

``signoff run`` ran in groups, each with its own output folder, on the routed database, its
GDS and the partition's views. Logic, layout and function:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   antenna      the kit has no antenna rules

Timing and electrical rules fail:

.. code-block:: text

   FAIL  electrical   1 of 19 items passed
     fail slew/func/SS: 994 pins over; worst place21831/A 0.6816 ns (at most 0.32)
     fail capacitance/func/SS: 15 pins over; worst _49826_/Y 35.22 fF (at most 23.04)
   FAIL  slack        36 of 54 items passed
     fail setup/func/SS: -0.22318 ns, u_fill.candidate_entry[0] to u_fill.walk_req_pasid[16];
          955 of 22636 endpoints miss
     fail hold/func/SS: -0.1315 ns, port0_req_iova[6] to u_port0/req_iova[6]; 414 endpoints miss
     fail hold/func/FF: -0.091751 ns, u_scoreboard.entry_s2_leaf[156] to u_xbar.core_rsp_ppn[80]/SI;
          871 of 22520 endpoints miss
     fail hold/shift/FF: -0.10338 ns, rdn_in_data[111] to u_passthru.west_data[111]/D;
          1176 of 22628 endpoints miss
   FAIL  clocks       15 of 18 items passed
     fail slew/func/TT: 204.85 ps (at most 60), u_passthru.west_data[158]/CLK; 157 of 10005 pins over
   PASS  sdc, constrained, exceptions, corners, parasitics

Layout and LVS fail on what the stopped router left:

.. code-block:: text

   FAIL  routing      4 of 38 items passed
     fail rules/Cut_Short/V2: 62 ... (16,718 router violations in all)
   FAIL  lvs          5 of 7 items passed
     fail wells: 528 n-wells reach no tap (fill every row): 299.538,144.99 um, ...
     fail shorts: 502 shorts: net27159 to rst_core_n, VDD to VSS to _00012_ to _00015_, ...

The setup misses are the groups of ``bagot_iotlb_route_06`` (walk issue, fill answers, the
banks' first stage behind the crossbar), which the RTL has since changed. The slew misses sit
on placement buffers that drive long nets, since this pass skips the flow's repair after
global routing. The untapped n-wells all lie at x = 299.5 um inside the outline of
``u_port1``, in the partition's own cells (read from the GDS), while the partition's own LVS
passes; their cause is not found. ``levels`` first failed because the partition's sign-off
report predated the top RTL files that its bench reads. The partition's full sign-off was run
again on the same commit and gives SIGNOFF PASS (27 checks), and ``levels`` then passes.
``record`` fails because ``runs/signoff.csv`` has no row for the top yet.

Own scripts
-----------

Flat timing (both netlists and parasitics, every mode at both corners) ran in all six
sessions and fails in each:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk_core setup
     - clk_core hold
     - worst path across a partition's pins
   * - func, SS
     - -223.2 ps, 1,039 endpoints
     - -55.3 ps, 44
     - setup -134.2 ps, u_port0/core_req_slot[2] to bank 1 stage1_vpn
   * - func, FF
     - +195.5 ps
     - -91.8 ps, 553
     - hold -9.6 ps at u_port1
   * - shift and capture, SS
     - +3,747 ps
     - -199.7 ps, 107
     - hold -182.9 ps at u_port3
   * - shift and capture, FF
     - +4,113 ps
     - -153.3 ps, 159
     - hold -98.4 ps at u_port0

The clock report (flat across the partitions, SRAMs apart) passes every port tree and the APB
tree and fails clk_core:

.. code-block:: text

   slow: clk_core   12148  527.4 / 553.6 / 614.2        86.8    16 388.2 / 419.8 / 459.5      92.9 / 135.8 / 191.1
   slow: clk_port0   3388  322.8 / 327.5 / 334.1        11.4     0 -                          -
   slow: clk_apb       69  462.6 / 464.9 / 466.9         4.3     0 -                          -
   fast: clk_core   12148  326.2 / 348.9 / 415.8        89.7    16 255.5 / 276.0 / 304.5      54.1 / 86.6 / 129.7
   slow: clk_core  insertion at most 600 ps           max 614.2 ps             FAIL
   slow: clk_core  skew with SRAMs at most 100 ps     226.0 ps                 FAIL
   slow: clk_core  flops within 65 ps                 86.8 ps                  FAIL
   slow: clk_core  SRAM lead 35 +- 10 ps              92.9 to 191.1 ps         FAIL

With routed parasitics the SRAMs lead their input registers by 93 to 191 ps, about 65 ps more
than the tree stage's placement estimate (17 to 126 ps), and the latest flop sits at 614 ps.
The hold-buffer share is 4.42% of the top's cell area (5,603 buffers, limit 10%), and no cell
is SLVT. The flow's own static IR report reads 1.48% on VDD and 0.84% on VSS at SS.

What followed
-------------

- The RTL now takes the partitions' outputs off the crossbar's arbitration and stages the fill
  unit's walk issue and answers (the walk issue path is this run's worst setup path).
- The tree stage's SRAM taps are trimmed towards the plan's lead before hold repair, and the
  65 ps gap between the tree stage's estimate and the routed leads is the next item for the
  SRAM clocks.
- Hold at FF and in shift is the main open item: 871 and 1,176 endpoints miss after a repair
  that stopped at its cap after the trees.

Not run or not judged here: ``make`` from a clean checkout to this database, the detailed
router's later rounds, the post-route antenna repair, an ECO round, and the sign-off's DRC,
whose deck had finished 78 of its 194 windows after 90 min with 2 threads when the session
ended.
