bagot_iotlb: the power grid's M4 landings, judged at global route and in round 0
==================================================================================

Half of the router's violations in ``bagot_iotlb_route_11`` sat east of the SRAMs at ordinary
cell density, 93% of them on M2 to M4. This run looks at what takes those layers there besides
the signal wires, and tries the fix on the global-route database of ``bagot_iotlb_route_12``
(the tree of ``bagot_iotlb_cts_11``) before the flow takes it.

Cause
-----

The top's core grid had M5 straps in VDD and VSS pairs every 2.16 um, each joined to every rail
by an M2 to M5 via stack. Counted in the database in the tile x 240 to 260 um, y 100 to 120 um:

.. list-table::
   :header-rows: 1

   * - in one 20 by 20 um tile
     - M5 pitch 2.16 um
     - M5 pitch 5.4 um
   * - via stacks (V2 to V4)
     - 1,480
     - 592
   * - M5 area taken by straps
     - 13.9%
     - 5.6%
   * - M4 tracks that cross a landing (0.104 by 0.024 um)
     - 148 of 417
     - 148 of 417

The M4 landings sit at the rails' height, which is off the M4 track grid (0.27 um rows against a
0.048 um pitch), so each one blocks two tracks. A third of the M4 tracks therefore meets a landing
at every strap, and a wire on them cannot run further than one strap pitch without a jog. Global
routing derated M4 by 8.65% in all, its own 5% included (GRT-0053), so it planned M4 as if the
landings were not there. Its guides in the column x 260 to 280 um, y 80 to 140 um asked for 95 to
104% of the raw M4 tracks and 97 to 100% of the raw M2 tracks, where the router had about two
thirds of M4.

By the span of their nets, the guides in that column hold:

.. list-table::
   :header-rows: 1

   * - net span
     - M2 (um)
     - M4 (um)
     - M6 (um)
   * - below 20 um
     - 14,321
     - 2,774
     - 368
   * - 20 to 60 um
     - 10,949
     - 10,903
     - 2,113
   * - 60 to 150 um
     - 2,804
     - 8,354
     - 10,110
   * - above 150 um
     - 1,669
     - 1,970
     - 1,547

Half of the M2 demand comes from nets shorter than 20 um, that is from the density of the cells
there, and most of the M4 demand from the partitions' core nets (``core_inv_*``, ``core_req_*``,
``core_rsp_*``) and the banks' nets of 20 to 150 um.

Trials on route_12's database
-----------------------------

The grid was ripped up and built again with the M5 straps every 5.4 um (20 rows, as in the
partitions), and the database was routed globally with 4 threads and 30 extra rounds at most.

.. list-table::
   :header-rows: 1

   * - trial
     - M4 derating (GRT-0053)
     - cells with overflow after 5, 10, 15, 20 extra rounds
     - end
   * - ``route_12`` as built: pitch 2.16, M4 kept 5%
     - 8.65%
     - 17 rounds in all
     - no overflow, 1,251 mm
   * - pitch 5.4, M4 kept 5%
     - 8.41%
     - 22, 6
     - no overflow after 14 rounds, 1,228 mm
   * - pitch 5.4, M4 kept 30%
     - 33.5%
     - 389, 100, 20, 4
     - no overflow after 24 rounds, 1,273 mm
   * - pitch 2.16, M4 kept 30%
     - 33.4%
     - 516, 153, 260
     - stopped after 16 rounds

With the landings counted, the old grid does not route, and the sparser one does. The guides
of the third trial ask for 75 to 84% of the raw M4 tracks in the column instead of 95 to 104%.

The third trial's database then went through round 0 of the router with 7 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34616.
   [INFO DRT-0267] cpu time = 09:24:24, elapsed time = 01:25:09, memory = 24171.57 (MB), peak = 26481.16 (MB)
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    633      0    583      0    150      0     27      0
   EOL                  0      0   1814      0    517      0    342      0     79      0     22      0      4
   Metal Spacing       80      0    794      0   1335      0   1088      0    281      0     80      0      5
   Recheck             14      0   2883      0   2416      0   1459      0    640      0    249      0     58
   Short                0      1   3226    145   1054     22   1165     93    482     53    597      8      7
   eolKeepOut           0      0   8298      0   1677      0   1794      0    354      0     75      0     12

.. list-table::
   :header-rows: 1

   * - violations during round 0 at
     - 20%
     - 40%
     - 60%
     - 80%
     - end
   * - ``route_11`` (``route_10``'s database, 11 threads)
     - 9,553
     - 14,031
     - 27,144
     - 36,060
     - 50,628
   * - this trial
     - 6,087
     - 8,966
     - 17,331
     - 22,592
     - 34,616

Round 0 left 32% fewer violations than in ``route_11``. On M4 the end-of-line keep-outs went
from 4,848 to 1,794 and the shorts from 3,743 to 1,165. On M2 they went only from 9,840 to
8,298 and from 4,507 to 3,226, which leaves M2's own demand from the short nets. The two
databases have different trees (``route_10`` had 9,488 hold buffers, ``route_12`` 3,067), so
the comparison is not of the grid alone.

Fix that follows
----------------

- The top's M5 straps stand every 20 rows, as in the partitions (``pdn.tcl``).
- Global routing keeps 30% of M4 (``grt_layers.tcl``).
- Placement density goes from 0.45 to 0.38 (``config.mk``), for the M2 demand of the short
  nets.

The flow's next run takes all three from placement on (``bagot_iotlb_place_10``).

What was not run
----------------

The trial's grid was built in a scratch session on a routed-for-global database, not by the
flow. IR drop with the sparser grid was not measured here. Rounds after round 0 of the trial
were stopped to free memory for the flow's own route.
