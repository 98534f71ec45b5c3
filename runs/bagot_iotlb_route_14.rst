bagot_iotlb: place_10 through global and detailed route with the sparser core grid
===================================================================================

This run takes the frozen RTL from placement to the detailed router in the main build folder
with ``make top-place top-grt`` and then ``make top-route``, with the flow of commit 4d92d63
and the route stage of b1e47d8 (router to the end): the core grid's M5 straps every 5.4 um, M4
kept 30% at global route (``bagot_iotlb_route_13``), placement density 0.38
(``bagot_iotlb_place_10``), the tree stage of ``bagot_iotlb_cts_13`` and hold repaired again on
global-route parasitics. Place and tree ran with 8 threads and the router with 12. The tree has
no test-mode repair, which was wired into the tree stage after this run had passed it
(``bagot_iotlb_cts_14``).

Global route
------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1344671 um
   Took 975 seconds: global_route ... -congestion_iterations 30
   [INFO FLW-0982] Before repair: worst setup slack -189.3 ps, worst hold slack -49.7 ps.
   [INFO RSZ-0046] Found 554 endpoints with hold violations.
   [INFO FLW-0980] Global route: worst setup slack -141.8 ps, worst hold slack -11.3 ps.
   Took 2519 seconds: source /work/main/flow/bagot_iotlb/grt.tcl

Global route converged after 13 extra rounds with no overflow, and the stage took 64 min.
Sessions of their own on this database with the sign-off's ``func`` constraints give:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_12`` (``cts_11``'s tree)
     - this run
   * - setup at SS
     - -14.7 ps on the cluster outputs, -1.5 ps on one crossbar register
     - -141.8 ps on the two banks' ``stage1_write`` registers, -38.6 ps on 8 scoreboard
       registers, -19.6 ps on 3 fill-unit registers, -14.6 ps on the cluster outputs
   * - hold at FF, without the cluster inputs
     - 328 endpoints below 0, worst -37.8 ps
     - 5 endpoints below 0, worst -11.3 ps (crossbar and fill unit)
   * - hold buffers
     - 3,067 (2.40%)
     - 3,493 (2.69%) from the tree stage, and those of the repair at global route

The worst path starts at the crossbar's ``skid_read`` register, whose clock leaf
(``clkbuf_leaf_92_clk_core_regs``) sits 104 ps behind a level-4 buffer that drives 81 fF, so that
register is clocked at 675.8 ps against 546.5 ps at the bank's register (76 ps apart after the
common path). On the data side an INVx1 drives a long wire (178.8 ps of slew, 266.1 ps). Both
need the ECO stage or the tree stage, which were not run on this database.

The hold repair on global-route parasitics took the functional misses from 328 to 5 at FF,
which is the step that ``grt.tcl`` added for this run.

In the column x 260 to 280 um, y 80 to 140 um the guides still ask for 95 to 100% of the raw M2
tracks, 14.1 mm of it for nets shorter than 20 um, as on the denser placement of ``route_12``.
The cells there cover 43% of the column at global route (37% at placement), 3,600 of them,
among them 2,381 small unnamed gates and 120 clock buffers. Lower placement density alone did
not thin them out (``bagot_iotlb_place_11`` tried cell padding).

.. image:: bagot_iotlb_grt_14.png
   :width: 480

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34649.
   [INFO DRT-0267] cpu time = 09:53:34, elapsed time = 01:01:12, memory = 24174.90 (MB), peak = 27991.73 (MB)
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    596      0    538      0    178      0     22      0
   EOL                  0      0   1773      0    454      0    342      0     70      0     10      0      3
   Metal Spacing       90      0    848      0   1299      0   1010      0    275      0     65      0      5
   Recheck             18      0   2830      0   2417      0   1564      0    794      0    310      0     78
   Short                0      2   3452    164   1152     31    947     80    414     57    589     16      8
   eolKeepOut           0      0   8383      0   1631      0   1727      0    333      0     63      0      9
   [INFO DRT-0199]   Number of violations = 7451.
   [INFO DRT-0267] cpu time = 14:11:38, elapsed time = 01:18:17, memory = 24942.05 (MB), peak = 29362.07 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    247      0    148      0     20      0      8
   EOL                  0    456      0    162      0    145      0     35      0      7      0
   Metal Spacing       41    168      0    570      0    253      0     59      0     15      0
   Recheck              8    321      0    223      0     26      0      0      0      0      0
   Short                0    504     20    408      6    275      6     42      2     15      0
   eolKeepOut           0   1842      0    523      0    716      0    144      0     36      0

.. list-table::
   :header-rows: 1

   * - router violations
     - ``route_11``
     - ``route_13`` (trial)
     - this run
   * - after round 0
     - 50,628 (70 min, 11 threads)
     - 34,616 (85 min, 7 threads)
     - 34,649 (61 min, 12 threads)
   * - after round 1
     - 20,073 (90 min)
     - stopped
     - 7,451 (78 min)

Round 0 matches the trial on ``route_12``'s database, so the sparser grid and the M4 reserve,
not the new placement, made the difference there. Round 1 then left 7,451 violations, against
20,073 in ``route_11``, and for the first time the router is converging at a rate that ends within
a session. The end-of-line keep-outs on M2 (1,842) are the largest class left.

What was not run
----------------

The router was still in round 2 when this record was written, and the run goes on. Fill, finish, GDS, the ECO stage, sign-off, flat timing and the clock report were
not run on this database. IR drop with the sparser grid is not measured.
