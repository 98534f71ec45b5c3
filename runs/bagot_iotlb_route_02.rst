bagot_iotlb: second routing pass
================================

Global routing
--------------

The first pass (``bagot_iotlb_route_01``) stopped after 30 extra rounds of global routing with 9
overflows. Its reports show where: after 5 rounds, 636 of the 638 overflowing cells were
horizontal, with a capacity of 1 to 6 tracks, at the edges of the SRAMs of ways 2 and 3 (x = 205
to 260 um) and across the centre band, and no layer was more than a third used. The platform
keeps a quarter of every layer for the detailed router, which the top needs only on M2 and M3,
where the cells' pins are.

The adjustments were tried on the first pass's tree database, each in a run of its own with 4
threads. ``set_global_routing_layer_adjustment`` is read from ``PRE_GLOBAL_ROUTE_TCL``: the
platform's ``FASTROUTE_TCL`` is sourced only at the floorplan, so its adjustments stay in the
database.

.. list-table::
   :header-rows: 1

   * - M2 and M3
     - M4 to M7
     - result
   * - 0.25
     - 0.25 (platform)
     - 9 overflows after 30 rounds, 1 h 25 min
   * - 0.25
     - 0.15
     - 6 after 10 rounds, 8 after 15; stopped
   * - 0.25
     - 0.08 horizontal, 0.15 vertical
     - none after 7 rounds
   * - 0.25
     - 0.05
     - none after 5 rounds, 1,326 mm of wire, M2 31% and M4 28.6% used, M7 0.4%

.. code-block:: text

   M2             1492611        461759           30.94%             0 /  0 /  0
   M3             1802505        483180           26.81%             0 /  0 /  0
   M4             1773944        506436           28.55%             0 /  0 /  0
   M5             1784381        159940            8.96%             0 /  0 /  0
   M6             1635605        461175           28.20%             0 /  0 /  0
   M7             2053997          7390            0.36%             0 /  0 /  0

The flow keeps 0.25 on M2 and M3 and 0.05 above. On the second trees (``bagot_iotlb_cts_02``)
``make top-grt`` then finished with no overflow after 5 rounds, in 11 min 32 s with 8 threads:

.. code-block:: text

   M2             1492604        451626           30.26%             0 /  0 /  0
   M4             1773944        500066           28.19%             0 /  0 /  0
   M6             1635605        484567           29.63%             0 /  0 /  0
   Total         10543036       2077686           19.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1320853 um
   [INFO FLW-0980] Global route: worst setup slack -280.3 ps, worst hold slack -87.9 ps.

The routing gate's floors stay at -1000 ps in this pass, so that the top reaches GDS and
sign-off with the setup misses that the RTL has to fix (``top_timing``).

Detailed routing
----------------

``make top-route`` started detailed routing from that database at 22:08 with 12 threads. Its
first round took 59 min and left 37,355 violations over 1,203 mm of wire, most of them end-of-line
keep-outs, shorts and spacing on M2 to M4, at a peak of 28 GB:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1043      0    554      0    129      0     20      0
   EOL                  0      0   1754      0    465      0    717      0     34      0     19      0      0
   Metal Spacing       21      0    784      0   1912      0   2034      0    159      0     28      0      2
   Recheck             10      0   2554      0   1693      0    897      0    272      0    116      0     14
   Short                0      1   3354    126   1263     30   2548     78    324     49    502     10      4
   eolKeepOut           0      0   8625      0   1541      0   3395      0    201      0     73      0      0
   [INFO DRT-0267] cpu time = 10:36:23, elapsed time = 00:58:52, memory = 24123.38 (MB), peak = 28225.54 (MB)

The partition's first round, for comparison, took 12.5 min for 136 mm and left 8,753. The
second round took 83 min and left 8,830 violations, again mostly on M2 and M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8830.
   [INFO DRT-0267] cpu time = 15:03:04, elapsed time = 01:22:50, memory = 25413.04 (MB), peak = 29742.80 (MB)

The third round was running when the session stopped, so this pass has no routed database, no
GDS and no sign-off of the routed top. The global-routed database stays the start of the next
detailed route.

Most of the violations, about 17,000, are on M2, whose global-route reserve stayed at a quarter,
and they follow the cells: the placed picture shows the logic packed into the centre band and
the east strip, while the west band between the partitions is nearly empty. Spreading the
centre band's logic at placement is the next change to try there, ahead of any new reserve.

Early sign-off on the global-routed database
--------------------------------------------

``signoff run --early`` on ``5_1_grt.odb`` (ideal clocks, no parasitics) passes what it judges:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 33 s
   PASS  exceptions   3 of 3 items passed, 548 s
   PASS  constrained  26 of 26 items passed, 550 s
   PASS  sdc          34 of 34 items passed, 554 s
   figures: timed_endpoints=71304 exceptions=14 excepted_endpoints=558 max_delays_ns=2.25
