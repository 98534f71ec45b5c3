bagot_iotlb: detailed route of route_10, two rounds and the violation map
=========================================================================

The global-route database of ``bagot_iotlb_route_10`` (frozen RTL, no overflow, setup -14.7 ps
on the cluster outputs alone) was routed in a copy of its build folder with 11 threads and no
round limit, with the router's report written after every round. The router writes no report
after round 0, so the map below is the one after round 1.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50628.
   [INFO DRT-0267] cpu time = 11:07:48, elapsed time = 01:10:03, memory = 25080.39 (MB), peak = 28361.45 (MB)
   [INFO DRT-0199]   Number of violations = 20073.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   Short             1414     90   1292     32   1830     28    144
   eolKeepOut        3210      0   1424      0   2949      0    489
   Metal Spacing      411      0   1583      0    940      0    116
   [INFO DRT-0267] cpu time = 14:35:11, elapsed time = 01:30:01, memory = 25673.41 (MB), peak = 30317.17 (MB)

Round 1 took longer than round 0 and left 20,073 violations (``route_07``: 17,777). At that rate
the route would not end inside a working session, so it was stopped early in round 2.

Where the violations are
------------------------

Markers after round 1 in tiles of 20 by 20 um (x to the right, y up):

.. code-block:: text

   y \ x   0   20 ...  160  180  200  220  240  260  280  300  320  340  360  380  400  420
   140     4    5 ...    2    2    .   60  291   87    7    2   13   77   18    .    .    2
   120     4    . ...   72  112  109  217 3092 3656  655  221  411  388   54   37   11   10
   100     3    . ...   68  203  153  305 1401 1644  665  362  196  168   52   50   48   52
    80     9    1 ...   55   91  138  108  625 1479  524  494  314  114   54   49   97   14
    60     5    1 ...    2    2    .    5  173   87   25   28   15   17   14    .    8    6

- 10,897 of the 20,073 markers lie in six tiles, x 240 to 280 um and y 80 to 140 um: the stretch
  of the centre band between the SRAM banks' east edge (x = 247.4 um) and the west ends of
  partitions 1 and 3 (x = 259.2 um). The same cells held the last overflow of global route in
  ``route_10`` and ``cts_10``.
- By layer, M2, M3 and M4 carry 93% of them (end-of-line keep-out, shorts and spacing), so the
  trouble is local wiring and pin access below M5, not the partitions' M5 pins or the SRAMs' M4
  pins (547 markers within 3 um of an SRAM, 741 at the partitions' edges).
- The cells there fill 31 to 47% of each tile, no more than elsewhere in the centre band (tile
  x 180 um reads 62% with 112 markers). The region holds 528 of the fill unit's registers and
  about 6,000 unnamed gates, mostly the fill unit's miss table, and 8,921 nets have a pin in it.
  So the cause is the wiring of the fill unit's miss table where it meets the crossbar and the
  banks' pipelines, and not the cell density that the placer sees.
- On M2 to M4 the markers fall about twice as often in one fifth of the 2.16 um pitch of the M5
  straps (0.86 to 1.30 um past each VDD strap) as elsewhere. That phase matches no strap or
  via stack of the grid, and was not followed further.

Fix that follows
----------------

Placement with ``GPL_ROUTABILITY_DRIVEN = 1``, so that the placer inflates the cells where its
routing estimate is congested and spreads the miss table, is judged next by the congestion at
global route and by round 0 on a copy. The global-route layer adjustment inside this region is
the other lever, if spreading the cells is not enough.

What was not run
----------------

No GDS, sign-off, flat timing or clock report: the route was stopped. The picture of this
database is ``runs/bagot_iotlb_grt_10.png``. The router's markers could not be drawn on it,
since the installed GUI has no command to load a router report.
